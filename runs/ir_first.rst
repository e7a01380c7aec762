==============================
Yarrow-SFB First IR Analysis
==============================

1. Model
========

The first static IR analysis was run on the placed databases of both levels, before scan
stitching, clock tree and routing, with the sign-off check's model so that its figures predict the
``ir`` check. The supply is the SS corner's 0.63 V, which is the nominal voltage of the Liberty
files of the ``power`` corner in the locked limits, so the specification's shares are 4.7 mV in the
lane and 14.2 mV in the top. Layer and cut resistances are the kit's as the check takes them
(0.401 ohm a square on M7 to M9, 8.2 ohm a V6 or V7 cut, 6.3 ohm a V8 cut), and each instance is
given its power directly. The solver was run in a session of its own: where ``set_layer_rc`` had
been called, it took those values instead and read twice the lane's drop.

Power is that of the bench's workload run at 937 ps. On the lane, the activity is the one that the
sign-off power check annotates on the placed netlist (its simulation of the workload runs before
the check stops at extraction). On the top, the RTL run's toggles were mapped onto the top's
registers, clock gates, ports and the lanes' output pins, with tie cells constant. Each SRAM counts
with its Liberty power (3.0 mW) and the 5 mW of the limits, and each lane at the top with the
lane's 35.0 mW. Parasitics are estimated and no clock tree is built, so every figure here is an
estimate.

The feed points follow the check's rules. The lane is fed over its M6 supply pins. The top is fed
at the chip's bumps, one for each rail every 50 um with VSS offset by 25 um in x and y, centred on
the die (91 VDD and 78 VSS bumps). Under each 16 um pad, the solver holds the strap of the pad's
own net at the supply over the full 16 um, through one point every strap width.

2. Lane
=======

The lane meets its share with the grid as it stands (M5 straps every 5.4 um, M5 macro grid every
2.7 um over the banks, M6 supply pins every 5.4 um). It draws 35.0 mW, of which the cells take 3.0
and the SRAMs 32.0. The drops are given below.

=========================  ============================  ============================
Figure                     VDD                           VSS
=========================  ============================  ============================
Worst drop                 1.60 mV (0.25%)               1.99 mV (0.32%)
Worst place                input buffers, row at y 1.9   input buffers, row at y 1.6
SRAMs                      1.1 mV                        1.1 mV
=========================  ============================  ============================

The worst cells are the input buffers of the probe and fill buses, which stand side by side in the
lowest rows under the south pins and switch nearly every cycle. Their current runs along the 18 nm
M1 and M2 rails to the M2-to-M5 stacks, which are 5.4 um apart. With every register clocked every
cycle (activity 0.1, no gating) the lane would draw 56.2 mW and drop 4.99 mV (0.79%) at the fill
input's clock gate, so the lane meets its share because its registers are gated. M5 straps every
2.7 um are the first remedy if the routed lane comes near the limit.

3. Top
======

3.1 Cause
---------

The first top grid had M8 and M9 pairs every 25 um at a phase of their own. No VSS strap on M9 lay
under any VSS pad, so the bumps could not be given as sources at all. With the VSS points moved to
the nearest VSS strap, the lanes dropped 14.2 mV on VDD, at the share, and 14.6 mV on VSS.

The drop at a lane splits as follows. These were found by taking each group of layers in turn as
ideal, with the pairs already on the bump lines.

================================  ===================  =================
Part (VDD, lanes)                 Pairs every 25 um    Final grid
================================  ===================  =================
M8 and M9 mesh, V8                5.1 to 8.1 mV        2.5 to 6.6 mV
M7 and V7                         2.5 to 2.8 mV        1.2 mV
Lane M6 pins and V6               1.1 to 4.6 mV        1.2 mV
Lane total                        10.1 to 14.6 mV      4.8 to 8.9 mV
================================  ===================  =================

The solver takes a block's current at the centre of each of its pin shapes, which for a lane is
the middle of every M6 strap. That current then runs along the 0.288 um strap to the nearest M7
crossing, up to 5 um away with M7 every 10.8 um, and the lanes differed by the M7 phase at their
centres.

3.2 Fix
-------

Three changes were made to the top grid, each from the breakdown above:

* An M8 and an M9 pair runs along every bump row and column, VSS on one side of the bump's centre
  and VDD on the other, so each pad lies over the crossing of its own net's M8 and M9.
* The M8 and M9 pairs stand every 12.5 um instead of 25 um. Neither layer carries signals.
* The M7 pitch is an eighth of the lane pitch (9.774 um), and an M7 pair runs along each lane's
  centre line.

The results before and after are given below.

====================================  =======================  =======================
Grid                                  VDD                      VSS
====================================  =======================  =======================
First (25 um, own phase, M7 10.8 um)  14.15 mV (2.25%) lane 1  14.60 mV (2.32%) lane 0
Pairs on the bump lines, 25 um        14.54 mV (2.31%) lane 5  14.81 mV (2.35%) lane 4
Final (12.5 um, M7 on lane centres)   8.89 mV (1.41%) lane 5   8.62 mV (1.37%) lane 4
====================================  =======================  =======================

The total power is 284.8 mW (lanes 280.0, top cells 4.8). In the final grid the worst lanes are
those without a bump column of their net near their centre line. The lanes' centres fall at eight
different offsets from the 50 um bump columns, up to 22.5 um of the 25 um possible, so the worst
figure changes little with the lattice's phase along x. The strips' own cells drop at most 7.1 mV. The share leaves room for lanes of up
to about 55 mW.

4. Sign-off configuration
=========================

The bump points stand in ``signoff/sfb_bumps.toml``, which ``scripts/bump_sources.tcl`` writes
from the top's grid database and ``signoff/sfb.toml`` includes (1,690 points). Both configurations
name the workload run for power and take the database from the variable ``odb``, so the layout
checks can judge an earlier database with ``-D odb=PATH``.

The ``grid`` check passes on the placed databases of both levels once the placement stage runs
``global_connect`` after repair. Before that, it failed on the lane:

.. code-block:: text

   fail pins: 4778 supply pins are on no net of their kind (global_connect ties cells that were
   added late): u_credit/_129__5/VDD, u_credit/_129__5/VSS, place3948/VDD, ...

The ``ir`` check cannot run before routing. On the placed lane it stops at extraction ("extraction
found no routed net"), and on the top it needs the routed lane's views
(``build/sfb_lane/views/sfb_lane_SS.lib``) and the lane's own sign-off power.

5. Not checked
==============

The new top grid was not routed or streamed, so DRC of its via arrays was not run. The cut pitches
are those that passed before (V6 0.078 um, V8 0.114 um, V7 at the LEF's spacing), and the M7
straps lie off the M7 track grid as the first grid's did. The power after the clock tree, the
routed parasitics and the lanes' own sign-off power may move every figure here. The bump
lattice's place on the die is an assumption that chip integration must confirm.
