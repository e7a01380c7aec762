==========================
Yarrow-SFB Top Placement
==========================

1. Result queues away from their pins (T1)
==========================================

The first top placement (eight placed-lane abstracts, 18,526 synthesized cells of its own) missed
937 ps by 530 ps. Every worst path ran from a result queue's head register to its ``res_data``
port:

.. code-block:: text

   g_port[1].u_result_queue/res_data[1]  ->  res_data[92]   arrival 1111.2   required 580.9   slack -530.3
   wire18539/Y (BUFx16f_ASAP7_75t_R)      359.4 ps on one segment

Timing-driven placement had pulled each queue about halfway toward the lane that feeds it, so the
port register was several hundred micrometres from its pin, against the plan's 30 um. Repair then
inserted 7,565 buffers.

2. Port registers held at their pins (T2)
=========================================

Every register that a port reaches through buffers alone was held 3 um inside its pin (1,225
registers) during global placement, then released for legalization, followed by the setup repair
of the placement stage. The result
ports then met their budget, and the worst paths moved to the reset synchronizer's output, which is
ANDed into every ready and valid port on all three edges:

.. code-block:: text

   u_reset_tree/u_reset_sync/rst_n_out  ->  res_valid[4]   slack -249.1

========  ========  ==============================================
Run       WNS (ps)  Worst path
========  ========  ==============================================
T1        -530.3    result queue head register to res_data
T2        -249.1    core reset synchronizer to res_valid
========  ========  ==============================================

One synchronizer in the south strip cannot reach ports on the east, west and north edges in one
cycle.

3. Edge synchronizers (T3)
==========================

The west ports then took a synchronizer copy of their own and the east ports another, the result
queue popped on its head's valid without the reset gate, and the credit manager registered only
the word count of each lane's credit (commit 96ab0eb). The lane was placed again with the stacked
banks 1.08 um apart and its ``res_credit`` budget moved from 52% to 62% of the period. The reset
paths were gone, and the worst paths moved into the result queues:

.. code-block:: text

   u_reset_tree/result_reset_n   -> g_port[2].u_result_queue/lane_res_credit   slack -138.3
   res_ready[1]                  -> g_port[1].u_result_queue/res_data[7]       slack  -77.0
   u_east_reset_sync/rst_n_out   -> res_valid[6]                               slack  -62.9
   u_fill_demux/lane_fill_data   -> u_lane_7/fill_data[225]                    slack  -40.9

Of the 259 failing endpoints, 235 were result queue entries, fed by ``res_ready`` through the
shift select of 91 data multiplexers per entry. One reset leaf served all eight queues along the
east edge, and one synchronizer copy all eight ``res_valid`` ports.

The path into ``u_credit_manager/port_valid[7]`` showed a fault of the placed lane model: the lane's
``credit_valid`` arrived at -636 ps. The model carried a clock tree path of 800 ps, read through
the lane's unbuffered gated clock nets, and with ideal clocks the top subtracted it from every
output arc of the lane. Every lane output therefore looked 640 ps early in runs T1 to T3, and
repair left chains of ``BUFx2`` on those routes (one wire of 516 ps). The figures of those runs
are optimistic on every path that starts in a lane.

The fixes, in commit e9f85f8: each result queue has its own reset leaf and its own synchronizer
copy beside its port; an entry selects shifted data from the occupancy registers, which is exact
because an entry with a filled entry above it loads only on a pop, so ``res_ready`` reaches only
the three clock gate enables; and the placed lane model has its clock tree paths set to 0, which
matches its arcs, since they are the lane's own ideal-clock timing.

4. Honest lane model (T4)
=========================

With the corrected lane model every lane output reached the top at its real time, and the worst
paths became the one-cycle routes from the lanes to the strips (commit e9f85f8):

.. code-block:: text

   u_lane_0/res_valid        -> g_port[0].u_result_queue/g_entry[1].u_gate/u_icg/ENA   slack -187.5
   u_lane_6/credit_count[5]  -> u_credit_manager/credit_count[83]                      slack -134.1
   rst_n                     -> u_reset_tree/u_reset_sync/stage (RESETN)               slack -101.4

The route from ``u_lane_0`` to its queue had segments of 360 um between repeaters (one stage of
312 ps), and the reset wire to the synchronizer copies on the east edge exceeded its 40% bound.
Placement repair was then told to repeat the top's nets every 110 um, and the core reset bound
was raised to 75% of the period, still below one period (commit c3db637).

5. Repeaters over the lanes (T5)
================================

The worst slack did not move (-188.3 ps, 301 endpoints), although the reset paths improved to
-60 ps. Repair inserted 2,085 repeaters, then removed 604 of them in setup repair, and the worst
route kept a 46 fF segment of 209 ps. Two trials on the T5 database, not kept as runs, showed the
cause: a shorter repeat length (80 um) left the worst path at -204 ps, and parasitics from a
global route (no overflow) read -401 ps before repair. The long segments are the ones that cross
the lane row, where no repeater can stand: the lanes cover the core from y 36 to 279 um.

The pin order forced those crossings. Results leave each lane at its north edge, but port 0 was at
the south end of the east edge, so lane 0's results ran 560 um east through the north strip and
then 240 um down the east strip, and the credit pins sat up to 316 um north on the west edge,
although credits leave the lanes at their south edges. Commit b8f886a moves the result ports into
the north part of the east edge with lane 0 at its north end, and the credit pins just north of
the fill and probe pins.

6. Pins beside their strips (T6)
================================

With the result and credit pins moved, the top met 937 ps at placement with no violating endpoint
(commit b8f886a):

.. code-block:: text

   clk      WNS      0.0 ps   TNS        0.0 ps        0 violating endpoints
   axi_clk  WNS      0.0 ps   TNS        0.0 ps        0 violating endpoints
   worst slack max 0.3
   worst slack min 12.3
   Design area 152590 um^2 72% utilization.

=====  ==========================================  =========  ==========  =========
Run    Change                                      WNS (ps)   TNS (ps)    Endpoints
=====  ==========================================  =========  ==========  =========
T2     port registers held at their pins           -249.1     -40,518     760
T3     edge synchronizers, new lane placement      -138.3     -6,595      259
T4     lane model without its clock tree path      -187.5     -22,184     314
T5     repeats every 110 um, reset bound 75%       -188.3     -17,953     301
T6     result and credit pins beside their strips  +0.3       0           0
=====  ==========================================  =========  ==========  =========

T4 is worse than T3 only because its lane model is honest. The figures rest on the placed lane's
model with ideal clocks and estimated parasitics, and on the SRAM's typical-only view, so they are
estimates. Hold with a built tree, the shift mode and the fast corner were not read at placement.

7. Mesh on the bump lines (T7)
==============================

The top's power mesh was then laid on the bump lines, with M8 and M9 pairs every 12.5 um and an M7
pair on each lane's centre line (Yarrow-SFB First IR Analysis). Placed again on that grid (commit
5987234), the top read -1.5 ps at one endpoint, within the -47 ps target:

.. code-block:: text

   clk      WNS     -1.5 ps   TNS       -1.5 ps        1 violating endpoints
   axi_clk  WNS      0.0 ps   TNS        0.0 ps        0 violating endpoints
   worst slack min 12.3
   Design area 152583 um^2 72% utilization.

8. Result queues toward the east edge (T8)
==========================================

A first clock tree on the T7 placement, built in a separate work area and not kept as a run,
showed setup misses of up to 175 ps from ``res_ready`` into the result queues' clock gate enables:

.. code-block:: text

   res_ready[2] -> g_port[2].u_result_queue/g_entry[0].u_gate/u_icg (ENA)   slack -174.7
   g_port[2].u_result_queue/place18807/Y   262.0 ps on one wire

Placement had pulled each queue's entries and clock gates toward the lane that feeds it, up to
430 um west of the port, while the head registers stood at the pins. A clock gate's clock arrives
ahead of its registers', so its enable has less time than a register's input. The floorplan now
defines a region over the east strip and the east end of the north strip for the queue cells.
Kept through legalization, the region made it fail (DPL-0036), because buffers that repair put
inside it were not members and could not be moved out far enough; it now guides global placement
only (commits 27692da and 5ae4193). The clock gates then stand within 20 um of the east edge for
most ports, and the top met 937 ps at placement again:

.. code-block:: text

   clk      WNS      0.0 ps   TNS        0.0 ps        0 violating endpoints
   worst slack max 0.9
   worst slack min 12.3
   Design area 152606 um^2 72% utilization.

Global placement did not hold every entry inside the region: some entries of ports 2 to 4 stand
up to 300 um west of the east edge. Their clock gates are at the edge, so the ``res_ready`` paths
are short; the entries' own paths are from registers.

9. The region pushes port buffers away (T9)
===========================================

On T8, the top's clock tree and setup repair (in the back-end stages, estimated parasitics) left
-98 ps on paths from ``scan_in`` to chain heads and from chain tails to ``scan_out``: the top's
chains start and end around the ring of strips, up to 600 um from the scan ports. In functional
mode ``scan_en`` is 0 by case analysis, so no flop selects its SI input and nothing on the chip
reads ``scan_out``; commit d3fcd4d cuts the setup of those paths in functional mode only, with its
reason, and keeps their hold checks. Shift mode times them at 10 ns.

Placed again with that change (T9), the top missed by 652 ps at 688 endpoints:

.. code-block:: text

   g_port[5].u_result_queue/res_data[72] -> res_data[527]   slack -652.3
   output1123 (output buffer of res_data[527]) placed at x 10.3 um, its pin at x 654 um

Global placement had moved output buffers of the east ports out of the queue region, whose cells
it kept inside, and one as far as the west edge. The same region had given T8 its result only by
chance. The region was removed (commit a75d249). Placement now holds every clock gate that an
input port enables through a few gates 6 um inside that port's pin, as it holds the port
registers: the 24 clock gates of the result queues, which ``res_ready`` enables, and the fill and
probe port gates.

10. Port-enabled clock gates held (T10)
=======================================

With the region gone and the 26 port-enabled clock gates held beside their pins (commit a75d249),
the top met 937 ps at placement:

.. code-block:: text

   [INFO FLW-0042] 26 clock gates held beside the input ports that enable them
   [INFO FLW-0040] 1227 port registers and clock gates held at their pins
   clk      WNS      0.0 ps   TNS        0.0 ps        0 violating endpoints
   worst slack max 1.7
   worst slack min 12.6
   Design area 152542 um^2 72% utilization.
