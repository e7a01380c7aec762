=====================
Yarrow-SFB Top Route
=====================

1. Wider east strip (C11)
=========================

The first global route of the top (run C10) left 2,439 overflows, nearly all in the 16 um east
strip and at the edge of ``u_lane_7`` (Yarrow-SFB Top Clock Tree, section 2). Reading the global
router's grid on the next database showed why the strip could not spill over the lane. Over every
lane each gcell's M7 capacity is taken in full (9 of 9 tracks), although the lane's abstract
obstructs only M1 to M6, and no route guide crosses a lane. Every net between the strips therefore
runs through the strips or the 3.9 um between two lanes' obstructions, and the east strip must carry
the result buses alone.

The east strip was doubled to 31.968 um and the north strip raised to 56.16 um to keep the outline
at 2:1 (670.032 x 335.34 um, commit 20654cb). Placement and the clock tree were run on it with the
flow of commit 3bcd9e2:

.. code-block:: text

   worst slack max -62.9                                            (placement)
   repaired   slow  setup WNS   -58.2 TNS     -327.8   hold WNS    13.3 TNS      0.0 (ps)
   repaired   fast  setup WNS   200.1 TNS        0.0   hold WNS     9.8 TNS      0.0 (ps)

The worst path runs from ``u_fill_demux/lane_fill_data[120]`` to ``u_lane_7``. Global placement
left five of the fill demux's 548 registers in the north-west corner (y 255 to 331 um), so their
fill bits run down the west strip and along the whole south strip. At T10 every one of them lay
below y 100 um. This is a placement fault; section 4 gives the fix.

2. Global and detailed route (TR1)
==================================

The route stage ran on the C11 database. The global route converged after eight of its extra
iterations with no overflow, in place of the 2,439 of C10:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2214823        535468           24.18%             0 /  0 /  0
   M3             2748297        345943           12.59%             0 /  0 /  0
   M4             2109064        363246           17.22%             0 /  0 /  0
   M5             2021326        121106            5.99%             0 /  0 /  0
   M6             1313133        159892           12.18%             0 /  0 /  0
   M7             1260987         18531            1.47%             0 /  0 /  0
   Total         11667630       1544186           13.23%             0 /  0 /  0

Timing at global route was much worse than after the tree, because the routes go round the lanes
where the placement's estimate had crossed them. Repair at global route then left 11 endpoints:

.. code-block:: text

   global     slow  setup WNS  -228.6 TNS   -82615.6   hold WNS    16.6 TNS      0.0 (ps)
   global     fast  setup WNS    99.2 TNS        0.0   hold WNS   -46.0 TNS  -4331.4 (ps)
   repaired   slow  setup WNS   -78.5 TNS    -1437.1   hold WNS    21.2 TNS      0.0 (ps)
   repaired   fast  setup WNS   167.3 TNS        0.0   hold WNS    11.0 TNS      0.0 (ps)

Detailed routing took 61 minutes on 8 threads and ended with no violation. The antenna check found
nothing, which is expected because the technology LEF states no antenna rule. The design area is
153,244 um² (69% of the core), and the wire length 879,492 um, of which M7 carries 10,875 um.

3. Route ECO and GDS
====================

The scripted route ECO extracts the routed top and swaps thresholds on the worst setup paths at SS
and the worst hold paths at FF. It swapped 785 cells. The figures are the flow's own, from its
extraction with both corners in one session:

.. code-block:: text

   routed     slow  setup WNS   -98.4 TNS    -4991.0   hold WNS   -27.3 TNS      -69.5 (ps)
   routed     fast  setup WNS   183.1 TNS        0.0   hold WNS   -15.3 TNS      -33.0 (ps)
   swapped    slow  setup WNS   -47.8 TNS     -173.4   hold WNS   -16.9 TNS      -32.1 (ps)
   swapped    fast  setup WNS   183.1 TNS        0.0   hold WNS   -11.8 TNS      -24.6 (ps)

The worst setup paths end at ``u_lane_7``'s fill inputs (-47.8 ps from ``lane_fill_data[120]``,
-35.2 ps from ``lane_fill_drop``, the registers of section 1) and at a result queue's clock gate
enable from ``u_lane_4`` (-32.8 ps). The worst hold paths at FF run from ``scan_in[32]`` and
``scan_en`` to the reset tree's lane reset registers (-11.8 and -5.4 ps) and from the credit
manager to a fill data register (-5.9 ps). Threshold swaps cannot mend these, and the ECO left 198
endpoints within 10 ps of hold at FF. The finish stage wrote the top's GDS with the lanes' GDS
merged, its netlist, DEF and SPEF.

4. Placement on the routed lane's views (TR2)
=============================================

Three changes went into the next pass of the top (commits a11c9c7 to 8f203ee):

* the floorplan and placement read the routed lane's LEF and Liberty views, which the later stages
  and sign-off read, instead of the placed lane's abstract, whose LEF lacks the routed lane's SLVT
  implant obstructions (sign-off's macros check on TR1);
* after global placement, each fill demux or probe broadcast cell above the west pins' band
  (89.8 um) is moved to the mean place of the pins it connects, in the south strip, and the cells
  that it alone drives go with it; nets of more than 16 pins are left out of the mean;
* the route ECO rebalances the top's clock tree once routed (section 5).

The first two placements with these changes were stopped after the clock tree, each on a fault of
the move itself, read from the worst path. In the first, a fill register moved east left its
inverter to the lanes in the west strip, a 420 um round trip (setup -129.6 ps). In the second, the
register's mean place counted the 4,000 pins of ``scan_en`` and landed in the middle of the die
(-94.2 ps). The third moved ten cells and two that they alone drive:

.. code-block:: text

   clk      WNS      0.0 ps   TNS        0.0 ps        0 violating endpoints     (placement)
   worst slack max 14.5
   worst slack min 12.3
   repaired   slow  setup WNS   -17.3 TNS      -24.5   hold WNS    13.8 TNS      0.0 (ps)
   repaired   fast  setup WNS   225.6 TNS        0.0   hold WNS    12.0 TNS      0.0 (ps)

After the tree, setup is 41 ps better than C11's -58.2 ps. The worst path runs from the credit
manager's lane balance to the counters' read data in the north strip (-17.3 ps); no fill path is
among the five worst.

5. Clock balance once routed
============================

Read with run TR1's extraction, the mean register arrival of each of the top's clock branches at
SS ran from 533 ps (north strip) to 635 ps (south strip), where the tree stage had estimated every
strip within 7 ps (575.6 to 582.3 ps). The long, thin south strip's tree came out slower than its
estimate and the north strip's faster. Sign-off's clocks check on TR1 found four port registers
47.5 ps from the mean (limit 46.85 ps).

``flow/sfb/clock_balance.tcl``, sourced by the route ECO at the top, swaps the threshold flavor of
the buffers on the tree's own delay chains: the chains in front of each branch, and the feed from
the trunk to each strip root or lane clock pin, which for a strip goes on through the root buffer
and each level of the tree below it. The first stages of a late chain take SL, those of an early
chain R. A swap keeps the footprint and the pins, so the routes and the SPEF stay as they are. The
target is the core registers' mean before balancing. Tried on TR1's routed database (its route
ECO's output) with the rest of the route ECO after it:

.. code-block:: text

   before balancing: core register mean 569.2 ps at SS, chain means 532.9 to 634.8 ps
   balance pass 3: core register mean 570.2 ps at SS, chain means 551.0 to 591.9 ps
   balanced   slow  setup WNS   -33.4 TNS     -104.1   hold WNS     7.8 TNS      0.0 (ps)
   balanced   fast  setup WNS   190.0 TNS        0.0   hold WNS    -5.0 TNS     -5.0 (ps)

215 buffers changed flavor. Hold at SS went from -16.9 to +7.8 ps and at FF from -11.8 to -5.0 ps;
setup went from -47.8 to -33.4 ps. The south strip stays about 20 ps late, because its feed, root and
tree were all swapped to SL. A version that chased the moving mean reached setup -22.1 ps but let
the whole tree drift 25 ps later, and was not kept.

At global route, a hold margin of 40 ps, chosen from TR1's shift between the estimate and
extraction, found 6,189 endpoints to repair and was still laying buffers (1,549) when the stage
was stopped. With the clock balance taking back most of that shift, the top's margin is 20 ps.

6. Route and route ECO (TR2)
============================

The route stage ran on the third placement of section 4 with the flow of commit 8f203ee. The
global route converged with no overflow after two extra iterations (920,928 um). Repair at global
route laid 39 buffers for slew and capacitance, 251 for setup and 3,851 for hold with the 20 ps
margin:

.. code-block:: text

   global     slow  setup WNS  -233.8 TNS   -89150.4   hold WNS     8.5 TNS      0.0 (ps)
   global     fast  setup WNS   104.0 TNS        0.0   hold WNS   -15.5 TNS   -410.9 (ps)
   repaired   slow  setup WNS   -95.0 TNS    -1965.0   hold WNS    23.5 TNS      0.0 (ps)
   repaired   fast  setup WNS   180.8 TNS        0.0   hold WNS     5.5 TNS      0.0 (ps)

Detailed routing took 51 minutes on 8 threads and ended with no violation and no antenna
violation; 862,227 um of wire (M7 9,397 um) and 356,487 vias. The design area is 153,492 um²
(69%). The route ECO then balanced the clock and swapped thresholds:

.. code-block:: text

   routed     slow  setup WNS  -102.7 TNS    -4561.0   hold WNS   -11.4 TNS    -11.4 (ps)
   routed     fast  setup WNS   189.6 TNS        0.0   hold WNS    -9.4 TNS    -61.0 (ps)
   before balancing: core register mean 565.0 ps at SS, chain means 503.6 to 648.4 ps
   balance pass 3: core register mean 568.9 ps at SS, chain means 543.8 to 610.5 ps
   balanced   slow  setup WNS   -70.2 TNS    -1509.9   hold WNS    15.2 TNS      0.0 (ps)
   balanced   fast  setup WNS   199.4 TNS        0.0   hold WNS    -6.8 TNS    -18.4 (ps)
   swapped    slow  setup WNS   -40.6 TNS      -82.6   hold WNS    25.3 TNS      0.0 (ps)
   swapped    fast  setup WNS   206.8 TNS        0.0   hold WNS    -0.2 TNS     -0.2 (ps)

The clock balance swapped 315 chain buffers and the ECO 277 more cells. Against TR1 (-47.8 ps
setup at SS, -11.8 ps hold at FF) the flow's extraction reads -40.6 ps and -0.2 ps, with 23
endpoints under 10 ps of hold at FF. The worst setup path runs from ``u_lane_4``'s result valid
to a result queue entry's clock gate enable (-40.6 ps, as in TR1's -32.8 ps); then fill registers
to ``u_lane_7`` (-14.3 and -13.5 ps) and ``u_lane_3`` to its queue's gate (-14.0 ps). The worst
hold path is a fill demux register's own data (-0.2 ps at FF).

The finish stage wrote the GDS with the lanes merged, the netlist, DEF and SPEF (its own
extraction reads the same setup -40.6 ps at SS and hold -0.2 ps at FF). The routed top of TR2:

.. image:: sfb_routed.png
