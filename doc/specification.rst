========================
Yarrow-SFB Specification
========================

=========
1. Design
=========

The sparse fiber buffer (SFB) holds the B-operand fibers of one tensor core of the sparse inference accelerator. A fiber is a list of nonzeros sorted by coordinate, each entry being a 16-bit coordinate and a BF16 value. The streamer fills fibers from the west edge and broadcasts probe keys. The block finds each key in the named fiber by coordinate and sends the matching values east to the MAC array. An AXI4-Lite slave on the north edge holds a control register and the event counters.

Storage and search are split into ``NUM_LANES`` identical lanes. Each lane is a buffet of 4,096 entries. Fill appends entries at the tail of the lane's circular buffer, the search unit reads the buffer by coordinate rather than by offset, and a shrink frees the entries that the merge has passed and returns their fill credit to the streamer. Fibers retire in fill order, so freed space always lies at the head of the buffer and its credit can leave at once.

The paths through the block are listed below in the order of the data.

=========  ====================================================  ==================================================================  ========================================
Path       Source                                                Through                                                             Destination
=========  ====================================================  ==================================================================  ========================================
Fill       streamer (``fill_*``)                                 west register, credit manager, repeater register, lane fill writer  coordinate and value banks of one lane
Probe      streamer (``probe_*``)                                west register, broadcast, lane probe queue, search unit             value select of every lane
Result     value select                                          output queue, lane result register, east queue                      MAC array (``res_*``), one port per lane
Credit     search unit (shrink) or fill writer (discarded beat)  lane credit register, credit port register                          streamer (``credit_*``)
Registers  AXI master (``s_axi_*``)                              AXI slave on ``axi_clk``                                            CTRL and counters on ``clk``
=========  ====================================================  ==================================================================  ========================================

The main figures of the block at eight lanes are given in the next table.

==================  ========================  ===================================================
Figure              Value                     Derivation
==================  ========================  ===================================================
Core clock          1,067 MHz (937 ps)        one eighth of the LPDDR5X-8533 data rate
ECO revision clock  1,100 MHz (909 ps)        one eighth of 8,800 MT/s, 3.1% above the base
Peak search rate    32 keys a cycle           4 keys a beat in each of 8 lanes
Peak fill rate      8 nonzeros a cycle        one beat of 8 entries a cycle
Storage             32,768 entries (128 KiB)  8 lanes of 4,096 entries of 32 bits
SRAMs               32                        4 per lane
Result bus          736 bits                  8 ports of 92 bits
Cells               about 200,000             8 lanes of about 23,000 and about 16,000 in the top
==================  ========================  ===================================================

The sustained search rate falls below the peak when a pass reaches the fill tail of its fiber and the streamer has no credit left to fill it. Every observable behaviour of the ports and registers is given in the Yarrow-SFB Interface Specification, which also holds the rate, latency and credit guarantees.

======================
2. Size and lane count
======================

``NUM_LANES`` is the top's only sizing parameter. Eight lanes are planned and six is the only other legal value. The first synthesis sets it to the count that brings the block nearest 200,000 cells. With *L* cells in a lane and *T* in the top, eight lanes lie nearer the target than six while 7\ *L* + *T* < 200,000. The estimates (*L* = 23,000, *T* = 16,000) give 177,000, so the plan holds eight lanes until the first synthesis shows otherwise. Searches a cycle are always four times the lane count.

The widths and sizes that follow from the lane's organization are derived in the table below.

=======================  =============  ================================================================
Quantity                 Value          Derivation
=======================  =============  ================================================================
Entries in a word        8              128-bit word of 16-bit halves
Words in a lane          512            2 banks of 256 words
Entries in a lane        4,096          512 words of 8 entries
Word index               9 bits         512 words
Bank address             8 bits         word *w* at address *w* >> 1 of bank *w* mod 2
Stored words of a fiber  10 bits        0 to 512 words
Lane credit count        13 bits        a retirement can free all 4,096 entries in one cycle
Fill beat                256 + 14 bits  8 entries of 32 bits, and lane (3), fiber (4), count (4), first,
                                        last
Probe beat               90 bits        keys (64), key valid (4), fiber (4), tag (16), last, shrink
Result word              91 bits        hits (4), values (64), tag (16), fiber (4), last, shrunk, error
Result port              92 bits        result word and ``res_valid``
Credit port              112 bits       8 lanes of a valid bit and a 13-bit count
Scan chains              37             4 per lane, 4 top core-domain chains, 1 AXI chain
=======================  =============  ================================================================

The port count of each edge is given below for eight lanes. It sets the pin density that the floorplan must carry.

=====  ====================================================================  ====  ===========
Edge   Ports                                                                 Pins  Edge length
=====  ====================================================================  ====  ===========
West   fill (271), probe (92), credit (112)                                  475   335.34 um
East   results (736), ``res_ready`` (8)                                      744   335.34 um
North  AXI4-Lite (106), ``axi_clk``, ``axi_rst_n``                           108   670.032 um
South  ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` (37), ``scan_out`` (37)  77    670.032 um
=====  ====================================================================  ====  ===========

The pins of an edge stand in spans beside the logic that they serve, which section 12.4 gives with their pitches. The densest span is that of the results on the east edge, with one pin per 0.25 um against the 48 nm horizontal track pitch of M4, so its pins take about one M4 track in five.

The lane's size follows from its cell area. The specification's lane utilization of 53% counts cells, taps and macros over the lane's core. The placed cell area is planned from the synthesized area *A*\ :sub:`s`, adding 0.0729 um² for every flop that is swapped for a scan flop and then 12% for repair, clock tree and hold buffers. With the taps *A*\ :sub:`t` and the four SRAMs (4 x 16.72 x 84 um = 5,618 um²), the lane's core is (*A*\ :sub:`p` + *A*\ :sub:`t` + 5,618 um²)/0.53, where *A*\ :sub:`p` is the planned cell area.

The outline is a 2:1 rectangle. Its width is eight lanes *W* wide and *g* apart between a west strip of about 14 um and an east strip of about 16 um. Its height is the lane's *H* and the south and north strips, which need about 36 and 48 um for their routing (section 12.2). Therefore 8\ *W* + 7\ *g* + 30 = 2(*H* + 84). The provisional floorplan takes *g* = 2 um, no margin around the lane's core, and about 3,000 um² of cells and taps, so the lane's area *W* x *H* is 16,272 um² and *H* = 4\ *W* - 62 um. Solving gives *W* = (62 + sqrt(3,844 + 16 x 16,272))/8 = 72 um and *H* = 226 um, in an outline of 620 x 310 um. With six lanes the same rule gives a lane of about 85 x 191 um in a 551 x 275 um outline. A lane of about 23,000 cells at this area averages 0.13 um² a cell.

These sizes were provisional. After the first synthesis the lane's cell area and flop count were read from its netlist, and the lane was resized by the rule above with a core margin of 1.08 um, its width on the 0.432 um site and M5 track grid and its height on the 1.08 um grid of four rows. The result is a lane of 76.464 x 243.0 um around a core of 74.304 x 240.84 um (17,895 um²). Checked against the current lane netlist (3,179 um² of cells besides the banks, 4,404 flops), the rule gives *A*\ :sub:`p` = 3,920 um², so with 69 um² of taps the core is planned at 53.7%. The routed lane reached 53.4% (section 12.3).

The strips were then set on the site grid in x and the 0.54 um grid of row pairs in y, close to their planned widths (west 14.256 um, east 15.984 um, south 36.18 um, north 47.52 um), which makes the outline 326.7 um tall. A 2:1 outline needs 653.4 um of width, which gives *g* = 1.635 um. The gap was rounded to four sites (1.728 um), so the first outline was 654.048 x 326.7 um with an aspect ratio of 2.002. The top's first global route overflowed in that 16 um east strip (section 12.2), so the east strip was doubled to 31.968 um and the north strip raised to 56.16 um to keep the 2:1 shape. The outline is now 670.032 x 335.34 um (aspect ratio 1.998), and the built floorplan is given in section 12. The ECO revision's instance limit (section 15) is still given at the estimated sizes.

=======================
3. Levels and hierarchy
=======================

The block is built at two levels. The lane is hardened once and placed ``NUM_LANES`` times, and the top reads it as a macro through its abstract and timing views. The modules are listed below.

====================  =================================  ================================================================
Module                Instances                          Content
====================  =================================  ================================================================
``sfb``               1                                  top level with the fill demux, credit manager, probe broadcast,
                                                         result queues, counters, AXI slave, reset synchronizers and
                                                         reset tree
``sfb_lane``          ``NUM_LANES``                      hardened partition, instances ``g_lane[i].u_lane`` in the RTL
                                                         and ``u_lane_0`` to ``u_lane_7`` after synthesis of the top
``sfb_sram_256x128``  4 in each lane                     wrapper around the PDK macro ``fakeram_256x128``
``sfb_clock_gate``    one for each gated group           wrapper around ``ICGx1_ASAP7_75t_R``
``sfb_reset_sync``    one for each reset in each domain  two flops, asynchronous assertion, synchronous release
``sfb_sync_2ff``      one for each level crossing        two plain flops
====================  =================================  ================================================================

The lane has no parameters that change its ports, so every instance is the same master, and a change to the master reaches all lanes alike. SRAMs, clock gates and synchronizers are used only through their wrappers. The reset synchronizers hold the only asynchronously reset flops of the design, because no ASAP7 scan flop has an asynchronous reset. Every other flop has a synchronous reset or none.

The lane's ports are listed below. Signals named as at the block's ports carry the same format.

====================================  =======  =====  ================================================================
Port                                  Dir      Width  Function
====================================  =======  =====  ================================================================
``clk``, ``rst_n``                    in       1, 1   core clock, and synchronous reset from the top's registered
                                                      reset tree, which the lane registers once more
``scan_en``                           in       1      SE of the lane's clock gates
``scan_in``, ``scan_out``             in, out  4, 4   four chains, ``scan_out`` tied to 0 in the RTL
``fill_valid``                        in       1      a beat for this lane, from the top's repeater register
``fill_drop``                         in       1      the beat was dropped for lack of credit and carries no data, and
                                                      its fiber is marked damaged and closed on its last beat
``fill_fiber``, ``fill_count``        in       4, 4   as at the block's ports
``fill_first``, ``fill_last``         in       1, 1   as at the block's ports
``fill_data``                         in       256    as at the block's ports
``probe_valid`` and the probe fields  in       1, 90  from the top's west probe register, to every lane
``probe_room``                        out      1      register, ANDed over the lanes into the top's ``probe_ready``
                                                      register
``credit_valid``, ``credit_count``    out      1, 13  lane credit register
``res_valid``, ``res_data``           out      1, 91  lane result register, one word a cycle at most
``res_credit``                        in       1      a pulse for each word that leaves the top's east queue of this
                                                      lane
``stall``                             out      1      registered pulse, high after a cycle in which the search unit
                                                      held a beat without resolving it or moving its window
``fill_error``                        out      1      registered pulse, high after a cycle in which a fill beat was
                                                      discarded for breaking the fill rules
====================================  =======  =====  ================================================================

The lane starts with 3 result credits, one for each east queue entry, and sends a word only while it holds one. After the first edge at which ``probe_room`` is low, at most 3 more beats can reach the lane, and the lane must take them.

===========================
4. Clocks, modes and resets
===========================

4.1 Clocks
----------

The block has two clocks, which are listed below.

===========  ==========  ========  ==========  =================================================
Clock        Port        Period    ECO period  Source
===========  ==========  ========  ==========  =================================================
``clk``      south edge  937 ps    909 ps      chip clock controller
``axi_clk``  north edge  1,874 ps  1,818 ps    ``clk`` divided by 2 at the chip clock controller
===========  ==========  ========  ==========  =================================================

The rising edges of ``axi_clk`` are aligned with every second rising edge of ``clk``. The SDC defines ``axi_clk`` as a clock generated from ``clk`` with a division of 2, so paths between the domains are timed as synchronous and need no synchronizer. The AXI ports are constrained on ``axi_clk``. A path from one domain to the other is timed over one ``clk`` period, and its hold check is at the common edge.

4.2 Modes
---------

The block has two modes, given in the following table.

=========  =======  ===========  ===========  =========================================
Mode       ``clk``  ``axi_clk``  ``scan_en``  Use
=========  =======  ===========  ===========  =========================================
``func``   937 ps   1,874 ps     0            normal operation and scan capture
``shift``  10 ns    10 ns        1            scan shift at 100 MHz through every chain
=========  =======  ===========  ===========  =========================================

In ``shift`` mode both clocks run at 10 ns, and the chains of each domain shift on that domain's own clock.

4.3 Resets
----------

Each domain has its own active-low reset, asserted asynchronously at the top and released through a ``sfb_reset_sync`` beside the domain's logic. The core reset synchronizer is in the south strip and drives a registered reset tree that reaches the strips and the lanes, and each lane registers its ``rst_n`` input once more. The AXI reset synchronizer is in the north strip beside the AXI slave. The core reset also reaches the AXI domain through a two-flop synchronizer (``sfb_sync_2ff``) on ``axi_clk``, which holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low and clears the flops that drive them. The AXI reset does not reach this synchronizer, so an AXI reset alone never looks like a core reset. CTRL and the counters take their reset from the synchronizer's output, registered once more on ``clk``, so they are reset only after those readies are low and never under a transaction that the slave is still accepting.

Every ready and valid output of a port is a register output ANDed with its domain's synchronizer output. The core domain's west ports share a copy of the core synchronizer placed beside their port registers (``u_west_reset_sync``), and each east result queue holds a copy of its own, because one synchronizer in the south strip cannot reach both edges within a cycle. A copy can release one ``clk`` edge later than the root synchronizer, which changes nothing at the ports, because the port registers that it gates stay cleared until the reset tree's leaves release two edges after the root. The output falls as soon as the reset is asserted and rises only after the deepest stage of that domain's reset tree has been released, so no port accepts a transfer while the logic behind it is in reset. The AXI readies fall on a core reset once it has passed the two-flop synchronizer, after the second ``axi_clk`` edge after the assertion. The enable of every clock gate is forced on while its domain is in reset, so that the flops behind the gate see their synchronous reset.

The effect of each reset is given in the table below. Both clocks must run while either reset is asserted.

===================  ====================  ================================================================
Reset                Minimum length        Effect
===================  ====================  ================================================================
``rst_n`` alone      4 ``clk`` cycles      The core domain returns to its reset state: lanes empty, credit
                                           balances 4,096, counters 0, CTRL 0x1, queues empty. Fill, probe,
                                           credit and result handshakes stop at once. The AXI slave holds
                                           its address and write-data readies low until the core domain is
                                           out of reset, and completes a transaction that it had already
                                           accepted.
``axi_rst_n`` alone  4 ``axi_clk`` cycles  The AXI slave returns to idle and drops the transaction in
                                           progress. Its valid outputs fall at once. Core state, counters
                                           and traffic are kept.
Both together        both of the above     The union of the two. Either may be released first.
===================  ====================  ================================================================

The minimum lengths are derived from what each reset must clear.

* ``rst_n``. The core synchronizer clears asynchronously, so it catches any assertion longer than the minimum pulse width of its clear pin, and its output stays low until the second ``clk`` edge after the release. The reset tree delays assertion and release alike, so every tree stage and every lane flop sees at least two reset edges, however short the assertion. The low interval also spans at least two ``clk`` edges, one of them an ``axi_clk`` edge, so the two-flop copy on ``axi_clk`` falls and CTRL and the counters are reset too. The logic therefore needs one ``clk`` period (937 ps). The minimum is set at 4 ``clk`` cycles, which keeps three periods of margin.
* ``axi_rst_n``. The same argument on ``axi_clk`` gives one ``axi_clk`` period (1,874 ps) for the AXI slave. The minimum is set at 4 ``axi_clk`` cycles for the same margin.

Both clocks must run during either reset, because the core reset reaches the counters through ``axi_clk``.

The outcome of a reset in each cycle of a transfer between the clocks, and of a reset across an AXI transaction, is given in the Yarrow-SFB Interface Specification, section 9, and its reset behaviour at the ports in section 8.

===========
5. Memories
===========

Every lane holds four ``fakeram_256x128`` macros from the PDK, used through the wrapper ``sfb_sram_256x128`` (ports ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``). The macro is a single-port SRAM of 256 words of 128 bits, 16.72 x 84 um, with its pins on M4. Its figures used in this specification are given below.

==============================================================  ============  ===================================================
Figure                                                          Value         Note
==============================================================  ============  ===================================================
Access time (clock to ``rd_out``)                               218 ps        only view is typical, so 240 ps with its 10% derate
Setup and hold on ``addr_in``, ``ce_in``, ``we_in``, ``wd_in``  50 ps, 50 ps
Minimum clock period                                            157 ps
Power for IR analysis                                           5 mW          the specification's figure for each SRAM
==============================================================  ============  ===================================================

Two rules of the macro shape the lane. ``rd_out`` is undefined in any cycle that follows a cycle with ``ce_in`` low, and a write cycle also reads the old word, so read data that is needed later is captured into a register in the cycle after the read. The macro has no write mask, so every write is a whole word.

The banks of a lane and their content are listed below.

=================  ===================================
Bank               Content
=================  ===================================
Coordinate bank 0  coordinate halves of the even words
Coordinate bank 1  coordinate halves of the odd words
Value bank 0       value halves of the even words
Value bank 1       value halves of the odd words
=================  ===================================

Word *w* of the lane's circular buffer (0 to 511) holds entries 8\ *w* to 8\ *w* + 7 and lies in bank *w* mod 2 at address *w* >> 1. Consecutive words therefore alternate between the banks, so the two words of the search window can always be read in the same cycle. Each fill beat is written as one whole word, and the entries of a short last beat beyond its count are padding. Padding never matches a key, because the pointer table holds the number of entries in every fiber's last word.

=======
6. Lane
=======

6.1 Units
---------

The lane's units are listed in the order of the data.

=================  ================================================================
Unit               Content
=================  ================================================================
Fill writer        lane input register, tail word staging (128 bits each of
                   coordinate and value), a one-word write buffer for each bank
Pointer table      16 fiber slots, and the buffer's head and tail
Probe queue        8 entries, bypassed when empty, ``probe_room`` to the top
Search unit        window registers, compare of 4 keys against 16 coordinates,
                   window-advance loop, hit encoding, freed-word count
Banks              2 coordinate and 2 value ``sfb_sram_256x128``
Value select       value window registers, four 16-to-1 selects of 16 bits, output
                   queue of 8 entries, lane result register, result credit counter
Credit and status  lane credit register, ``stall`` and ``fill_error`` pulses
=================  ================================================================

6.2 Fill writer and pointer table
---------------------------------

A beat reaches the lane from the top's repeater register into the lane input register. The fill writer checks it against the pointer table, stages it as one word of coordinates and one of values, and writes both halves at the tail word. The tail then moves on by one word, whatever the beat's count.

Each of the four banks has a one-word write buffer. A word whose bank is busy with a search read in its cycle waits in the buffer and is written in the next cycle. A moving window reads each coordinate bank at most every second cycle, and fill words alternate between the banks, so the buffer is normally empty again before the next word for its bank arrives. If a second word for the same bank arrives while the buffer is still full, the buffered write takes the bank and the search read waits a cycle. The lanes therefore never stall fill.

The pointer table holds the fields listed below for each of the 16 slots.

==========  =====  ================================================================
Field       Width  Meaning
==========  =====  ================================================================
start       9      first stored word of the fiber
words       10     stored words, 0 to 512
last count  4      entries in the fiber's last word
live        1      the slot holds a fiber that has not retired
complete    1      the fiber's last beat has been seen
damaged     1      a fill beat of the fiber was dropped or broke the fill rules
draining    1      the fiber was shrunk on its last probe beat before its last fill
                   beat
==========  =====  ================================================================

The table also holds the head and tail words of the circular buffer and the slot of the open fiber. Slots retire in fill order, so the head word is the first stored word of the oldest live fiber.

6.3 Probe queue
---------------

Every lane takes every probe beat. A beat enters the lane input register from the top's west probe register and passes the probe queue on its bypass when the queue is empty. The queue has 8 entries and holds beats while the search unit is held. Its ``probe_room`` flag is a register, so a beat can arrive at the edge at which it falls, and two more are already past the top's ``probe_ready`` register. The lane lowers ``probe_room`` early enough to take those 3 beats.

6.4 Search unit and window
--------------------------

A pass walks one fiber from its first stored word with a window of two words, *w* and *w* + 1, which holds 16 coordinates. The four keys of a beat are compared against all 16 at once, and a key hits when it equals the coordinate of a stored entry of the fiber. Each bank is read only when the window moves into it, and the word is captured into that bank's window register. The compare takes a word from the bank's ``rd_out`` in the cycle after its read and from the window register afterwards, under a registered select.

The window advances by one word when the largest pending key is greater than the last coordinate of the older word *w*. Because keys are sorted within a pass, *w* can never hit again. Word *w* + 2 is then read into the bank of *w* while the beat resolves against *w* and *w* + 1, so keys that walk a fiber word by word are resolved at one beat a cycle. A beat whose keys lie further ahead is held while the window moves on by one word a cycle. ``stall`` is raised in every cycle in which the search unit holds a beat without resolving it or moving its window (waiting for fill, a bank or output queue space), so a walk does not count as a stall.

The window-advance loop is the lane's one-cycle critical loop. It runs from the clock of a coordinate bank through its read data, the select between ``rd_out`` and the window register, the compare, and the choice of the next address (hold, *w* + 2, or the start word of a new pass) back to the address pins of the banks. It is held to at most eight gates and about 90 um of wire, with the budget derived in section 11. The candidate addresses come from registers. The hold delay needed for the SRAM's 50 ps hold on ``addr_in`` goes on those registers' outputs and never between ``rd_out`` and ``addr_in``.

A pass starts by reading the fiber's first stored word and the word after it, one from each bank, in the same cycle. The pass takes the slot's state once, at its first beat. If the slot then holds no fiber, or one that is draining or retiring in that cycle, every beat of the pass returns ``error``, even if a fiber opens in the slot before the pass ends. A pass whose window must move past the last written word of a fiber that is still open waits for fill, and its beat is held.

When a beat with ``probe_shrink`` moves the window, the search unit frees every stored word behind the window, which includes any word that earlier beats of the pass left behind, and the count is registered into the lane credit register in the advance cycle. On a beat with both ``probe_shrink`` and ``probe_last`` it frees every remaining stored word of the fiber instead. A fiber's last word is freed only at its retirement or when it enters draining.

6.5 Value select and output
---------------------------

The value banks follow the coordinate banks one cycle later, at the same addresses, into their own window registers. Four 16-to-1 selects of 16 bits take the value of each hit, a miss giving 0. The result word enters the output queue of 8 entries, which is bypassed when empty, and leaves through the lane result register. The lane starts with 3 result credits, spends one for each word that it sends and gets one back on each ``res_credit`` pulse. The credit loop is exactly three cycles long (section 7), so the lane must be able to spend a pulse in the cycle in which it arrives, or the port runs at three words in four cycles. The search unit holds a beat while the output queue has no space for its word.

6.6 Credit and status
---------------------

The lane credit register carries, in each cycle, the sum of the entries freed by the search unit and the 8 credits of every fill beat that the fill writer discarded. The count is a whole number of words of 8 entries. ``stall`` and ``fill_error`` are registered pulses for the top's counters.

6.7 Clock gating
----------------

Every lane gates its probe queue, output queue, fill staging and write buffers, window registers and pointer table through ``sfb_clock_gate``, with the gate's SE on ``scan_en``.

======
7. Top
======

The units of the top are listed below with their place in the floorplan.

=================  =======================  ================================================================
Unit               Place                    Content
=================  =======================  ================================================================
Fill demux         west strip, south strip  west register, credit check, one repeater register stage in the
                                            south strip, valid and drop flag for each lane
Credit manager     west strip               credit balance of each lane, overflow check, credit port
                                            registers
Probe broadcast    west strip               west register, which drives every lane input register directly,
                                            and the ``probe_ready`` register (AND of all lanes'
                                            ``probe_room``)
Result collection  east strip               a three-entry queue for each port, whose head is the port
                                            register, and a ``res_credit`` pulse to the lane for each word
                                            that leaves
Counters           north strip              per-lane stall, overflow and fill error counters, PROBE_STALL,
                                            CTRL, on ``clk``
AXI slave          north strip              AXI4-Lite slave and its reset synchronizer, on ``axi_clk``
Reset              south strip              core reset synchronizer and registered reset tree, with a
                                            synchronizer copy beside the west port registers and in each
                                            result queue
=================  =======================  ================================================================

The credit manager keeps each lane's balance, which is 4,096 after reset. It subtracts 8 for every beat that it passes to the lane and adds each count that the lane returns from the credit port register, one edge after loading it, so that the wire from the lane and the adder each get a cycle. A beat for a lane whose balance is below 8 is passed with its drop flag set and is not charged. The manager adds a returned count no later than the edge at which the streamer samples it and charges a beat after the streamer has, so its balance is never below the streamer's own count, and a streamer that keeps rule F1 never causes an overflow.

The three entries of each east queue cover the loop of the result credits. A word that leaves the queue sends a credit to the lane (one cycle across the top), the lane loads a word into its result register (one cycle), and that word crosses to the east queue (one cycle). Three credits therefore keep each port at one word a cycle while ``res_ready`` stays high, provided that the lane sends a word in the cycle in which a credit pulse arrives. ``res_ready`` feeds only register and clock gate enable inputs.

=================
8. Streamer rules
=================

The buffet works only if the streamer keeps the rules below. Each is given with the failure that it prevents. The block's response to a beat that breaks a rule is defined in the Yarrow-SFB Interface Specification, section 3 for fill and section 4 for probes.

+------+----------------------------------------+------------------------------------------+
| Rule | Statement                              | Reason                                   |
+======+========================================+==========================================+
| F1   | Fill is sent only against credit, 8    | A beat without credit has no free word.  |
|      | for each beat.                         | The block drops its data rather than     |
|      |                                        | overwrite a live word, and the fiber is  |
|      |                                        | lost.                                    |
+------+----------------------------------------+------------------------------------------+
| F2   | A lane's fibers are filled one after   | A fiber must lie in consecutive words    |
|      | another. ``fill_first`` opens a fiber  | for the window to walk it, and the fill  |
|      | in its slot, ``fill_last`` closes it,  | writer keeps one tail and one open       |
|      | and the beats between belong to the    | fiber.                                   |
|      | open fiber.                            |                                          |
+------+----------------------------------------+------------------------------------------+
| F3   | Every beat except a fiber's last       | A beat always takes a whole word, and    |
|      | carries 8 entries, and the last        | the pointer table holds the entry count  |
|      | carries 0 to 8.                        | of the last word only. Padding inside a  |
|      |                                        | fiber would be searched as entries.      |
+------+----------------------------------------+------------------------------------------+
| F4   | Coordinates within a fiber are         | The window advance and the hit rule rely |
|      | strictly increasing.                   | on sorted coordinates, and equal         |
|      |                                        | coordinates would make a hit's value     |
|      |                                        | ambiguous.                               |
+------+----------------------------------------+------------------------------------------+
| F5   | A slot is filled again only once its   | The pointer table holds one fiber for    |
|      | previous fiber has retired. The slot   | each slot, and the streamer learns of a  |
|      | is known to be free when the credit    | retirement only through credit. A fiber  |
|      | returned for the lane covers every     | always costs at least one word, and the  |
|      | word of that fiber and of every fiber  | credit of its last word returns in the   |
|      | filled into the lane before it.        | cycle of its retirement.                 |
+------+----------------------------------------+------------------------------------------+
| F6   | A fill beat that waits for one lane's  | The fill stream is shared. A beat        |
|      | credit never delays fill to another    | waiting for lane A's credit could block  |
|      | lane.                                  | the fill that lane B's pass waits for,   |
|      |                                        | while that pass holds the shared probe   |
|      |                                        | stream and with it the shrink that would |
|      |                                        | return lane A's credit.                  |
+------+----------------------------------------+------------------------------------------+
| F7   | Every lane opens its fibers in one     | P2 needs a shrink slot to be the oldest  |
|      | common order of slots, and a slot      | live fiber of every lane that holds it.  |
|      | joins that order again only after its  | If lanes filled their slots in different |
|      | previous fiber has been shrunk.        | orders, no slot could be the oldest      |
|      |                                        | everywhere and no shrink could ever be   |
|      |                                        | sent.                                    |
+------+----------------------------------------+------------------------------------------+
| P1   | A pass that can reach the fill tail of | Such a pass waits for fill, and fill     |
|      | an incomplete fiber is either a shrink | needs credit. An incomplete oldest fiber |
|      | pass on the lane's oldest live fiber,  | is the lane's only live fiber (rule F2), |
|      | or the streamer already holds the      | so a shrink pass on it frees the words   |
|      | credit to complete that fiber.         | behind its window and returns the credit |
|      |                                        | that its own fill needs. Any other pass  |
|      |                                        | could wait for credit that only a later  |
|      |                                        | pass returns.                            |
+------+----------------------------------------+------------------------------------------+
| P2   | A shrink beat is sent only for a slot  | Fibers retire in fill order. A shrink on |
|      | that is the oldest live fiber of every | any other fiber is an error that frees   |
|      | lane that holds it.                    | nothing, so its credit would never come  |
|      |                                        | and the streamer's count would no longer |
|      |                                        | match the lane's.                        |
+------+----------------------------------------+------------------------------------------+
| P3   | A pass starts only once the first fill | The fill path has one register stage     |
|      | beat of its fiber has been accepted    | more than the probe path. An earlier     |
|      | for every lane, at least 2 edges       | probe would reach a lane before the      |
|      | before the pass's first beat.          | fiber exists there and return ``error``. |
+------+----------------------------------------+------------------------------------------+
| P4   | Every beat of a pass has the same      | A shrink beat frees every stored word    |
|      | ``probe_shrink``.                      | behind the window, including those that  |
|      |                                        | earlier beats left behind. A pass that   |
|      |                                        | mixed the two could free the front of a  |
|      |                                        | fiber and end without retiring it, so    |
|      |                                        | the next pass would start at a word that |
|      |                                        | the streamer does not expect.            |
+------+----------------------------------------+------------------------------------------+

==================
9. Protocol models
==================

The buffet protocol (fill, probe, shrink and credit between the streamer, the top and the lanes, and the lane pipeline that reads and writes the pointer table) is model-checked in Murphi before its RTL. ``make model`` runs both models. They are described below.

+---------------------+--------------------------------+------------------------------------+
| Model               | Content                        | Size                               |
+=====================+================================+====================================+
| ``buffet_protocol`` | Messages between the streamer, | 2 lanes, 2 slots, 2 words in each  |
|                     | the top's fill demux and       | lane, fibers of up to 3 words, 2   |
|                     | credit manager, and the lanes, | fill beats and 2 probe beats in    |
|                     | each taken as one step. A      | flight                             |
|                     | message that a state does not  |                                    |
|                     | expect is an error.            |                                    |
+---------------------+--------------------------------+------------------------------------+
| ``lane_pipeline``   | One lane cycle by cycle, with  | 1 lane, 2 slots, 4 words (2 in     |
|                     | the top's registers, the lane  | each bank), fibers of up to 3      |
|                     | input registers, the write     | words, a probe queue of 2 entries  |
|                     | buffers, the banks, the        | with ``probe_room`` falling once   |
|                     | pointer table, the probe       | an entry is taken                  |
|                     | queue, the search unit and the |                                    |
|                     | credit path, and only the      |                                    |
|                     | stalls and bypasses of this    |                                    |
|                     | specification.                 |                                    |
+---------------------+--------------------------------+------------------------------------+

Both check ownership (every word is free or owned by exactly one live fiber, and the stored words run from the head to the tail), credit (the streamer's credit, the beats and credit in flight and the stored words always add up to the capacity), order (live fibers stay in fill order, results leave in probe order and come from the fiber that the streamer filled), and deadlock (every fiber can still retire and return its credit). Each streamer rule can be switched off on its own to show the failure that it prevents.

The models needed three more streamer rules, which are added to section 8 as F7, P3 and P4, and they fix the lane's choices listed below.

* A search read waits for a buffered write when a second word for the same bank arrives (section 6.2).
* The search unit takes a fiber's status (live, draining, damaged, oldest) when the beat is compared, not when it enters the probe queue.
* A probe sees a fiber only if the first fill beat of that fiber was accepted at least 2 edges before the probe beat, because the fill path has one register stage more than the probe path.

The models leave out the following, which the testbench covers instead.

* Keys, coordinates and values. A beat carries only how far into its fiber it reaches, so hits and values are not checked.
* The sizes of the design. Capacities of 2 and 4 words, 2 slots and a probe queue of 2 entries stand for 4,096 entries, 16 slots and 8 entries, and credit moves in words.
* Fill beats that break rules F2 and F3, which are errors of the streamer in the models. Only dropped beats and the damage they cause are modelled.
* The result path to the east edge with ``res_ready`` and its credits, the AXI slave and the counters.
* Resets during traffic. Both models start from the reset state only.


===========
10. Latency
===========

Both latency targets are counted from the rising edge at which a probe beat is accepted (edge A). The stages below are those of a beat that meets no fill write to the same bank, no full queue and ``res_ready`` high, and whose keys lie within the window that it meets. The probe broadcast has no repeater register, so the west register drives the lane input registers directly.

=====  ========================================================================  ================================================
Edge   Probe to result                                                           Probe to credit
=====  ========================================================================  ================================================
A      west probe register                                                       west probe register
A + 1  lane input register                                                       lane input register
A + 2  coordinate banks take the window address (the start word for a new pass)  coordinate banks take the window address
A + 3  value banks take the address, compare result registered                   compare, freed count in the lane credit register
A + 4  value window registers                                                    credit port register (west strip)
A + 5  value select into the output queue and lane result register               sampled by the streamer
A + 6  east queue head, the port register
A + 7  sampled by the MAC array
=====  ========================================================================  ================================================

The result leaves one edge inside its limit of 8 and the credit meets its limit of 5 exactly (Yarrow-SFB Interface Specification, section 5). The credit path has no spare stage, so the lane credit register must be loaded in the compare cycle, and the route from the farthest lane to the credit port must close in one cycle (section 11.4). The credit of a fill beat that the lane discards takes the fill path: west register (F), repeater (F + 1), lane input register (F + 2), lane credit register (F + 3) and credit port register (F + 4), so it is sampled at F + 5.

==================
11. Timing budgets
==================

11.1 Corners and margins
------------------------

The RTL is pipelined for the ECO revision's 909 ps from the start. The corners and margins that every budget below uses are these.

=================  ================================================================
Item               Value
=================  ================================================================
Setup corner       SS, 0.63 V, 100 C
Hold corners       SS, and FF at 0.77 V, 0 C
Setup uncertainty  3% of the period (28.1 ps at 937 ps, 56.2 ps on ``axi_clk``,
                   300 ps in shift), and at least 28.1 ps on ``clk``, which the
                   locked limits set, so 28.1 ps at 909 ps
Hold uncertainty   8 ps
On-chip variation  5% derate, early and late, on cells and nets
SRAM               10% derate on its typical-only view
=================  ================================================================

11.2 Window-advance loop
------------------------

The loop of section 6.4 must close at SS in one cycle of the ECO clock. Its fixed parts are the SRAM access with its derate (240 ps), the address setup (50 ps), the setup uncertainty (27 ps) and about 5 ps of clock skew between the two banks. That leaves

    (909 - 240 - 50 - 27 - 5) / 1.05 = 559 ps

of nominal delay for eight gates and about 90 um of wire, or 585 ps at 937 ps. The loop cannot fail hold, because ``rd_out`` changes no earlier than 196 ps after the edge (218 ps less 10%). Only the paths from the candidate address registers need the hold delay of section 6.4.

11.3 Port budgets
-----------------

The input and output delay at each edge is a share of the period of the clock of that edge, as listed below. The time left inside the block is the rest of the period.

============================================  ===========  =============  =================  ================  =================  ================
Edge                                          Clock        Delay outside  Outside at 937 ps  Inside at 937 ps  Outside at 909 ps  Inside at 909 ps
============================================  ===========  =============  =================  ================  =================  ================
West (``fill_*``, ``probe_*``, ``credit_*``)  ``clk``      40%            374.8 ps           562.2 ps          363.6 ps           545.4 ps
East (``res_*``)                              ``clk``      35%            328.0 ps           609.1 ps          318.2 ps           590.9 ps
North (``s_axi_*``)                           ``axi_clk``  55%            1,030.7 ps         843.3 ps          999.9 ps           818.1 ps
============================================  ===========  =============  =================  ================  =================  ================

Each port path has its register within 30 um of its pin. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF. ``scan_en``, ``scan_in`` and ``scan_out`` get 40% of the ``clk`` period in each mode, and ``scan_en`` is held constant by case analysis (0 in ``func``, 1 in ``shift``). ``rst_n`` and ``axi_rst_n`` are asynchronous inputs that reach only their synchronizers. ``rst_n`` is bounded to 75% of the ``clk`` period on the wire to its synchronizers, which stand on the west and east edges as well as in the south strip, and ``axi_rst_n`` to 40% of the ``axi_clk`` period. Both bounds are below one period, so the copies of the core synchronizer see a release within one edge of each other. Neither reset has a hold check, because its release is synchronized.

11.4 Routes across the top and lane budgets
-------------------------------------------

The longest routes of the top each get one full cycle, between a register of the top and a register of the lane, and are repeated on M4 and M6. With an allowance of 20 ps for the skew between the top's and the lanes' registers, such a route has (909 - 27 - 20) / 1.05 = 821 ps of nominal delay for the launching flop, the repeated wire with its fanout, and the capturing flop's setup. The probe broadcast carries 91 bits to all eight lanes in one cycle and passes the keep-out (section 12), and the result credit from the east queue of ``u_lane_0`` back to that lane is the longest single route.

The lane is timed on its own, so each of these cycles is split at the lane's pins. The share outside the lane is the top's part of the path at SS with the 5% late derate, taking a repeated M6 route (a ``BUFx12f`` every 110 um) at 0.50 ps/um, a top register's clock to output at 130 ps and its setup at 15 ps. An input's share is (130 + 0.50 x route) x 1.05 and an output's is (0.50 x route + 15) x 1.05, rounded up to a share of the 937 ps period. ``res_credit`` is the exception, with a share set from a measured path. The lane's budgets are given below.

=====================================  =========================================  ===========================  ================  =====
Lane ports                             Top end                                    Route                        Outside the lane  Share
=====================================  =========================================  ===========================  ================  =====
``probe_*`` in                         west probe register                        650 um                       478 ps            52%
``res_credit``                         east queue                                 650 um                       578 ps, measured  62%
``fill_*`` in, ``rst_n``, ``scan_en``  south strip repeater and reset leaf        350 um                       320 ps            35%
``credit_*``, ``probe_room``           credit port and ``probe_ready`` registers  650 um                       360 ps            40%
``res_*``, ``stall``, ``fill_error``   east queue, north strip counters           650 um                       360 ps            40%
``scan_in``, ``scan_out``              top scan ports, not registered             250 um beyond the top's 40%  495 ps            54%
=====================================  =========================================  ===========================  ================  =====

``res_credit`` first shared the probe budget of 52% (487 ps). In an early top placement, with the port of ``u_lane_0`` still at the south end of the east edge, the route from the east queue of ``u_lane_0`` to its ``res_credit`` pin missed by 91 ps, so the top's part took 578 ps (Yarrow-SFB Top Placement, section 2). The share was raised to 62% (581 ps), which leaves the lane 356 ps from the pin to its result credit counter. The routed lane meets that budget (Yarrow-SFB Lane Route, section 2), and the later pin order (section 12.4) shortened the route.

Every share scales with the period. At 909 ps the probe share leaves the top 473 ps against the estimate of 478 ps, and the ``res_credit`` share 564 ps against the 578 ps measured on the old pin order. Both must therefore be closed in the flat timing of the top in the ECO revision. The minimum delays are 0 because the top's registers hold their outputs for a whole cycle. The lane's inputs are driven and its outputs loaded as the block's ports are (section 11.3), except in its timing views. The views are written without a driver, because the model would count its delay into every arc that starts at a lane pin. Their checks are single values, so the SS view takes every data input at 100 ps of slew and gives each data pin a ``max_transition`` of 100 ps, which the top must meet. The TT and FF views take the inputs at no slew, which is the safe side for hold. Each data input's setup and hold check is the lane's own timing of that input with its derates (the late derate on the data and the early one on the capturing clock for setup, the other way round for hold), since both run about 240 ps inside the lane and a check at nominal delay on both sides read about 24 ps looser at SS (Yarrow-SFB Top Closure, section 13).

11.5 Crossing between the clocks
--------------------------------

A path between ``clk`` and ``axi_clk`` is timed over one ``clk`` period for setup. The two clock trees are balanced against each other at the registers of the crossing, so that the skew between them stays within the 20 ps allowance of section 11.4. The synchronizers of the two resets are the only crossings that the crossing check treats as asynchronous.

=============
12. Floorplan
=============

12.1 Outline and regions
------------------------

The block is a 2:1 rectangle laid out along the data flow. One row of lanes stands between a south strip, which carries fill and probes east from the streamer, and a north strip, which carries results east to the MAC array. The outline is 670.032 x 335.34 um (aspect ratio 1.998), derived in section 2, and the core lies 1.08 um inside the die edge. Its regions are listed below.

===========  ====================================  ================================================================
Region       Place (um)                            Content
===========  ====================================  ================================================================
West strip   x 0 to 14.256                         streamer port registers, credit manager, west reset
                                                   synchronizer copy
South strip  y 0 to 36.18                          fill and probe buses with the fill repeater registers, core
                                                   reset synchronizer and reset tree
Keep-out     x 194.5 to 219.5, y 5.5 to 30.5       thermal and process monitor, placement blockage and M1 to M5
                                                   routing blockage
Lane row     x 14.256 to 638.064, y 36.18 to       ``u_lane_0`` at the west end to ``u_lane_7`` at the east end,
             279.18                                76.464 um wide and 1.728 um apart
North strip  y 279.18 to 335.34                    result buses with repeaters, counters, AXI slave and its reset
                                                   synchronizer
East strip   x 638.064 to 670.032                  east result queues, each with its reset synchronizer copy
===========  ====================================  ================================================================

Lane *i* stands at x = 14.256 + 78.192\ *i* um. No lane is mirrored, so every copy presents the same pins on the same tracks. The strips are not fenced. During global placement every register that a port reaches through buffers or inverters alone is held 3 um inside its pin, so that it ends near the pin (section 11.3), and the rest of each strip's logic is placed by timing. Each result queue is held as a bit slice at its port: bit *b* of port *p* has its three entries at the height of the pin ``res_data[91p + b]``, the head entry 3 um inside the east edge and entries 1 and 2 a further 4.5 and 9 um in, so that each queue lies within its port's 23 um of pins and each of its clock gates drives one compact branch beside its enable logic (Yarrow-SFB Top Closure, section 9). A held cell takes the first free spot on its row, further in from its pin's edge, so that no two held cells overlap.

The keep-out lies in the south half, with its centre 207 um from the west edge (32% of the width), under ``u_lane_2`` (x 170.64 to 247.104). The rows are cut around it with 1.08 um to spare on each side (x 193.42 to 220.58, y 4.42 to 31.58), because tap and endcap cells follow the rows and not the blockage. The 5.68 um between the keep-out and the lane row keep the south pins of ``u_lane_2`` reachable on M4 and M5, which matters because that lane's clock, reset and scan pins stand right above the keep-out (x 207.8 to 209.8 um). Fill and probe buses cross the keep-out on M6 and M7 or run around it. The gaps between lanes (1.728 um) are within the specification's limit of 12 um.

12.2 Strip heights
------------------

The strips are as tall as their routing needs. The load at the densest cross-section of each strip is estimated below for the built heights, against the tracks of the layers that run along the strip and before power straps. Horizontal tracks are 48 nm apart on M4 and 64 nm on M6, and vertical tracks 36 nm on M3, 48 nm on M5 and 64 nm on M7. Over the keep-out the fill bus carries 267 shared bits and a valid for each of the five lanes east of it (``u_lane_3`` to ``u_lane_7``), and those lanes send their credit and ``probe_room`` west. Where the lane row ends (y 279.18), the east strip carries down the results and ``res_credit`` of every port that lies below it (section 12.4).

=================================  ==========================================  ==============================================  ===
Cross-section                      Signals                                     Tracks                                          Use
=================================  ==========================================  ==============================================  ===
South strip over the keep-out      438 (fill 272, probe 91, credit 70,         797 (M6 over 36.18 um, M4 over the 11.18 um     55%
                                   ``probe_room`` 5)                           beside the keep-out)
North strip at the east end        744 (results 736, ``res_credit`` 8)         2,047 (M4 and M6 over 56.16 um)                 36%
East strip at the lane row's top   about 600 (93 for each of the six ports     2,053 (M3, M5 and M7 over 31.968 um)            29%
                                   below it and part of a seventh)
=================================  ==========================================  ==============================================  ===

The south strip was built at the planned 36 um on the row-pair grid, so its use stays at 55%, and its own M6 straps bring it to about 60%. It is the tightest strip, because M4 is blocked over the keep-out. The east strip was first built at the planned 16 um and the north strip at 48 um, which put the east strip's bus at 58% of its tracks. The global router does not route over a lane on any layer, although the lane's abstract leaves M7 free there, so that bus could not spill onto ``u_lane_7``, and the first global route of the top left 2,439 overflows in the east strip and at its edge (Yarrow-SFB Top Clock Tree, section 2). With the east strip doubled the bus takes 29% of its tracks, and the taller north strip takes the results at 36%. For the same reason every net between the south and north strips runs through the strips at the ends of the lane row or the 3.9 um between the lanes' obstructions.

12.3 Lane
---------

The lane is 76.464 x 243.0 um with its core 1.08 um inside the die edge. Its regions are listed below in the lane's own coordinates.

=================  ========================================  ================================================================
Region             Place in the lane (um)                    Content
=================  ========================================  ================================================================
Full-width region  y 1.08 to 72.84                           fill writer, pointer table, probe queue
Coordinate banks   y 72.84 to 156.84, x 1.08 to 17.8 and     bank 0 at the west edge, mirrored, and bank 1 at the east edge
                   58.664 to 75.384
Value banks        y 157.92 to 241.92, same x                bank 0 at the west edge, mirrored, and bank 1 at the east edge
Logic column       x 17.8 to 58.664 (40.864 wide), y 72.84   search unit between the coordinate banks, value select and
                   to 241.92                                 output queue between the value banks
=================  ========================================  ================================================================

The macro's pins lie on its west side, so the west banks are mirrored and the pins of all four face the logic column. The coordinate banks stand 1.08 um (four rows) below the value banks. Abutted, the value banks' lowest M4 pins touched the coordinate banks' M4 obstruction and broke the M4 spacing rule on both sides of the first routed lane, and with the gap the router found no violation in the routed lane (Yarrow-SFB Lane Route, sections 1 and 2). The standard cells are placed without region constraints.

The routed lane holds 3,872 um² of cells, 69 um² of taps (2,362) and 5,618 um² of banks in its 17,895 um² core, which is 53.4% against the specification's 53%.

12.4 Pin placement
------------------

The pins of a span stand at even spacing in the order listed, from south to north or from west to east, each on the nearest track of its layer, and a span must give every pin at least two tracks. The top's pins are listed below.

=====  =====  =================================  ==================================================  ====  ========
Edge   Layer  Span (um)                          Ports                                               Pins  Pitch
=====  =====  =================================  ==================================================  ====  ========
West   M4     y 2.0 to 90.0                      ``fill_*``                                          271   0.325 um
West   M6     y 2.0 to 90.0                      ``probe_*``                                         92    0.957 um
West   M4     y 92.0 to 150.0                    ``credit_valid``, ``credit_count``                  112   0.518 um
East   M4     y 130.0 to 316.0                   ``res_valid[i]``, ``res_ready[i]`` and lane *i*'s   744   0.25 um
                                                 ``res_data``, lane 7 at the south end to lane 0
                                                 at the north end
North  M5     x 400.0 to 500.0                   ``axi_clk``, ``axi_rst_n``, then ``s_axi_*`` by     108   0.926 um
                                                 channel (AW, W, B, AR, R)
South  M5     32 um under each lane, from x      ``scan_in`` and ``scan_out`` of each lane's         64    4.0 um
              34.3, 112.4, 172.6, 268.8, 347.0,  four chains
              425.2, 503.4, 581.6 (20 um under
              lane 2)
South  M5     x 315.0 to 337.0                   ``scan_in[36:32]``, ``scan_en``, ``clk``,           13    1.69 um
                                                 ``rst_n``, ``scan_out[36:32]``
=====  =====  =================================  ==================================================  ====  ========

Each span stands beside the logic that it serves. The fill and probe pins lie at the south end of the west edge, beside the south strip that carries both buses east, and the probe pins take a second layer over the same span. The credit pins lie just north of them, where the credit routes from the lanes' south edges come up the west strip. The result ports take the north part of the east edge in reverse lane order, so the results of ``u_lane_0``, which come out of its north edge at the far west, take the north strip alone, and the lanes nearer the east edge take the longer runs down the east strip. The AXI pins lie beside the AXI slave in the north strip. The scan ports of each lane stand under it, those of ``u_lane_2`` west of the keep-out, and the core clock, reset and the top's own chains are at the middle of the south edge.

The first top placements had the result ports over y 40 to 316 of the east edge with lane 0 at the south end, and the credit pins over y 100 to 316 of the west edge. Their routes crossed the lane row, where no repeater can stand, and the top missed 937 ps by 188 ps. With the order above it met 937 ps at placement (Yarrow-SFB Top Placement, sections 5 and 6).

The lane's pins are all on M5 and are listed below, in the lane's own coordinates.

=====  ===============  ================================================================  ====  =========
Edge   Span (um)        Ports                                                             Pins  Pitch
=====  ===============  ================================================================  ====  =========
South  x 1.5 to 37.2    ``credit_valid``, ``credit_count``, ``probe_room``, the probe     182   0.196 um
                        inputs, the fill controls, ``fill_data[63:0]``
South  x 37.2 to 39.2   ``scan_in``, ``clk``, ``rst_n``, ``scan_en``, ``scan_out``        11    0.182 um
South  x 39.2 to 75.0   ``fill_data[255:64]``                                             192   0.186 um
North  x 20.8 to 56.6   ``stall``, ``fill_error``, ``res_credit``, ``res_valid``,         95    0.377 um
                        ``res_data``
=====  ===============  ================================================================  ====  =========

The south pins lie under the full-width region that holds the fill writer, probe queue and credit register, with credit and probes at the west end, toward the credit manager. The north pins lie over the logic column between the value banks, where the value select and output queue stand.

12.5 Routing layers
-------------------

Routing is shared between the levels as listed below.

=====  =============  ================================================================
Level  Signal layers  Power layers
=====  =============  ================================================================
Lane   M1 to M6       M1 and M2 rails, M5 straps and macro grid, M6 straps as supply
                      pins
Top    M1 to M7       M8 and M9 mesh, stepping down through M7 onto the lanes' M6 pins
                      and the strips' own grid
=====  =============  ================================================================

The lanes obstruct M1 to M6, so a net between the south and north strips crosses the lane row on M7 over a lane or through the west and east strips; from run TR8 the route stage obstructs M2 to M6 in each channel between two lanes' obstructions (3.9 um wide), where nets ran before. The global router blocks its top layer over a macro that obstructs the layer below, which closed M7 over every lane until the route stage took M8 into the router's range with no capacity (Yarrow-SFB Top Closure, section 1). Detailed routing keeps to M7. The top's global router assigns layers by resistance (``-resistance_aware``), so that long strip nets take M6 and M7 (12 ohm/um) rather than M2 and M3 (46 and 36 ohm/um). A net that crosses between two lanes runs about 243 um with no place for a repeater, so its driver in the strip must be sized for the whole wire, and such crossings are kept to the end strips or M7.

Run TR2b, routed before M7 was opened, has 292 wires through the lane row: 106 in the west strip, 175 in the east strip and 11 between lanes, listed below from the list that ``scripts/crossing_nets.py`` writes.

==================================  =====  ===========  =========================================
Signal                              Layer  x (um)       Source
==================================  =====  ===========  =========================================
``clk`` feed of the north strip     M5     327.7        trunk delay line, ``clkfeed_clkroot_north``
``scan_en``                         M3     325.5        port, through five repeaters
``scan_in[34]``                     M3     483.4        port, through four repeaters
``scan_in[35]``                     M3     326.6        port, through four repeaters
``scan_in[36]``                     M3     325.9        port, through three repeaters
``core_reset_n``                    M3     481.4        reset tree synchronizer
``probe_stall``                     M3     246.5        probe broadcast
AXI write data bit 29, scan path    M3     326.7        ``u_axi_slave`` register
Port 0 queue entry bit, scan path   M3     483.4        ``g_port[0].u_result_queue`` register
Counter 7 bit 8, scan path          M5     326.5        ``u_counters`` register
``lane_balance[33]``                M3     14.3         credit manager
==================================  =====  ===========  =========================================

Run TR6, routed with M7 open over the lanes and resistance-aware layer assignment, has 276 wires
through the lane row: 91 in the west strip, 173 in the east strip, 8 over a lane on M7 and 4 between
lanes on M3, each driven by a repeater (``BUFx6f`` to ``BUFx16f``) in a strip. Its full list is
runs/crossing_nets_tr6.txt, generated by ``scripts/crossing_nets.py``.

Run TR8, routed with the channels obstructed on M2 to M6, has 296 wires through the lane row: 90 in
the west strip, 194 in the east strip, 9 over a lane on M7, two on M7 above a channel, and one on M5
in the 1.08 um between the west strip and ``u_lane_0``'s obstruction, which the obstructions leave
open. No net runs below M7 in a channel. Its full list is runs/crossing_nets_tr8.txt, generated by
``scripts/crossing_nets.py``.

The two with the slowest edges, ``scan_in[35]`` and ``scan_in[34]`` (697 and 636 ps at TT), feed chains that the location stitching starts in the north strip from ports on the south edge.

==========================
13. Power grid and IR drop
==========================

13.1 Shares and load
--------------------

The static IR drop limit of 3% of the supply on each rail is shared between the levels, because their drops add. The split and its value at the SS supply of 0.63 V are given below.

=====  =====  ==============
Level  Share  Drop at 0.63 V
=====  =====  ==============
Lane   0.75%  4.7 mV
Top    2.25%  14.2 mV
Total  3%     18.9 mV
=====  =====  ==============

The mesh is sized from the SRAM band, the densest power in the block. Every SRAM is taken at 5 mW, so a lane's four draw 20 mW and the block's 32 draw 160 mW (254 mA at 0.63 V). The banks of the lane row stand from y 109.02 to 278.1, so over the row's 623.8 um this is 1.52 W/mm² before any logic.

13.2 Grids
----------

The straps of both levels are listed below. From M5 up each layer carries a VSS and a VDD strap side by side, and the pitch is that of the pairs.

=======  ================================================  ================================================================
Layer    Lane                                              Top
=======  ================================================  ================================================================
M1, M2   rails 0.018 um wide along the rows                the same, in the strips
M5       0.12 um every 5.4 um, and over each bank every    0.12 um every 5.4 um, in the strips
         2.7 um onto the bank's M4 supply stripes
M6       0.288 um every 5.4 um, the lane's supply pins     0.288 um every 5.4 um, in the strips
M7                                                         0.544 um every 9.774 um (an eighth of the lane pitch), with a
                                                           pair on each lane's centre line, VSS west and VDD east
M8                                                         1.6 um every 12.5 um, on the bump rows
M9                                                         1.6 um every 12.5 um, on the bump columns
=======  ================================================  ================================================================

M8 and M9 carry no signals, so their pairs stand every 12.5 um. A pair runs along every row (M8) and column (M9) of bumps, VSS just below or west of the bump's centre and VDD just above or east of it, so each pad lies over the crossing of its own net's M8 and M9 straps. The analysis takes a lane's current at the middle of each of its M6 supply pins, so an M7 pair runs along each lane's centre line, and the M7 pitch divides the lane pitch so that every lane sees the same straps. The top's M7 straps cross the lanes' M6 pins and connect to them through V6 arrays. The V6 and V8 arrays use cut pitches of 0.078 and 0.114 um, because the default pitch breaks the DRC deck's cut spacing.

13.3 Bump model
---------------

IR analysis feeds the top at the chip's bumps, one for each rail every 50 um in x and y. The VSS lattice is offset from the VDD lattice by 25 um in both directions, and the whole is centred on the die, which gives 91 VDD and 78 VSS bumps over the outline. Each bump has a 16 um pad, and the analysis holds the strap of the pad's own net at the supply over the full 16 um, through one source point every strap width (1,690 points in all). A single point at the bump centre would crowd the current into one node and overstate the drop. The lattice's place on the die is an assumption that chip integration must confirm. The lane is fed over its M6 supply pins.

13.4 First figures
------------------

The first IR analysis was run on the placed databases of both levels, before the clock tree and routing, with the activity of the workload run at 937 ps. Each SRAM drew its Liberty power (3.0 mW) plus the specification's 5 mW, so a lane drew 35.0 mW, of which 3.0 mW was its cells, and the block 284.8 mW, of which 4.8 mW was the top's own cells. Parasitics were estimated and the SRAM's power comes from its typical-only view, so every figure below is an estimate. The worst drop on each rail is given below.

=====  ===============  ===============  ================================================================
Level  VDD              VSS              Worst place
=====  ===============  ===============  ================================================================
Lane   1.60 mV (0.25%)  1.99 mV (0.32%)  probe and fill input buffers in the lowest rows
Top    8.89 mV (1.41%)  8.62 mV (1.37%)  ``u_lane_5`` (VDD) and ``u_lane_4`` (VSS), which have no bump
                                         column of their net near their centre line
=====  ===============  ===============  ================================================================

Both levels are within their shares. The routed lane, at 36.5 mW, drops 2.7 mV (0.43%) in the sign-off analysis (Yarrow-SFB Lane Route, section 2), an estimate for the same reason, and with the top's 1.41% the two levels add to 1.84%. The lane meets its share because its registers are gated. With every register clocked in every cycle it would draw 56.2 mW and drop 0.79%. M5 straps every 2.7 um are the first remedy if a lane comes near its share. The top's share leaves room for lanes of up to about 55 mW.

=======================
14. Clock tree and scan
=======================

14.1 Clock tree
---------------

The top's core tree runs from ``clk`` on the south edge to the clock pins of the lanes and to the strips' registers. Each lane's clock pin is delivered so that the lane's registers, at the pin's arrival plus their mean insertion, arrive with the top's registers at SS. The mean insertion is taken from the routed lane at nominal delay and is carried by the lane's timing view as the clock tree path of its ``clk`` pin, 266.1 ps at SS, 205.3 ps at TT and 171.1 ps at FF (run R4). The SRAM clock pins are on the register tree of the lane, not on a separate macro tree, and are clocked ahead of the registers that drive them. ``axi_clk`` enters on the north edge beside the AXI slave and has a small tree of its own, balanced to the core tree at the crossing registers (section 11.5).

Once routed, the top's branches are balanced again by threshold swaps on the tree's own buffers: the trunk's feeds, each strip's root and levels, and each clock gate with the tree below it. A swap keeps the cell's footprint and pins, so no wire changes. Flat timing, in which the lanes are read from their netlists and parasitics, is the measure of the alignment, and it reports the mean and spread of each lane's registers and of the top's groups at SS and FF.

The routed lane's tree reaches its registers with a spread of 84.7 ps inside the lane, and the tree builder clocks each bank 54 to 64 ps ahead of the registers that drive it. The worst hold path of the routed lane, a bank's write data at FF, has 9.5 ps of margin (run R4).

14.2 Scan
---------

Every flop except the reset synchronizers is a scan flop, and no chain ends on a synchronizer. The chains are listed below, in the order of their bits in ``scan_in`` and ``scan_out``.

========================  =====================  ===========  =============================================  =======
Chains                    Bits                   Clock        Length                                         Inverts
========================  =====================  ===========  =============================================  =======
4 in each lane *i*        [4\ *i* + 3 : 4\ *i*]  ``clk``      1,101 flops each, as stitched in the routed    yes
                                                              lane
4 top core-domain chains  [4N + 3 : 4N]          ``clk``      994 flops each, counted from the top's         no
                                                              netlist
1 AXI chain               [4N + 4]               ``axi_clk``  106 flops, counted from the top's netlist      no
========================  =====================  ===========  =============================================  =======

The scan ports stand in the RTL, tied to 0, and the chains are stitched by location after placement. Each scan flop is assigned to the domain of the clock port that its clock pin reaches through clock gates and buffers. The reset synchronizers' flops stay off the chains, and so does the first stage of the two-flop synchronizer, whose scan input is tied to its own data input so that the crossing behaves in shift mode as in functional mode. Within a domain, the flops of each clock gate's branch are taken together, branch after branch from south to north by the branch's centre, and each branch is walked in rows of alternate direction, with a row height of sqrt(2\ *A*/*n*) for *n* flops over an area *A* (at least 1.08 um). The domain's sequence is then cut into its chains in equal parts, which differ by at most one flop. A shift path therefore crosses between gated branches of the tree only where a chain moves on to the next gate. Every scan port gets a ``BUFx2`` at its pin.

The top's counts follow from its synthesized netlist, which holds 3,976 core-domain scan flops and 106 on ``axi_clk`` (the AXI slave's 105 and the second stage of the synchronizer of the core reset). The top has not been stitched yet. The ASAP7 scan flop has only an inverted output, so a chain of odd length returns its ``scan_in`` data inverted at ``scan_out``.

Clock gates are ``ICGx*`` cells behind ``sfb_clock_gate`` with SE on ``scan_en``, so every gated flop shifts in ``shift`` mode. At most 32% of the cells of each level may be SLVT. The base revision is closed with about 20% SLVT cells, to leave room for the ECO revision.

================
15. ECO revision
================

The ECO revision has the same function as the base revision and runs at 1,100 MHz (909 ps). Every budget keeps its share of the period, so the figures at 909 ps in section 11 apply. The revision is reached by timing ECO rounds on the routed databases of the base revision, within the limits below.

=================  ================================================================
Item               Rule
=================  ================================================================
Frozen             function, floorplan, pins, macro placement and clock tree
Allowed            sizing, Vt swaps, buffering and cell moves
Where              the lane master only, so all lane instances stay identical, and
                   the top
Instances changed  at most 4% of each level's instances over all rounds, set from
                   the first synthesis (section 2), about 920 in the lane and 640
                   in the top at the estimated sizes
SLVT               at most 32% of cells, as in the base revision
Proof              equivalence with the frozen netlist, and changed instances
                   recorded for each round
=================  ================================================================

Both revisions are delivered, because parts at 8,533 MT/s ship the base revision. Their function is the same, so both read the same ID register.

==============
16. RTL freeze
==============

The RTL of both levels was frozen at the content of commit e9f85f8, with coverage at 100% of
lines and branches of the top's bench and the lane's sign-off run passing on it. Its only changes
since are the four port-level mends of commit 1615598, each made for a directed test that fails
on the frozen RTL, and commit 438f24e, which starts the probe stall count from the probe
broadcast's ready register with the same counts at the ports.
After the freeze an RTL change needs a reason from a report, a review finding or a failing test,
and the commit that makes it names that reason. Changes to the testbench, the constraints and the
flow are not covered by the freeze.
