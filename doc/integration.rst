============================
Yarrow-SFB Integration Notes
============================

=========
1. Design
=========

The sparse fiber buffer ``sfb`` is a hard block of 670.032 x 335.34 um in ASAP7, one in each of the die's 16 tensor cores. It holds eight instances of the hardened lane ``sfb_lane`` in one row. The streamer connects on the west edge, the MAC array on the east edge, the AXI4-Lite master on the north edge, and the core clock, core reset and scan ports are on the south edge. Every port and register is specified in the Yarrow-SFB Interface Specification, and the floorplan, clocking and power grid in the Yarrow-SFB Specification.

============
2. Revisions
============

Two revisions are delivered. They have the same function, pins, outline, floorplan, macro placement and clock tree, because the ECO revision only resizes, swaps, buffers and moves cells of the routed base revision (Yarrow-SFB Specification, section 15). Both read the same ID register (0x5346_4201), so software cannot tell them apart by it. The revisions are listed below.

==========  ===================  ==========================  ===================  ====================================
Revision    Core clock           AXI clock                   Parts                Build folders
==========  ===================  ==========================  ===================  ====================================
Base        1,067 MHz (937 ps)   533.6 MHz (1,874 ps)        8,533 MT/s           build/sfb_lane, build/sfb
ECO         1,100 MHz (909 ps)   550 MHz (1,818 ps)          8,800 MT/s           build/sfb_lane_eco, build/sfb_eco
==========  ===================  ==========================  ===================  ====================================

=================
3. Hand-off views
=================

``make handoff`` gathers the base revision's views into build/handoff/base, and ``make handoff-eco`` gathers the ECO revision's into build/handoff/eco. The target reads the final files that the flow has left and never starts the flow, so a missing file fails the target with its name. From a clean checkout, ``make handoff HANDOFF_BUILD=yes`` builds the revision first. The folder holds the files listed below.

=================================  ================================================================
File                               Content
=================================  ================================================================
gds/sfb.gds                        top level with the eight lanes merged
gds/sfb_lane.gds                   lane
lef/sfb_lane.lef                   lane abstract
lib/sfb_lane_{SS,TT,FF}.lib        lane timing models at SS, TT and FF
netlist/sfb.v, netlist/sfb_lane.v  final netlists, without filler and tap cells
spef/sfb.spef, spef/sfb_lane.spef  extracted parasitics
sdc/                               constraints of each level by mode, with the common files they source
pins/sfb.pins, pins/sfb_lane.pins  edge pin orders
MANIFEST                           size, sha256, run and commit of each file
=================================  ================================================================

The manifest names each level's run by looking up the sha256 of the level's final netlist in the committed table runs/handoff_runs.txt, which gains a row whenever a run is recorded. A build that was never recorded as a run fails the hand-off. The manifest also gives the commit at which the folder was assembled and says whether the working tree held uncommitted changes.

The top's GDS is streamed with the lane's GDS, and the target checks that the lane cell inside it equals the lane's own GDS. ``fakeram_256x128`` is an empty cell in both files, because the kit holds only the SRAM's abstract and its typical timing view. The kit has one set of extraction rules, so one SPEF serves every corner. No abstract or timing model of the top level is made.

The lane's models carry as the clock tree path of ``clk`` the mean insertion of the lane's registers, 266.1 ps at SS, 205.3 ps at TT and 171.1 ps at FF (run R4; the same on its rebuild, run R8). Each model is written in a session of its own corner, from constraints without the port drivers, and each data input's setup and hold check is taken from the lane's own timing with its on-chip derates (Yarrow-SFB Top Closure, sections 2 and 13). The two revisions' models differ in how those checks are given:

* Base revision: one value for each check. The SS model takes every data input at 100 ps of transition and gives every data pin a ``max_transition`` of 100 ps, which the top must meet; the TT and FF models take the inputs at no transition. A pin reached faster than 100 ps at SS is therefore timed pessimistically.
* ECO revision: each check is a table over the data input's own transition (``constrained_pin_transition``) at 5, 20, 40, 70 and 100 ps, each point taken from the lane's own timing at that transition (commit 62c16dc). At 100 ps the table equals the base revision's value. The SS model keeps the 100 ps ``max_transition``, so the top never reads a table beyond its last point at SS. At 20 ps the setup checks are on average 18.6 ps lower than at 100 ps at SS (run E2).

Each mode file sets its period and mode and sources its level's common file. The common files source ``/opt/signoff/sdc.tcl`` from the sign-off tool, whose ``at_mean_arrival`` procedure sets the port delays against the mean clock arrival at the block's registers. That file is not part of the hand-off, and the manifest records its sha256, so a timing tool that reads the constraints needs it or a procedure of the same name. The functional files take the period from ``CLOCK_PERIOD`` in the environment and give 937 ps without it. The ECO revision reads them with ``CLOCK_PERIOD=909`` and adds constraint files of its own, which its manifest lists.

============================
4. Outline, pins and layers
============================

The outline is 670.032 x 335.34 um with the core 1.08 um inside the die edge, and the lane is 76.464 x 243.0 um (Yarrow-SFB Specification, section 12.1). The lanes are not mirrored. The top's pins stand in the spans listed below.

=====  =====  ================================================  ========================================================  ====
Edge   Layer  Span (um)                                         Ports                                                     Pins
=====  =====  ================================================  ========================================================  ====
West   M4     y 2.0 to 90.0                                     ``fill_*``                                                271
West   M6     y 2.0 to 90.0                                     ``probe_*``                                               92
West   M4     y 92.0 to 150.0                                   ``credit_valid``, ``credit_count``                        112
East   M4     y 130.0 to 316.0                                  ``res_valid``, ``res_ready``, ``res_data``, lane 7 at     744
                                                                the south end to lane 0 at the north end
North  M5     x 400.0 to 500.0                                  ``axi_clk``, ``axi_rst_n``, ``s_axi_*``                   108
South  M5     32 um under each lane, 20 um under ``u_lane_2``   ``scan_in`` and ``scan_out`` of the lanes' chains         64
South  M5     x 315.0 to 337.0                                  ``clk``, ``rst_n``, ``scan_en``, the top's own chains     13
=====  =====  ================================================  ========================================================  ====

Within a span the pins stand at even spacing in the order of pins/sfb.pins, each on the nearest track of its layer. The routed top of run TR2 has these 1,404 signal pins. The lane has 480 signal pins, all on M5 on its south and north edges, in the order of pins/sfb_lane.pins (run R4). The lane routes signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry only the top's supply mesh.

===========
5. Supplies
===========

The block has one supply domain with the nets ``VDD`` and ``VSS``, at 0.63 V at SS and 0.77 V at FF. The supply pins of both levels are listed below.

=====  ======  ==============  ================================================================
Level  Layer   Pins a net      Form
=====  ======  ==============  ================================================================
Top    M9      53              straps 1.6 um wide over the full height, a VSS and VDD pair every
                               12.5 um on the bump columns (run TR2)
Lane   M6      46              straps 0.288 um wide across the lane, a pair every 5.4 um, which
                               the top's M7 straps cross (run R4)
=====  ======  ==============  ================================================================

The mesh was laid out for bumps of each rail every 50 um in x and y, with the VSS lattice offset from the VDD lattice by 25 um in both directions and the whole centred on the die (91 VDD and 78 VSS bumps with 16 um pads). The M8 pairs run along the bump rows and the M9 pairs along the bump columns, so each pad lies over the crossing of its own net's straps. This lattice is an assumption that chip integration must confirm, because the mesh and the IR figures of section 11 follow it (Yarrow-SFB Specification, section 13.3).

===========
6. Keep-out
===========

A keep-out in the south half of the block holds the core's thermal and process monitor where the chip's sensor grid puts it. Its place is given below.

=========================  ================================
Item                       Place (um)
=========================  ================================
Keep-out                   x 194.5 to 219.5, y 5.5 to 30.5
Cell rows cut around it    x 193.42 to 220.58, y 4.42 to 31.58
=========================  ================================

The block places no cell and routes nothing on M1 to M5 inside the keep-out. Its fill and probe buses may cross it on M6 and M7, and the M8 and M9 mesh passes over it. The target check on run TR2 found no cell and no net on M1 to M5 inside. The block provides no route to the monitor, so its connections are for the chip to plan.

=====================
7. Clocks and resets
=====================

The block has two clocks, which are listed below for each revision and mode.

=============  =====  ==============================================  ========  ========  =======
Port           Edge   Source                                          Base      ECO       Shift
=============  =====  ==============================================  ========  ========  =======
``clk``        South  chip clock controller                           937 ps    909 ps    10 ns
``axi_clk``    North  ``clk`` divided by 2 at the clock controller    1,874 ps  1,818 ps  10 ns
=============  =====  ==============================================  ========  ========  =======

The rising edges of ``axi_clk`` must coincide with every second rising edge of ``clk``. Paths between the two domains are timed as synchronous over one ``clk`` period and pass no synchronizer. Measured from the clock pins, the top's registers are clocked at a mean of 568.8 ps on ``clk`` and 568.0 ps on ``axi_clk`` at SS, and 364.7 and 360.2 ps at FF (run TR2, flat timing, estimates).

The resets are listed below. Both are active low, asserted asynchronously and released through synchronizers inside the block, so neither has a hold requirement.

===============  =====  ======================  ==================================
Reset            Edge   Minimum length          Delay to its synchronizers, at most
===============  =====  ======================  ==================================
``rst_n``        South  4 ``clk`` cycles        75% of the ``clk`` period
``axi_rst_n``    North  4 ``axi_clk`` cycles    40% of the ``axi_clk`` period
===============  =====  ======================  ==================================

Both clocks must run while either reset is asserted, because the core reset reaches the counters through ``axi_clk``. The lengths are derived in the Yarrow-SFB Specification, section 4.3, and the readies after each release are given in the Yarrow-SFB Interface Specification, section 8.

================
8. Port budgets
================

A port's budget is its input or output delay outside the block, as a share of its clock's period (Yarrow-SFB Specification, section 11.3). The constraints count it from the mean clock arrival at the block's registers, and every minimum delay is 0. The budgets are listed below in ps.

==============================================  ===========  =====  ===============  ==============  =========
Ports                                           Clock        Share  ``func``, base   ``func``, ECO   ``shift``
==============================================  ===========  =====  ===============  ==============  =========
``fill_*``, ``probe_*``, ``credit_*``           ``clk``      40%    374.8            363.6           4,000
``res_*``                                       ``clk``      35%    328.0            318.2           3,500
``s_axi_*``                                     ``axi_clk``  55%    1,030.7          999.9           5,500
``scan_en``, ``scan_in``, ``scan_out``          ``clk``      40%    374.8            363.6           4,000
==============================================  ===========  =====  ===============  ==============  =========

In ``func`` mode ``scan_en`` is held at 0, and setup is not checked from ``scan_in`` or to ``scan_out``, because no flop selects its scan input and the chip reads nothing from ``scan_out``. Their hold is checked. Each port path has its register within 30 um of its pin, and no output depends combinationally on any input.

====================
9. Drivers and loads
====================

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output as loading 4 fF. The chip's drivers and loads at the ports must be no weaker and no heavier than these. Every scan port has a ``BUFx2`` at its pin.

========
10. Scan
========

The block has 37 scan chains, which are listed below in the order of their bits in ``scan_in`` and ``scan_out``.

========================  ======================  ===========  ======  =======  ======
Chains                    Bits                    Clock        Length  Inverts  Run
========================  ======================  ===========  ======  =======  ======
4 in each lane *i*        [4\ *i* + 3 : 4\ *i*]   ``clk``      1,101   yes      R4
4 top core-domain chains  [35:32]                 ``clk``      994     no       TR2
1 AXI chain               [36]                    ``axi_clk``  106     no       TR2
========================  ======================  ===========  ======  =======  ======

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns, and each chain shifts on its own clock. A lane chain has an odd number of scan flops, whose output is inverted, so ``scan_out`` returns the data of ``scan_in`` inverted. The chains hold 39,314 flops, and the longest takes 1,101 shift cycles to load. The reset synchronizers and the first stage of each two-flop synchronizer are not on a chain, and every clock gate is enabled by ``scan_en``. The scan shift simulation passed through the lane's four chains on run R4's netlist and through all 37 chains on run TR2's top netlist.

The ``shift`` constraints set ``scan_en`` = 1 as a case analysis on the SE pin of every scan flop, not on the port. OpenSTA passes no rising clock edge through a clock gate whose SE pin is held at 1, because the gate's clock arcs carry conditions on ENA and SE, so a case analysis on the port would leave every register behind a gate untimed. The gates' SE pins stay driven by ``scan_en``, which is timed at the shift period, so the gates pass the clock and every shift path is timed, the paths from ``scan_in`` and to ``scan_out`` included. A netlist read before scan insertion has no scan flop, and there the port is held. A timing tool that reads the constraints must time the gated registers in this mode. The flow times both modes in one session with ``scan_en`` left free, so its hold repair covers the shift paths.

=====================
11. Power and IR drop
=====================

The power figures are given below. Each comes from the testbench's workload run in ``func`` mode at SS at the revision's period (937 ps for the base revision, 909 ps for the ECO revision), with each SRAM at its typical-only Liberty power plus the specification's 5 mW, so every figure is an estimate.

====================  ======================================  ======================================  ==========
Figure                Base revision                           ECO revision                            Runs
====================  ======================================  ======================================  ==========
Block                 308.7 mW                                313.2 mW                                TR16, TE7
Lane                  36.5 mW, of which the banks 32.1 mW     37.0 mW, of which the banks 32.4 mW     R10, E4
====================  ======================================  ======================================  ==========

The static IR drop limit of 3% on each rail is shared between the levels, because their drops add. The shares and the measured drops are given below, also as estimates for the same reason.

=====  =====  ==============  ==============================  ==============================  ==================
Level  Share  Drop at 0.63 V  Base revision                   ECO revision                    Runs
=====  =====  ==============  ==============================  ==============================  ==================
Lane   0.75%  4.7 mV          0.47% on VDD, 0.44% on VSS      0.48% on VDD, 0.45% on VSS      R10, E4
Top    2.25%  14.2 mV         1.50% on VDD, 1.46% on VSS      1.52% on VDD, 1.48% on VSS      TR16, TE7
Total  3%     18.9 mV         1.97% on VDD                    2.00% on VDD                    R10, TR16; E4, TE7
=====  =====  ==============  ==============================  ==============================  ==================

The analysis holds the supply at the bump pads of section 5, so the drop in the package and the bumps lies outside these figures.

==========
12. Status
==========

The block is not signed off: no ``make signoff`` run of one commit has passed from a clean checkout. The run of commit dc06f44 built the layouts below and passed every step but the ECO top's sign-off, which failed its record check alone (541 ECO changes against the 870 recorded for an earlier layout); the recorded figures have been renewed since from the run's own layouts. Every timing, power and IR figure in these notes rests on the SRAM's typical-only view, and the top's own timing also rests on the lane's timing model, so all of them are estimates. The state of each revision is given below; the runs are recorded in runs/runs.rst.

=========================  ====================================================================  ======================================
Item                       Base revision                                                         ECO revision
=========================  ====================================================================  ======================================
Lane                       SIGNOFF PASS (run R10), scan shift simulation and target checks       SIGNOFF PASS (run E4), 33 cells
                           passing                                                               swapped to another threshold (0.12%)
Top                        SIGNOFF PASS (run TR16: setup +5.07 ps at SS, hold +3.6 ps at FF,     Run TE7: 30 sign-off checks pass
                           no pin over a limit). Scan shift simulation and target checks pass    (setup +0.78 ps at SS, hold +3.6 ps
                                                                                                 at FF, 541 changes, 1.60%), record
                                                                                                 fails as above. Scan shift simulation
                                                                                                 and target checks pass
Flat timing                TR16 passes in all four sessions (setup +3.5 ps at func SS, hold      TE7 passes in all four sessions
                           +8.6 ps at FF)                                                        (setup +0.2 ps at func SS, hold +8.6
                                                                                                 ps at FF)
Hand-off                   ``make handoff`` gathers the build folder's lane and top and names    ``make handoff-eco`` likewise, from
                           their runs by netlist (runs/handoff_runs.txt): TR16 and R10           build/sfb_lane_eco and build/sfb_eco:
                                                                                                 TE7 and E4
=========================  ====================================================================  ======================================

Runs R10, E4, TR16 and TE7 are the layout of the RTL with the mends of commits 1615598 and 438f24e. Figures in sections 4 to 10 that name earlier runs (R4, TR2 to TR13c) rest on the RTL before those mends, whose layouts are recorded in runs/.

The following were not run. The top's LVS traces metal and vias to the pins of the cells and lanes and does not check inside the lanes, which are checked in the lane's own sign-off. The top's DRC deck runs on 463 of the die's 2,312 windows. No timing, IR or DRC analysis of the block inside the chip was made, and the bump lattice of section 5 has not been confirmed.
