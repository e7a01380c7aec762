=========================
Yarrow-SFB Top Clock Tree
=========================

1. Strip trees and trunk (C10)
==============================

The stock tree builder, run on an early placement of the top, rooted ``clk`` in the north strip,
ran it back to the south strip and spread the top's registers over 500 ps, because they stand on
a ring of strips around the lane row. The top's tree stage (commit 770333e) builds a tree in each
strip, delays its branches to one arrival, and feeds the strips and the eight lane clock pins from
a trunk that starts at the ``clk`` pin. Each lane pin is tapped from the trunk at the stage that
makes the lane's registers arrive with the top's, using the clock tree path in the lane's timing
views. On the T10 placement the stage reported:

.. code-block:: text

   [INFO FLW-0081] lane clock latency from its views: 307.8 ps at SS, 195.2 ps at FF
   [INFO FLW-0084] clkroot_east/A fed from line stage 2 by 10 buffers, registers at 577.7 ps
   [INFO FLW-0084] clkroot_north/A fed from line stage 0 by 5 buffers, registers at 585.5 ps
   [INFO FLW-0084] clkroot_south/A fed from line stage 10 by 3 buffers, registers at 582.9 ps
   [INFO FLW-0084] clkroot_west/A fed from line stage 4 by 10 buffers, registers at 591.2 ps
   [INFO FLW-0084] u_lane_0/clk fed from line stage 2 by 8 buffers, registers at 592.5 ps
   [INFO FLW-0084] u_lane_1/clk fed from line stage 4 by 6 buffers, registers at 576.6 ps

So the strips' registers and the lanes' registers arrive between 577 and 593 ps at SS. After setup
and hold repair at both corners, with estimated parasitics:

.. code-block:: text

   repaired   slow  setup WNS   -21.0 TNS      -75.7   hold WNS     6.5 TNS      0.0 (ps)
   repaired   fast  setup WNS   192.7 TNS        0.0   hold WNS    10.2 TNS      0.0 (ps)

The worst setup paths run from ``u_lane_2`` and ``u_lane_3`` to their result queues' clock gate
enables (-21.0 and -10.2 ps) and from the credit manager's balances to the counters' read data
(-14.0 ps). The AXI clock's registers arrive at 519 to 616 ps.

2. Routing not finished
=======================

Global routing of the C10 database needed more than 17 extra iterations to remove its overflow,
against 17 for an earlier trial on the T7 placement in a separate work area, and the stage was
stopped with the session before detailed routing, together with a second route that had been
started on the superseded T9 database in the same build folder. No routed top, GDS, extraction or
top-level `signoff run` exists from the checkout. The congestion has not been located; the held
clock gates beside the east ports and the result bus down the east strip are the first places to
read.
