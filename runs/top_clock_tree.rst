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

2. Global route does not converge
=================================

The route stage's global route on the C10 database ran 37 of its 50 extra overflow iterations in
about an hour, on a machine shared with two other routes, and was stopped as not converging. An
earlier trial on the T7 placement, in a separate work area and not kept as a run, had needed 17.
A diagnostic global route with congestion allowed and five extra iterations then gave the
overflow that remains (six and a half minutes on 8 threads):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1911946        522212           27.31%             1 /  0 / 885
   M3             2368765        357553           15.09%             0 /  3 / 756
   M4             1816132        383340           21.11%             3 /  0 / 162
   M5             1740766        144835            8.32%             0 /  3 / 404
   M6             1133667        160425           14.15%             1 /  0 / 139
   M7             1085518         37915            3.49%             0 /  1 / 93
   Total         10056794       1606280           15.97%             5 /  7 / 2439

The overflow is local. Of its 2,226 markers, 2,225 lie between x 550 and 654 um and y 120 and
280 um, that is over ``u_lane_7`` and in the east strip beside it, and 1,030 of them in the 50 x 40
um box at x 600, y 240. Of all markers, 1,595 read capacity 0: nets that cross the edge of the lane,
where the lane blocks M1 to M6, and the 16 um east strip, which holds the eight result queues,
their 744 port pins and the clock gates held at those pins. The floorplan specification already
estimated the east strip's bus at about 600 signals against 582 tracks of M5 and M7. A trial in a separate work area, not landed, doubled the east strip to 31.968 um and raised the
north strip to 56.16 um to keep the outline at 2:1 (670.0 x 335.3 um), then placed the top, built
its tree and ran the same diagnostic global route:

.. code-block:: text

   worst slack max -62.9                              (placement)
   repaired   slow  setup WNS   -58.2   hold WNS  13.3 (ps)
   repaired   fast  setup WNS   200.1   hold WNS   9.8 (ps)
   M3             2748297        349058           12.70%             0 /  1 / 426
   M4             2109064        362023           17.17%             1 /  0 / 2
   Total         11667630       1550961           13.29%             1 /  1 / 428
   [INFO GRT-0303] Global routing runtime = 00:00:24

The overflow fell from 2,439 to 428 and the global route took 24 s in place of six and a half
minutes. All 426 M3 markers are vertical, with capacity 0, on one line at x 272.2 um over
``u_lane_3``, which points at a single blocked column in the lane's abstract or the grid rather
than at the strips. Setup at placement was 63 ps short in that trial, so the wider strip must be
judged again at placement. The next step is the wider east strip, the M3 column read in the lane's
LEF and the top's grid, and the top read again at global route before detailed routing.

3. Not done
===========

No routed top, GDS, extraction or top-level ``signoff run`` exists from the checkout. Flat timing,
the top's scan shift simulation and its target checks need the routed top and were not run.
