==================================
Yarrow-SFB Interface Specification
==================================

========
1. Ports
========

The block has one interface on each edge. The streamer's fill, probe and credit ports are on the west edge, the MAC array's result ports on the east edge, the AXI4-Lite slave on the north edge, and the core clock, core reset and scan ports on the south edge. ``N`` below stands for ``NUM_LANES`` (8, or 6).

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF. The budget of a port is its input or output delay outside the block, as a share of the period of the port's clock. The reset value of an output is its value while its domain is in reset, and a data output whose valid is low holds no defined value.

1.1 West edge
-------------

The streamer's ports are listed below. All are on ``clk`` with a budget of 40%.

===================  ===  =====  ===========  ================================================================
Port                 Dir  Width  Reset value  Function
===================  ===  =====  ===========  ================================================================
``fill_valid``       in   1                   fill beat valid
``fill_ready``       out  1      0            fill beat ready
``fill_lane``        in   3                   target lane
``fill_fiber``       in   4                   fiber slot
``fill_count``       in   4                   entries in the beat, 0 to 8
``fill_first``       in   1                   first beat of a fiber
``fill_last``        in   1                   last beat of a fiber
``fill_data``        in   256                 eight entries (section 3.1)
``probe_valid``      in   1                   probe beat valid
``probe_ready``      out  1      0            probe beat ready
``probe_key``        in   64                  key *i* at [16\ *i* + 15 : 16\ *i*]
``probe_key_valid``  in   4                   key *i* valid
``probe_fiber``      in   4                   fiber slot searched in every lane
``probe_tag``        in   16                  copied to the result word
``probe_last``       in   1                   last beat of a pass
``probe_shrink``     in   1                   the beat frees what its window leaves behind, and on a last beat
                                              the rest of the fiber
``credit_valid``     out  N      0            lane *i* returns credit in this cycle
``credit_count``     out  13N    not defined  lane *i* count at [13\ *i* + 12 : 13\ *i*], in entries
===================  ===  =====  ===========  ================================================================

1.2 East edge
-------------

The result ports are listed below. All are on ``clk`` with a budget of 35%.

=============  ===  =====  ===========  =======================================================
Port           Dir  Width  Reset value  Function
=============  ===  =====  ===========  =======================================================
``res_valid``  out  N      0            result word of lane *i* valid
``res_data``   out  91N    not defined  lane *i* word at [91\ *i* + 90 : 91\ *i*] (section 4.4)
``res_ready``  in   N                   MAC array ready for lane *i*
=============  ===  =====  ===========  =======================================================

1.3 North edge
--------------

The AXI4-Lite slave's ports are listed below. The data ports are on ``axi_clk`` with a budget of 55% of its period. The slave has no ``awprot`` or ``arprot`` inputs.

=================  ===  =====  ===========  ================================================================
Port               Dir  Width  Reset value  Function
=================  ===  =====  ===========  ================================================================
``axi_clk``        in   1                   AXI clock, ``clk`` divided by 2, rising edges on every second
                                            ``clk`` rising edge
``axi_rst_n``      in   1                   AXI reset, active low, asynchronous assertion, 40% of
                                            ``axi_clk`` to its synchronizer
``s_axi_awaddr``   in   12                  write byte address
``s_axi_awvalid``  in   1                   write address valid
``s_axi_awready``  out  1      0            write address ready
``s_axi_wdata``    in   32                  write data
``s_axi_wstrb``    in   4                   byte enables, honoured
``s_axi_wvalid``   in   1                   write data valid
``s_axi_wready``   out  1      0            write data ready
``s_axi_bresp``    out  2      not defined  OKAY (0) or SLVERR (2)
``s_axi_bvalid``   out  1      0            write response valid
``s_axi_bready``   in   1                   write response ready
``s_axi_araddr``   in   12                  read byte address
``s_axi_arvalid``  in   1                   read address valid
``s_axi_arready``  out  1      0            read address ready
``s_axi_rdata``    out  32     not defined  read data
``s_axi_rresp``    out  2      not defined  OKAY (0) or SLVERR (2)
``s_axi_rvalid``   out  1      0            read data valid
``s_axi_rready``   in   1                   read data ready
=================  ===  =====  ===========  ================================================================

1.4 South edge
--------------

The clock, reset and test ports are listed below.

============  ===  ======  ================================================  ================================================================
Port          Dir  Width   Clock and budget                                  Function
============  ===  ======  ================================================  ================================================================
``clk``       in   1                                                         core clock, 937 ps
``rst_n``     in   1       asynchronous, 75% of ``clk`` to synchronizers     core reset, active low, asynchronous assertion
``scan_en``   in   1       ``clk``, 40%, constant in each mode               0 in ``func``, 1 in ``shift``
``scan_in``   in   4N + 5  ``clk``, 40%                                      lane *i* chains at [4\ *i* + 3 : 4\ *i*], top core-domain chains
                                                                             at [4N + 3 : 4N], AXI chain at [4N + 4]
``scan_out``  out  4N + 5  ``clk``, 40%                                      same order as ``scan_in``
============  ===  ======  ================================================  ================================================================

=============
2. Handshakes
=============

Every interface except credit is a valid and ready handshake. A transfer takes place at a rising edge of the port's clock at which valid and ready are both high. Once a source raises valid it holds valid and its data unchanged until the transfer. Credit has no ready, and the streamer must take every count in the cycle in which its ``credit_valid`` bit is high.

No output depends combinationally on any input. ``fill_ready`` and ``probe_ready`` never depend on the valid or data inputs. Every ready and valid output is low while its domain is in reset (section 8).

``fill_ready`` is high whenever the core domain is out of reset, because the lanes never stall fill and a beat that cannot be stored is dropped (section 3.4). ``probe_ready`` falls only when a lane's probe queue is nearly full. Each result port is independent, and a word waits on its port while ``res_ready`` of that lane is low.

==================
3. Fill and credit
==================

3.1 Fill beat
-------------

A fill beat carries up to eight entries for one fiber of one lane. Entries 0 to ``fill_count`` - 1 are valid, and the rest of the beat is ignored. The format of ``fill_data`` is given below.

=============================  =======================
Bits                           Field
=============================  =======================
[32\ *j* + 31 : 32\ *j* + 16]  coordinate of entry *j*
[32\ *j* + 15 : 32\ *j*]       BF16 value of entry *j*
=============================  =======================

3.2 Credit
----------

Credit is counted in entries for each lane and always moves in whole words of 8. A lane holds 4,096 credits after reset. Every accepted fill beat costs exactly 8 credits, whatever its ``fill_count``, so a fiber of *n* entries costs 8 x max(1, ceil(*n*/8)). Credit comes back on ``credit_valid[i]`` and ``credit_count[13i+12:13i]``. The count is the sum of all that the lane freed or refused in one cycle and is always a nonzero multiple of 8 when valid.

The block keeps its own balance of each lane (LANE_CREDIT, section 6). It subtracts 8 for every beat that it passes to the lane and adds each returned count no later than the edge at which the streamer samples it. A streamer that counts in the same way therefore never holds more credit than the block's balance, and the overflow check of a beat accepted at edge F includes every count that the streamer sampled at or before edge F.

Credit returns for the events listed below.

==========================================================  ================================================================
Event                                                       Credit returned
==========================================================  ================================================================
Shrink beat                                                 8 for every stored word behind the window once the beat has
                                                            moved it
Shrink last beat                                            8 for every remaining stored word of the fiber
Fill beat discarded for breaking a fill rule (section 3.4)  8
Fill beat for a draining fiber                              8
Fill beat dropped for lack of credit                        none, since nothing was charged
==========================================================  ================================================================

3.3 Fill rules
--------------

The streamer must keep these rules. Their reasons are given in the Yarrow-SFB Specification, section 8.

* F1. Fill is sent only against credit, 8 for each beat.
* F2. A lane's fibers are filled one after another. ``fill_first`` opens a fiber in its slot, ``fill_last`` closes it, and the beats between belong to the open fiber and name its slot.
* F3. Every beat except a fiber's last carries 8 entries. The last carries 0 to 8.
* F4. Coordinates within a fiber are strictly increasing.
* F5. A slot is filled again only once its previous fiber has retired. Fibers retire in fill order, and the credit of a fiber's last word is returned in the cycle of its retirement, so the slot is known to be free when the credit returned for the lane covers every word of that fiber and of every fiber filled into the lane before it.
* F6. A fill beat that waits for one lane's credit never delays fill to another lane.
* F7. Every lane opens its fibers in one common order of slots, and a slot joins that order again only after its previous fiber has been shrunk.

3.4 Fill beats that break the rules
-----------------------------------

Every fill beat has a defined outcome. The cases are listed below in the order in which they are checked. A beat that is dropped for lack of credit still reaches the lane with a drop flag, and the rules of this table apply to it, except that no credit ever returns for it.

+------------------------------------+------------------------------------------------+
| Beat                               | Outcome                                        |
+====================================+================================================+
| Lane's balance below 8 (F1 broken) | Overflow. The data is dropped and nothing is   |
|                                    | charged. LANE_OVERFLOW counts the beat. Its    |
|                                    | fiber, first and last bits still act in the    |
|                                    | lane, so the fiber is marked damaged and is    |
|                                    | closed by its last beat.                       |
+------------------------------------+------------------------------------------------+
| ``fill_lane`` at or above N (only  | Ignored. It is not charged, counted or         |
| when N = 6)                        | answered with credit.                          |
+------------------------------------+------------------------------------------------+
| ``fill_first`` while another fiber | The open fiber is closed as damaged, or        |
| of the lane is open                | retires if it is draining. The beat is then    |
|                                    | handled as a first beat by the rows below.     |
+------------------------------------+------------------------------------------------+
| ``fill_first`` for a slot whose    | Discarded. Its 8 credits return at once and    |
| fiber is still live                | LANE_FILL_ERROR counts it.                     |
+------------------------------------+------------------------------------------------+
| No ``fill_first``, and no fiber    | Discarded. Its 8 credits return at once and    |
| open or a slot other than the open | LANE_FILL_ERROR counts it.                     |
| fiber's                            |                                                |
+------------------------------------+------------------------------------------------+
| ``fill_count`` above 8             | Discarded. Its 8 credits return at once and    |
|                                    | LANE_FILL_ERROR counts it. If it named the     |
|                                    | open fiber's slot, that fiber is marked        |
|                                    | damaged and, if the beat had ``fill_last``,    |
|                                    | closed.                                        |
+------------------------------------+------------------------------------------------+
| Beat of a draining fiber           | Discarded. Its 8 credits return at once, and   |
|                                    | it is not counted as an error. ``fill_last``   |
|                                    | retires the fiber.                             |
+------------------------------------+------------------------------------------------+
| Beat of the open fiber, not its    | Written as usual, and the fiber is marked      |
| last, with ``fill_count`` below 8  | damaged.                                       |
+------------------------------------+------------------------------------------------+
| Coordinates not increasing (F4     | Written as usual. The fiber is not marked, and |
| broken)                            | which of its entries a key hits is not         |
|                                    | defined.                                       |
+------------------------------------+------------------------------------------------+

A lane order that breaks F7 is not detected. Its effect is that a shrink beat breaks P2 in some lane, with the outcome given in section 4.5.

As an example, a ``fill_first`` for the slot of the open fiber itself first closes that fiber as damaged. The slot is then still live, so the new beat is discarded and counted as a fill error.

A damaged fiber returns ``error`` on every probe beat. It is retired like any other fiber by a shrink last beat while it is the lane's oldest live fiber, which frees all its words and returns ``error`` = 1 and ``shrunk`` = 1.

=====================
4. Probes and results
=====================

4.1 Probe beat and pass
-----------------------

A probe beat carries up to four keys for one fiber slot and goes to every lane. Each lane searches the fiber that it holds in that slot and returns exactly one result word for every beat, in probe order.

A pass is the run of beats from the first beat after reset, or after a beat with ``probe_last``, through the next beat with ``probe_last``. Its fiber is the ``probe_fiber`` of its first beat, and the pass starts at that fiber's first stored entry. The valid keys of a beat must be strictly increasing from key 0 upwards, and every valid key must be greater than or equal to the pass's key bound. The bound is the largest valid key of the earlier beats of the pass that kept this rule and named the pass's fiber. An invalid key gives a hit of 0 and a value of 0.

4.2 Search and shrink
---------------------

Key *i* hits when it is valid and equals the coordinate of an entry of the fiber, and value *i* is then that entry's value. A beat with ``probe_shrink`` that moves the window frees every stored word behind the window, including words that earlier beats of the pass left behind. The window leaves a word behind once every later key of the pass must lie beyond it, so a shrink never frees an entry that a later key of the pass could hit. A beat with both ``probe_shrink`` and ``probe_last`` frees every remaining stored word of the fiber. If the fiber is complete (its ``fill_last`` has been seen) it retires at once. If it is still open it enters draining, in which later fill beats for it are discarded with their credit returned and its ``fill_last`` retires it. The result of such a beat has ``shrunk`` = 1.

A pass whose window must move past the last written word of a fiber that is still open waits for fill, and the lane holds its probes meanwhile. The result of a probe on a fiber that is still being filled is therefore the same as if the fill had finished first, and only its latency changes.

4.3 Probe rules
---------------

The streamer must keep these rules, whose reasons are given in the Yarrow-SFB Specification, section 8.

* P1. A pass that can reach the fill tail of an incomplete fiber is either a shrink pass on the lane's oldest live fiber, or the streamer already holds the credit to complete that fiber.
* P2. A shrink beat is sent only for a slot that is the oldest live fiber of every lane that holds it.
* P3. A pass starts only once the first fill beat of its fiber has been accepted for every lane, at least 2 edges before the pass's first beat.
* P4. Every beat of a pass has the same ``probe_shrink``.

4.4 Result word
---------------

The result word of lane *i* is ``res_data[91i+90:91i]``. Its fields are given below.

=====  ======  ================================================================
Bits   Field   Content
=====  ======  ================================================================
90     error   the beat could not be searched (section 4.5)
89     shrunk  the beat had ``probe_shrink`` and ``probe_last`` and retired the
               fiber or put it into draining
88     last    copy of ``probe_last``
87:84  fiber   copy of ``probe_fiber``
83:68  tag     copy of ``probe_tag``
67:4   values  value *i* at [16\ *i* + 19 : 16\ *i* + 4], the BF16 value of the
               matched entry, 0 on a miss
3:0    hit     hit *i* for key *i*
=====  ======  ================================================================

4.5 Probe beats that break the rules
------------------------------------

A beat returns ``error`` = 1, with every hit and value 0, in the cases below. Each case is decided in each lane on its own, since the lanes hold different fibers.

+------------------------------------+------------------------------------------------+
| Beat                               | Outcome in the lane                            |
+====================================+================================================+
| Slot holds no live fiber (absent   | ``error``. Nothing is freed.                   |
| or draining)                       |                                                |
+------------------------------------+------------------------------------------------+
| Fiber is damaged                   | ``error``. A shrink last beat on the oldest    |
|                                    | live fiber still frees all its words and       |
|                                    | retires it, with ``shrunk`` = 1. Other beats   |
|                                    | free nothing.                                  |
+------------------------------------+------------------------------------------------+
| ``probe_fiber`` differs from the   | ``error``, whatever the state of either fiber. |
| pass's fiber                       | Nothing is freed, even by a shrink last beat,  |
|                                    | and the window does not move. A beat with      |
|                                    | ``probe_last`` still ends the pass.            |
+------------------------------------+------------------------------------------------+
| Valid keys out of order, within    | ``error``. Nothing is freed and the window     |
| the beat or against the pass's key | does not move. The beat does not raise the     |
| bound                              | pass's key bound, so later beats are checked   |
|                                    | against the earlier beats that kept the rule.  |
|                                    | A shrink last beat on the oldest live fiber    |
|                                    | still frees all its words and retires or       |
|                                    | drains the fiber, with ``shrunk`` = 1.         |
+------------------------------------+------------------------------------------------+
| ``probe_shrink`` on a fiber that   | ``error``. Nothing is freed and the fiber      |
| is not the lane's oldest live      | stays live.                                    |
| fiber (P2 broken)                  |                                                |
+------------------------------------+------------------------------------------------+
| Shrink last beat on an open fiber  | Not an error. The fiber enters draining        |
| (P1 kept)                          | (section 4.2).                                 |
+------------------------------------+------------------------------------------------+
| Pass that mixes beats with and     | Not detected. Each beat acts as its own        |
| without ``probe_shrink`` (P4       | ``probe_shrink`` says, so a last beat without  |
| broken)                            | it ends the pass without retiring the fiber,   |
|                                    | and the entries freed earlier in the pass no   |
|                                    | longer hit on later passes.                    |
+------------------------------------+------------------------------------------------+
| Pass started less than 2 edges     | The order is free. A lane that does not see    |
| after the first fill beat of its   | the fiber at the pass's first beat returns     |
| fiber (P3 broken)                  | ``error`` on every beat of the pass, as for an |
|                                    | absent slot (section 9), and frees nothing. A  |
|                                    | lane that sees it returns the results of the   |
|                                    | complete fiber.                                |
+------------------------------------+------------------------------------------------+

=========================
5. Latency and throughput
=========================

The guarantees below are observed at the ports and hold without contention, which means no fill write to the same bank, no full queue in the lane or the top, ``res_ready`` high, no wait for fill, and keys that lie within the window that the beat meets. Edge A is the rising edge at which a probe beat is accepted, and edge F the one at which a fill beat is accepted.

+----------------------------------------------------+----------------+----------+
| Guarantee                                          | Limit          | Planned  |
+====================================================+================+==========+
| Result word of the beat on ``res_data`` with       | edge A + 8 at  | A + 7    |
| ``res_valid`` high, sampled by the MAC array       | the latest     |          |
+----------------------------------------------------+----------------+----------+
| Credit for every entry that the beat frees,        | edge A + 5 at  | A + 5    |
| sampled by the streamer, including the first beat  | the latest     |          |
| of a new pass                                      |                |          |
+----------------------------------------------------+----------------+----------+
| Credit of a fill beat that the lane discards,      | edge F + 5 at  | F + 5    |
| sampled by the streamer                            | the latest     |          |
+----------------------------------------------------+----------------+----------+

A beat whose keys lie *k* words beyond the window that it meets is held for *k* more cycles while the window walks, and its result and credit leave *k* cycles later. Results leave each port in probe order.

The rates are given in the next table. The workload run of the testbench must reach the sustained figures, which are the specification's limits.

========  ===================================  ======================  ================================================================
Figure    Peak                                 Sustained limit         Condition
========  ===================================  ======================  ================================================================
Searches  4N keys a cycle (32 at eight lanes)  63/64 of the peak, or   one probe beat accepted a cycle, keys advance at most one word a
                                               31.5 keys a cycle at    beat, ``res_ready`` high
                                               eight lanes and 23.625
                                               at six
Fill      8 nonzeros a cycle                   7.875 nonzeros a cycle  one fill beat accepted a cycle while credit lasts
========  ===================================  ======================  ================================================================

============
6. Registers
============

The registers are 32 bits wide, at byte addresses on ``s_axi_awaddr`` and ``s_axi_araddr``. They and the counters are all in the core domain, and the AXI slave reaches them across the synchronous boundary between the clocks. The map is given below, with *i* from 0 to N - 1.

=================  ====================  ======  ===========  ================================================================
Address            Name                  Access  Reset        Content
=================  ====================  ======  ===========  ================================================================
0x000              ID                    RO      0x5346_4201  block identifier ("SFB" in ASCII) and revision 1
0x004              LANES                 RO      N            lane count
0x008              CTRL                  RW      0x0000_0001  bit 0 COUNT_EN, other bits read 0 and ignore writes
0x00C              PROBE_STALL           RW      0            cycles with ``probe_valid`` high and ``probe_ready`` low
0x100 + 0x10\ *i*  LANE_STALL[*i*]       RW      0            cycles in which the search unit of lane *i* held a beat without
                                                              resolving it
0x104 + 0x10\ *i*  LANE_OVERFLOW[*i*]    RW      0            fill beats for lane *i* dropped for lack of credit
0x108 + 0x10\ *i*  LANE_FILL_ERROR[*i*]  RW      0            fill beats that lane *i* discarded for breaking the fill rules
0x10C + 0x10\ *i*  LANE_CREDIT[*i*]      RO      4,096        the block's credit balance of lane *i*, 0 to 4,096
=================  ====================  ======  ===========  ================================================================

The counters (PROBE_STALL, LANE_STALL, LANE_OVERFLOW and LANE_FILL_ERROR) behave as listed below.

=============================================  ================================================================
Case                                           Behaviour
=============================================  ================================================================
COUNT_EN = 1                                   Each counter adds one for each event, at most one a cycle.
COUNT_EN = 0                                   No counter changes except by a write.
Count at 0xFFFF_FFFF                           The counter holds its value.
Write                                          The bytes enabled by ``s_axi_wstrb`` are loaded and the others
                                               keep their value.
Write to ID, LANES or LANE_CREDIT              Ignored, with an OKAY response.
Address not in the map or not a multiple of 4  SLVERR, and a read returns 0. This includes the lane addresses
                                               from N to 7 when N = 6.
=============================================  ================================================================

Each counter counts only while COUNT_EN is 1 before the edge at which the counter is updated (the last column of the table below). An event reaches its counter after the pipeline delay given below, counted in ``clk`` edges.

========================  ==================================================================  =======================
Counter                   Event                                                               Counter updated at edge
========================  ==================================================================  =======================
PROBE_STALL               ``probe_valid`` high and ``probe_ready`` low at edge *s*            *s* + 2
LANE_STALL[*i*]           lane *i*'s stall pulse high from edge *e* to *e* + 1                *e* + 2
LANE_FILL_ERROR[*i*]      lane *i*'s fill error pulse high from edge *e* to *e* + 1           *e* + 2
LANE_OVERFLOW[*i*]        fill beat for lane *i* accepted at edge *w* with a balance below 8  *w* + 3
LANE_CREDIT[*i*], charge  fill beat for lane *i* accepted at edge *w* with credit             *w* + 1
LANE_CREDIT[*i*], return  count on the credit port from edge *L*                              *L* + 1
========================  ==================================================================  =======================

PROBE_STALL counts from the first edge at which ``probe_ready`` can be high after a core reset, so the cycles of the release are not counted. The lane's stall pulse is high in the cycle after the search unit held a beat, and its fill error pulse in the cycle after the fill writer discarded one.

===================
7. AXI transactions
===================

The slave serves at most one write and one read at a time, and the two are independent of each other. The behaviour is given in ``axi_clk`` edges below. Edge *k* of ``axi_clk`` coincides with edge 2\ *k* of ``clk``.

======================  ================================================================
Step                    Behaviour
======================  ================================================================
Write address and data  ``s_axi_awready`` and ``s_axi_wready`` are high while no write
                        is in progress. AW and W are taken independently, in either
                        order or at the same edge, and each ready falls after its beat
                        is taken.
Write                   With the second of AW and W taken at edge *k*, ``s_axi_bvalid``
                        is high after edge *k*, and the register is written at ``clk``
                        edge 2\ *k* + 2 (``axi_clk`` edge *k* + 1). B can be taken at
                        edge *k* + 1 at the earliest, so one write takes at least two
                        ``axi_clk`` cycles.
Write done              ``s_axi_awready`` and ``s_axi_wready`` rise after the edge at
                        which B is taken.
Read                    With AR taken at edge *n*, ``s_axi_arready`` falls after edge
                        *n*. The value that the register holds after ``clk`` edge 2\ *n*
                        + 1 is returned. ``s_axi_rvalid`` is high after edge *n* + 2, so
                        R can be taken at edge *n* + 3 at the earliest, and one read
                        takes at least four ``axi_clk`` cycles.
Read done               ``s_axi_arready`` rises after the edge at which R is taken.
Responses               OKAY for every address in the map, including a write to a
                        read-only register. SLVERR for an address that is unlisted or
                        not a multiple of 4, which changes nothing and reads as 0.
======================  ================================================================

A read whose AR is taken at the same edge as the second beat of a write, or earlier, returns the value before the write. A read whose AR is taken at any later edge, and so every read taken after the write's B response, returns the written value plus the increments since. A write takes the place of the increment due at the edge at which it lands, and increments from the next edge on add to the written value.


=========
8. Resets
=========

Each reset acts on its own domain. The effect of each, as seen at the ports, is given below.

+------------------+------------------------------------------------------------------+
| Reset            | Effect at the ports                                              |
+==================+==================================================================+
| ``rst_n``        | ``fill_ready``, ``probe_ready``, ``credit_valid`` and            |
|                  | ``res_valid`` fall at once. ``s_axi_awready``, ``s_axi_wready``  |
|                  | and ``s_axi_arready`` fall after the second ``axi_clk`` edge     |
|                  | after the assertion (edge *z*), once the core reset has passed   |
|                  | the two-flop synchronizer on ``axi_clk``. A beat can still be    |
|                  | taken at edge *z* itself. The readies stay low until the core    |
|                  | domain is out of reset. CTRL and the counters are held at their  |
|                  | reset values from ``clk`` edge 2\ *z* + 2 on, and the balances   |
|                  | from the third ``clk`` edge after the assertion. Every lane is   |
|                  | emptied, every balance returns to 4,096, every counter to 0 and  |
|                  | CTRL to 0x1. An AXI transaction already taken completes with a   |
|                  | response.                                                        |
+------------------+------------------------------------------------------------------+
| ``axi_rst_n``    | All AXI readies and valids fall at once. The slave returns to    |
|                  | idle and drops the transaction in progress. Core state,          |
|                  | counters, CTRL and all core-domain traffic are kept.             |
+------------------+------------------------------------------------------------------+

The minimum assertion is 4 ``clk`` cycles for ``rst_n`` and 4 ``axi_clk`` cycles for ``axi_rst_n``, with both clocks running. The Yarrow-SFB Specification, section 4.3, derives these lengths.

No port accepts a transfer while the logic behind it is in reset. Each ready rises only after the deepest stage of its domain's reset tree has been released. The edges at which the readies rise are listed below. They are counted from the first edge of the named clock at which the synchronizer sees the reset released (edge 1).

======================================================  ==============  =================================================  =========================
Ready                                                   Reset released  Ready high after edge                              First transfer at edge
======================================================  ==============  =================================================  =========================
``fill_ready``                                          ``rst_n``       5 of ``clk``                                       6
``probe_ready``                                         ``rst_n``       7 of ``clk``                                       8
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``  ``rst_n``       7 or 8 of ``clk``, as the ``axi_clk`` phase falls  the next ``axi_clk`` edge
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``  ``axi_rst_n``   3 of ``axi_clk``                                   4
======================================================  ==============  =================================================  =========================

When both resets are released, the AXI readies rise at the later of the two edges that the table gives for each reset alone. A transfer offered in the first cycle in which a ready is high is accepted as in normal operation.

=====================
9. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is given below, or that the order between them is free.

+--------------------------------+----------------------------------------------------+
| Requests                       | Outcome                                            |
+================================+====================================================+
| Fill write and search read on  | The read goes first and the word waits in the      |
| one bank in one cycle          | bank's write buffer for the next cycle. If a       |
|                                | second word for that bank arrives while the buffer |
|                                | is full, the buffered write goes first and the     |
|                                | search read waits a cycle, together with the       |
|                                | window advance into that bank, so a shrink beat    |
|                                | still frees the word that it moves past. No word   |
|                                | is lost, ``fill_ready`` stays high, and only the   |
|                                | latency of the probe changes.                      |
+--------------------------------+----------------------------------------------------+
| Fill and shrink on one lane in | Both act. Fill takes the tail and the shrink frees |
| one cycle                      | from the head, and a streamer that keeps F1 never  |
|                                | has a word in both. Credit of a discarded fill     |
|                                | beat and of the shrink in the same cycle are       |
|                                | summed into one count.                             |
+--------------------------------+----------------------------------------------------+
| Credit return and fill charge  | Both act on the balance. The overflow check of a   |
| on one balance in one cycle    | beat accepted at edge F includes every count that  |
|                                | the streamer has sampled at or before edge F.      |
|                                | Whether it includes a count that the streamer has  |
|                                | not yet sampled is not specified, so a streamer    |
|                                | that keeps F1 never meets an overflow.             |
+--------------------------------+----------------------------------------------------+
| Probe on a slot whose fiber is | Allowed. The pass waits at the fill tail, and its  |
| being filled                   | results are those of the complete fiber (section   |
|                                | 4.2). If a later beat of the fill damages the      |
|                                | fiber, beats resolved before that edge keep their  |
|                                | normal results and later beats return ``error``.   |
+--------------------------------+----------------------------------------------------+
| Probe on a slot whose first    | A fill beat that changes the state of a slot       |
| fill beat has not yet reached  | (opens it, damages its fiber or closes it as       |
| the lane                       | damaged) reaches the lane later than a probe beat  |
|                                | accepted at the same edge. A probe beat accepted 2 |
|                                | or more edges after such a fill beat sees the new  |
|                                | state, except that a pass whose first beat did not |
|                                | see the fiber opened returns ``error`` on all its  |
|                                | beats (section 4.5). One accepted earlier may see  |
|                                | either state, and the order is free.               |
+--------------------------------+----------------------------------------------------+
| Shrink and fill for the same   | The shrink last beat frees every stored word, and  |
| draining fiber                 | each later fill beat of the fiber is discarded     |
|                                | with its 8 credits returned, without a fill error. |
|                                | ``fill_last`` retires the fiber and its slot is    |
|                                | free once all that credit has returned.            |
+--------------------------------+----------------------------------------------------+
| First beat for a slot in the   | A streamer that keeps F5 cannot send it, because   |
| cycle of its fiber's           | the retirement's credit reaches the port 5 edges   |
| retirement                     | after the shrink beat. If it arrives anyway, the   |
|                                | order is free, and the beat is either discarded as |
|                                | a fill error with its credit returned, or it opens |
|                                | the new fiber.                                     |
+--------------------------------+----------------------------------------------------+
| Probe beat after a shrink last | Beats act in probe order, so the later beat finds  |
| beat on the same slot          | the fiber retired or draining and returns          |
|                                | ``error``.                                         |
+--------------------------------+----------------------------------------------------+
| AXI write and counter          | The write wins and the increment is lost.          |
| increment on one counter in    |                                                    |
| one core cycle                 |                                                    |
+--------------------------------+----------------------------------------------------+
| AXI read and write at once     | Both proceed, since the channels are independent.  |
|                                | The read returns the value before the write if its |
|                                | AR is taken no later than the write's second beat, |
|                                | and the written value otherwise (section 7).       |
+--------------------------------+----------------------------------------------------+
| Both resets at once            | Each domain is reset as for its own reset (section |
|                                | 8). The releases can come in either order, and     |
|                                | each port accepts transfers only once its own      |
|                                | domain and every domain that it needs are out of   |
|                                | reset.                                             |
+--------------------------------+----------------------------------------------------+
| AXI transaction across a core  | A beat can be taken up to edge *z*, the second     |
| reset                          | ``axi_clk`` edge after the assertion, and its      |
|                                | transaction completes with its normal response. A  |
|                                | write completed by edge *z* lands before the       |
|                                | counters are cleared and is lost to the reset. A   |
|                                | read taken by edge *z* returns CTRL or a counter   |
|                                | as it stands before the reset holds it at ``clk``  |
|                                | edge 2\ *z* + 2, which can include events after    |
|                                | the assertion, and for LANE_CREDIT any value of    |
|                                | the balance before its reset, or 4,096. A write of |
|                                | which only AW or only W was taken keeps that beat, |
|                                | takes the other after the reset, and writes the    |
|                                | reset registers.                                   |
+--------------------------------+----------------------------------------------------+
| AXI transaction across an AXI  | The transaction is dropped and no response is      |
| reset                          | given. A write whose AW and W had both been taken  |
|                                | before the reset is still applied in the core      |
|                                | domain. The master must issue the transaction      |
|                                | again after the release.                           |
+--------------------------------+----------------------------------------------------+

