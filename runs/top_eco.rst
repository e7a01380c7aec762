===================
Yarrow-SFB Top ECO
===================

Sections 1 to 6 record the first round on run TR2b (run TE1). Sections 7 and 8 record the three
rounds that ``make top-eco`` now runs on the signed-off base revision, run TR12c: run TE2 on the
ECO lane's first views, whose loose input checks flat timing exposed, and run TE3 on views with
the lane's own checks. Section 9 records the ECO lane's views with their checks as tables over
the input transition (run E2) and the rounds on the top rebuilt on a new machine (run TE4 on
TR13), and section 10 the ECO revision made by ``make signoff`` on TR13b (run TE5).

1. Start
========

The ECO revision runs the top at 909 ps (1,100 MHz), with ``axi_clk`` at 1,818 ps. Run TE1 started
from the best routed top of its time, run TR2b (Yarrow-SFB Top Closure, section 7), whose final files were
``build/sfb/6_final.*``. TR2b was routed outside the checkout, so its stamps don't match the base
chain, and ``make top-eco`` takes its database and SPEF as plain inputs. The lanes are timed on the
views of the ECO lane (run E1, Yarrow-SFB Lane ECO), and the lane master is not changed here.

The functional mode reads ``eco/sfb_eco.sdc`` after the base constraints. It keeps the locked setup
uncertainty of 28.1 ps on ``clk`` and 56.2 ps on ``axi_clk`` as floors, above 3% of the new
periods (27.3 and 54.5 ps). In the round's own session, on TR2b's extraction, the base timed as
follows:

.. code-block:: text

   base       slow  setup WNS   -31.4 TNS    -2567.6   hold WNS    19.7 TNS      0.0 (ps)
   base       fast  setup WNS   190.1 TNS        0.0   hold WNS     6.5 TNS      0.0 (ps)
   eco headroom, sfb base at 909 ps, SS
     violating endpoints                215
     cells on their worst paths        1684 of 32884 instances (5.12%)

``scripts/eco_headroom.tcl`` read -30.6 ps, -2,387.6 ps and 207 endpoints on the same database,
with 27.3 ps of uncertainty and the base lane's view. The floor accounts for the 0.8 ps. Hold at
FF is 6.5 ps in functional mode, where the route ECO's session, with ``scan_en`` free, read
10.2 ps. The 4% limit is 1,315 of the top's 32,884 instances.

2. Round 1: threshold swaps
===========================

Round 1 applies the lane's method to the top. Each pass takes the worst path to every endpoint within
3 ps of failing, ranks the cells on them by their delay times the number of those paths, and moves
them to SLVT while some path through them still lacks slack. Registers, clock gates and clock tree
cells keep their flavor. Every flavor of a cell has the same footprint and pins, so no cell moves
and no wire changes, and TR2b's SPEF stays true. The setup swaps may use all of the limit but 40
instances, which are kept for the hold step.

.. code-block:: text

   [INFO FLW-0131] setup pass 0: 246 endpoints below 3.0 ps, 280 cells to SLVT, WNS -31.4 ps, TNS -108.9 ps, 280 changed
   [INFO FLW-0131] setup pass 1: 9 endpoints below 3.0 ps, 4 cells to SLVT, WNS -31.4 ps, TNS -91.7 ps, 284 changed
   [WARNING FLW-0132] 5 endpoints still miss setup at SS
   [INFO FLW-0133] hold pass 0: 1 endpoints below 6.5 ps at FF, 1 cells slower, 0 undone, hold WNS 9.2 ps
   [INFO FLW-0135] round 1: 284 setup and 1 hold swaps made
   [INFO FLW-0136] changed against the base: 285 of 32884 instances (0.87%, limit 1315): 0 added, 0 removed, 0 resized, 285 swapped, 0 moved
   [INFO FLW-0137] SLVT: 2567 of 32876 cells (7.8%, limit 32%)

Of the 284 cells moved to SLVT, 257 were RVT and 27 LVT. 251 are repair and repeater buffers at
the top level (``place*``, ``wire*`` and ``rebuffer*``), 20 are in the result queues, 9 in the
counters, 3 in the probe broadcast and 1 in the credit manager. The hold step moved the scan input
buffer ``scan_input_32`` from LVT to RVT, which takes the worst functional hold path at FF, from
``scan_in[32]`` to the reset tree, from 6.5 to 9.2 ps.

A third pass found no cell left to swap on the endpoints below the margin, so the round ended
there, 1,030 instances short of the limit.

3. Results
==========

The final stage wrote the database, DEF, netlist and GDS (with the ECO lane's layout merged),
extracted the top again and timed it. The figures equal those of the round on the base
extraction:

.. code-block:: text

   final      slow  setup WNS   -31.4 TNS      -91.7   hold WNS    19.7 TNS      0.0 (ps)
   final      fast  setup WNS   190.1 TNS        0.0   hold WNS     9.2 TNS      0.0 (ps)
   [INFO FLW-0140] ECO total: 285 of 32884 instances changed (0.87%): 0 added, 0 removed, 0 resized, 285 swapped, 0 moved

The figures before and after the round are given in the table below. Timing is at 909 ps with 5%
OCV and the locked uncertainty floors, on the ECO lane's views (run TE1 is this round).

==========================  ====================  ====================
Figure                      Base (TR2b), 909 ps   After round 1 (TE1)
==========================  ====================  ====================
Setup WNS, SS (ps)          -31.4                 -31.4
Setup TNS, SS (ps)          -2,567.6              -91.7
Violating endpoints, SS     215                   5
Hold WNS, SS (ps)           +19.7                 +19.7
Hold WNS, FF (ps)           +6.5                  +9.2
Changed instances           0                     285 (0.87%)
Running total               0                     285 of at most 1,315
SLVT cells                  2,283 (6.9%)          2,567 (7.8%)
==========================  ====================  ====================

4. Endpoints left
=================

Five endpoints still fail at SS. Every cell on their paths is already SLVT, a register, a clock gate
or a lane. The delay is in two kinds of wire:

=====================================================  ==========  ===============================
Path                                                   Slack (ps)  Cause
=====================================================  ==========  ===============================
``u_fill_demux/lane_fill_data[205]`` to ``u_lane_7``   -31.4       250 ps of wire between
                                                                   ``wire19561`` (x 210 um) and
                                                                   ``place15361`` (x 451 um)
``u_fill_demux/lane_fill_data[130]`` to ``u_lane_7``   -29.1       245 ps between ``place15005``
                                                                   (x 168 um) and ``place15002``
                                                                   (x 434 um)
``res_ready[5]`` to the port 5 entry 2 gate copy       -28.9       ``_1221_`` (OA21x2, SLVT) drives
``u_icg_1``                                                        33.6 fF to the copy over the
                                                                   lanes (slew 275 ps at ENA)
The same two fill bits to ``u_lane_6``                 -1.8, -0.5  the same south-strip wires
=====================================================  ==========  ===============================

Closing them needs a second round that buffers: a repeater halfway along each of the two fill
nets, east of the keep-out in the south strip, and a buffer on the ``_1221_`` net at the gate copy,
or that copy moved back to its queue. That round adds a few cells and has to reroute those nets by
incremental global and detailed routing. The limit leaves room for 1,030 more changed instances.
Without that round, the 31.4 ps has to come from the base revision's margin on these three nets.

5. Checks
=========

The sign-off configuration of the ECO top validates:

.. code-block:: text

   $ signoff validate signoff/sfb_eco.toml
   The keys, types and limits are valid. No check was run.

``signoff run signoff/sfb_eco.toml -j 4 --only timing,frozen,equiv`` on TE1, at commit f5d6f24,
ended SIGNOFF FAIL on slack and electrical, with the other eight checks passing:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 58 s
           note: compared only with scan_en = 0
   PASS  frozen       6 of 6 items passed, 246 s
   FAIL  electrical   7 of 13 items passed, 922 s
           fail slew/func/SS: 855 pins over; worst u_lane_7/fill_data[226] 0.6804 ns (at most 0.1), u_lane_6/fill_data[226] 0.6523 ns (at most 0.1)
           fail slew/func/TT: 67 pins over; worst wire20910/A 0.6975 ns (at most 0.32), wire20914/A 0.636 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 922 s
           fail setup/func/SS: -0.031412 ns (at least 0), u_fill_demux/lane_fill_data[205]$_DFF_P_/QN to u_lane_7/fill_data[205]; 5 of 11149 endpoints miss, by 0.0881 ns in all
   SIGNOFF FAIL sfb_eco (not signed off): 8 passed; failed: slack, electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The checks and their figures are listed in the table below.

===========  ======================================================================================
Check        Result
===========  ======================================================================================
equiv        pass (6 items): the ECO netlist equals the base revision's synthesized one, with
             ``scan_en`` = 0
frozen       pass (6 items): logic, ports, pins, pin order, outline and clock tree unchanged; 285
             cells resized, none added, removed or moved, no net rerouted
slack        open: setup -31.4 ps at SS in func mode (5 endpoints, those of section 4), +118.4 ps at
             TT; hold +9.5 ps at FF and +19.7 ps at SS in both modes; shift setup passes
electrical   open: the lane view's 100 ps input slew limit, missed on 855 pins at SS (as in the
             base revision), and 67 pins over 320 ps at TT, 61 at FF
parasitics   pass (3 items); corners pass (11 items)
clocks       pass (16 items): port registers within 33.9 ps of the mean, clock slew 54.2 ps
sdc          pass (21 items), with the floors of 28.1 and 56.2 ps; constrained (19) and exceptions
             (3) pass
===========  ======================================================================================

The project's target checks passed on the ECO top with the ECO lane (``scripts/check_targets.tcl``
with TARGETS_ODB and TARGETS_LANE_ODB):

.. code-block:: text

   PASS  slvt_share             7.8% (2567 of 32876 cells), at most 32%
   PASS  slvt_share_total       2.8% (7047 of 251260 cells: top, and 8 lanes of 27298 with 560 SLVT), at most 32%
   TARGETS CHECK PASS (sfb, trial on build/sfb_eco/6_final.odb and build/sfb_lane_eco/6_final.odb)

Sign-off's figures are those of the flow to within 0.3 ps. The base lane's SS view carries the same
100 ps limit on the same 368 pins, and the swaps made no driver slower, so the slew misses are
TR2b's own.

6. Not run
==========

* No placement or routing step ran, because the round changed no footprint, place or net.
* The ECO lane's views and GDS were taken from run E1 as built, with ``make -o`` on those files,
  since the lane's stamp chain is not in this build folder.
* Flat timing of the ECO revision and the scan shift simulation on the ECO top were not run.
* Shift mode was not timed in the round. The sign-off run above timed it (hold +9.5 ps at FF).
* The other sign-off checks (layout, decks, function, power and IR, goals and record) were not
  run, so the change limit's goal and runs/signoff.csv have no figure of this configuration yet.
* Round 2 (``eco/sfb_round2.tcl``: sizing and threshold swaps at SS with a 10 ps margin, hold
  buffers within what is left of the 4% limit, legalization of the changed cells, an ECO route of
  their nets and a fresh extraction) is written but has not been run on a routed top, so it is not
  in ``flow/eco.mk``'s chain yet. TE1's misses need buffering on the fill nets into ``u_lane_7``
  and ``u_lane_6``, which this round does not do: it sizes and swaps only, and lays hold buffers.

7. Run TE2: three rounds on TR12c
=================================

7.1 Start
---------

Run TE2 takes the signed-off base revision, run TR12c (Yarrow-SFB Top Closure, section 15), as
its frozen database: TR12c's ``6_final.odb`` and ``6_final.spef`` were copied to
``build/sfb_eco/0_base.*`` in a build folder of its own, and the rounds, the final stage and the
checks below were run with the commands that ``flow/eco.mk`` gives them, at commits e999dd8 to
70e9851 (the scripts' content as committed there). The lanes are timed on the ECO lane's views;
the ECO lane was built again in the same folder with the constraint fix below and came out with
the same netlist and views as run E1 (byte for byte).

Each ECO session used to read the constraints before the SPEF. The constraints set each port's
budget from the clock arrivals they read (as the flow's finish stage, probe H1), so the first
reading of round 1 on TR12c gave hold -5.1 ps at FF (TNS -166.7 ps) on the probe input ports,
and +1.6 ps once the constraints were read again after the SPEF (commit e999dd8, in every ECO
round and final stage of both levels). In the round's session, on TR12c's extraction:

.. code-block:: text

   0_base     slow  setup WNS   -23.2 TNS     -728.8   hold WNS    31.6 TNS      0.0 (ps)
   0_base     fast  setup WNS   286.1 TNS        0.0   hold WNS     1.6 TNS      0.0 (ps)
   eco headroom, sfb base at 909 ps, SS
     violating endpoints                120
     cells on their worst paths        1286 of 33348 instances (3.86%)

``scripts/eco_headroom.tcl`` read -26.1 ps and 545 endpoints on the same database with the base
lane's view and 27.3 ps of uncertainty. The ECO lane's view gives its data inputs less setup
(run E1 made the lane's input paths faster), and that takes most of the 425 endpoints out. The
4% limit is 1,333 of TR12c's 33,348 instances.

7.2 Round 1: threshold swaps
----------------------------

.. code-block:: text

   [INFO FLW-0131] setup pass 0: 228 endpoints below 3.0 ps, 204 cells to SLVT, WNS -6.0 ps, TNS -10.3 ps, 204 changed
   [WARNING FLW-0132] 2 endpoints still miss setup at SS
   [INFO FLW-0136] changed against the base: 204 of 33348 instances (0.61%, limit 1333): 0 added, 0 removed, 0 resized, 204 swapped, 0 moved
   [INFO FLW-0137] SLVT: 3206 of 33340 cells (9.6%, limit 32%)

141 of the cells came from RVT and 63 from LVT. The hold target is the base's own worst hold,
1.6 ps, so no hold swap was made. Two endpoints were left, each with nothing left to swap:

* ``u_probe_broadcast/lane_probe_tag[13]`` to ``u_lane_7`` (-6.0 ps): 20 repeaters, all SLVT, of
  which the last stage (``wire40917``, BUFx16f, three loads, 31 fF) and its wire to ``place23130``
  take 75.2 ps;
* ``u_lane_0/res_valid`` to the port 0 entry 1 clock gate's enable (-4.3 ps): seven BUFx6f and
  a BUFx3 with fanout 9 (103 ps slew), then an AO21x1 (85 ps).

7.3 Round 2: sizing, then the detailed route
--------------------------------------------

The edit step (``ROUND_STEP=edit``) sizes and swaps at SS with a 10 ps margin, each resized cell
judged on its nets' routed extraction, which the resize leaves in place:

.. code-block:: text

   [INFO RSZ-0051] Resized 504 instances: 379 up, 0 up match, 0 down, 125 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   sizing     slow  setup WNS     5.4 TNS        0.0   hold WNS    31.6 TNS      0.0 (ps)
   sizing     fast  setup WNS   286.1 TNS        0.0   hold WNS     1.6 TNS      0.0 (ps)
   [INFO FLW-0153] 407 new or resized cells to legalize, 32933 held in place
   [INFO FLW-0154] 797 nets to route again
   [INFO FLW-0155] changed against the base: 608 of 33348 instances (1.82%, limit 1333): 0 added, 0 removed, 341 resized, 267 swapped, 176 moved

No path was left below 0 ps, so the repeater step laid none, and the hold step had no endpoint
below its target. Most resized cells are repeaters (170 BUFx6f, 55 BUFx10, 29 BUFx3, 26 BUFx4f)
and the fill demux's inverters after its registers (43 INVx4). The global route's estimate was
not used: in this session it read setup +124.0 ps and hold -102.6 ps at SS, far from the
extraction; its cause was not traced.

The detail step (``ROUND_STEP=detail``, 8 threads) took 1 h 17 min (8,181, 243, 98 and 0
violations after the four iterations, 18.7 GB at its peak). As probes B2 and B3 had found, the
router worked the whole top again from the guides, not only the 797 nets, so every long strip
net came out with new wires. The extraction then read:

.. code-block:: text

   round2     slow  setup WNS   -27.4 TNS     -523.3   hold WNS    31.8 TNS      0.0 (ps)
   round2     fast  setup WNS   278.6 TNS        0.0   hold WNS     1.1 TNS      0.0 (ps)
   eco headroom, sfb round2 at 909 ps, SS
     violating endpoints                 99
     cells on their worst paths        1397 of 33348 instances (4.19%)

The worst paths are fill data into ``u_lane_7`` whose repeaters round 1 had not needed to touch:
``lane_fill_data[94]`` runs through thirteen repeaters, nine of them RVT or LVT, and its last stage
takes 75.9 ps. The sizing had kept its gains; the paths that failed now had been above the margin
before the route.

7.4 Round 3: threshold swaps on the routed round 2
--------------------------------------------------

Round 3 (``eco/sfb_round3.tcl``) runs round 1's swaps on round 2's database and extraction; swaps
keep every footprint and wire, so that extraction stays true:

.. code-block:: text

   [INFO FLW-0161] round3 starts with 608 of 1333 changes used
   [INFO FLW-0131] setup pass 0: 156 endpoints below 3.0 ps, 168 cells to SLVT, WNS 3.0 ps, TNS 0.0 ps, 168 changed
   round3     slow  setup WNS     3.0 TNS        0.0   hold WNS    31.8 TNS      0.0 (ps)
   round3     fast  setup WNS   278.6 TNS        0.0   hold WNS     1.1 TNS      0.0 (ps)
   [INFO FLW-0136] changed against the base: 765 of 33348 instances (2.29%, limit 1333): 0 added, 0 removed, 341 resized, 424 swapped, 176 moved
   [INFO FLW-0137] SLVT: 3444 of 33340 cells (10.3%, limit 32%)

The final stage wrote the database, netlist, DEF and GDS (with the ECO lane merged), extracted
again and read the same figures:

.. code-block:: text

   final      slow  setup WNS     3.0 TNS        0.0   hold WNS    31.8 TNS      0.0 (ps)
   final      fast  setup WNS   278.6 TNS        0.0   hold WNS     1.1 TNS      0.0 (ps)
   [INFO FLW-0140] ECO total: 765 of 33348 instances changed (2.29%): 0 added, 0 removed, 341 resized, 424 swapped, 176 moved

The 176 moved cells are resized or swapped cells that legalization shifted; no unchanged cell
moved (they were locked). The count counts each changed instance once.

7.5 Flat timing and the ECO lane's views
----------------------------------------

Flat timing of TE2's top with its eight ECO lanes (``FLAT_REVISION=eco scripts/flat_timing.tcl``,
909 ps, the ECO constraints) failed where the round's own timing passed:

.. code-block:: text

   flat timing, mode func, corner SS, ECO revision
     setup WNS                         -14.2 ps   TNS       -305.8 ps
     hold WNS                           30.3 ps   TNS          0.0 ps
     skew between groups               7.4 ps between the core clock's register group means
   FLAT TIMING FAIL (func SS, ECO revision): setup WNS -14.2 ps
   FLAT TIMING PASS (func FF, ECO revision)

The worst path is ``u_fill_demux/lane_fill_data[132]`` to ``u_lane_7/u_fill/input_data[132]``.
The ECO lane's views (``eco/sfb_lane_views.tcl``) had been written from the base views stage
before that stage took each data input's checks from the lane's own timing with its derates
(probe V1, Yarrow-SFB Top Closure, section 13), so they still carried ``write_timing_model``'s
nominal checks, about 20 ps loose on a fill input. Sign-off reads the same views, so its slack
check would have passed on them too; only flat timing showed it. Commit 22da477 gives the ECO
views the base stage's input checks, and run TE3 (section 8) repeats the three rounds on them.
TE2's shift-mode flat timing, scan shift, target checks and sign-off were not run.

8. Run TE3: the three rounds on the corrected views
===================================================

Run TE3 repeats TE2 in the same build folder, from TR12c's files, after the ECO lane's views
were written again by the script of commit 22da477 (1,460 input checks taken from the lane's
timing, 20.5 ps tighter on average at SS, as the base views). The rounds ran with the scripts of
commit 22da477; round 3 ran with those of commit a9730b7, whose change lets a swap reuse a cell
that an earlier round changed (round 1 has no such cell, so its swaps are the same under both).

.. code-block:: text

   0_base     slow  setup WNS   -26.9 TNS    -7094.9   hold WNS    31.6 TNS      0.0 (ps)
   0_base     fast  setup WNS   286.1 TNS        0.0   hold WNS     1.6 TNS      0.0 (ps)
   eco headroom, sfb 0_base at 909 ps, SS: 554 violating endpoints, 6,174 of 33,348 instances on their paths (18.51%)

   round 1    [INFO FLW-0131] setup pass 0: 617 endpoints below 3.0 ps, 1138 cells to SLVT, WNS -26.9 ps, TNS -72.4 ps
              [WARNING FLW-0132] 10 endpoints still miss setup at SS
              1,138 swaps (580 from LVT, 558 from RVT), 3.41% of the instances, SLVT 12.4%

   round 2    [INFO RSZ-0051] Resized 245 instances: 213 up, 0 up match, 0 down, 32 VT
   (edit)     sizing     slow  setup WNS     3.3 TNS        0.0   hold WNS    31.6 TNS      0.0 (ps)
              [INFO FLW-0154] 363 nets to route again
              changed against the base: 1319 of 33348 instances (3.96%, limit 1333)

   round 2    detailed route 1 h 04 min at 8 threads (3,435, 158, 46 and 0 violations)
   (detail)   round2     slow  setup WNS   -14.6 TNS      -47.6   hold WNS    31.5 TNS      0.0 (ps)
              round2     fast  setup WNS   285.7 TNS        0.0   hold WNS     1.6 TNS      0.0 (ps)

   round 3    [INFO FLW-0161] round3 starts with 1319 of 1333 changes used
              [INFO FLW-0131] setup pass 0: 13 endpoints below 3.0 ps, 2 cells to SLVT, WNS -14.6 ps, TNS -46.4 ps
              round3     slow  setup WNS   -14.6 TNS      -46.4   hold WNS    31.5 TNS      0.0 (ps)
              round3     fast  setup WNS   285.7 TNS        0.0   hold WNS     1.6 TNS      0.0 (ps)
              changed against the base: 1319 of 33348 instances (3.96%): 183 resized, 1136 swapped, 81 moved; SLVT 12.4%

With the lane's own input checks the base misses 909 ps at 554 endpoints, as
``scripts/eco_headroom.tcl`` had read (545), and round 1 alone spends 85% of the change limit. Its
only pass leaves 10 endpoints whose paths hold no RVT or LVT cell (the probe tag into ``u_lane_7``
at -26.9 ps, as in TE2). Round 2's sizing (mostly repeaters: 86 BUFx6f, 30 BUFx3, 29 BUFx10)
takes the estimate to +3.3 ps with 14 changes left, and its detailed route, again over the whole
top, brings seven fill and probe endpoints back under zero. Round 3 finds them on repeaters that
round 1 did not need, RVT and LVT, and may not change them; it swaps the two resized cells it may.

Seven endpoints miss setup at SS:

=====================================================  ==========
Path                                                   Slack (ps)
=====================================================  ==========
``u_fill_demux/lane_fill_data[89]`` to ``u_lane_7``    -14.6
``lane_fill_data[222]`` to ``u_lane_7``                -10.2
``lane_fill_data[195]`` to ``u_lane_7``                -9.4
``lane_fill_data[31]`` to ``u_lane_7``                 -6.0
``lane_fill_data[89]`` to ``u_lane_6``                 -2.9
``u_probe_broadcast/lane_probe_tag[13]`` to u_lane_7   -2.7
``lane_fill_data[141]`` to ``u_lane_7``                -0.7
=====================================================  ==========

The worst, ``lane_fill_data[89]``, runs through 14 cells from the fill repeater register in the
west to ``u_lane_7``, nine of them LVT or RVT, and one stage of 98 ps between ``place24559`` and
``wire34812``. Swaps on those cells would close it, but each is a fresh change beyond the 4%.
The cause is the base revision's: the fill and probe buses run from registers in the west across
the die to the east lanes (the fill repeater registers stand in the west, an open item of the base revision), and 554 of their bit paths need
cells changed at 909 ps.

8.1 Flat timing and checks of TE3
---------------------------------

Flat timing of TE3's top with its eight ECO lanes (``make flat-timing-eco``'s sessions, run in
TE3's build folder):

.. code-block:: text

   flat timing, mode func, corner SS, ECO revision
     setup WNS                          -0.6 ps   TNS         -0.6 ps
     hold WNS                           30.3 ps   TNS          0.0 ps
     skew between groups               4.4 ps between the core clock's register group means
   FLAT TIMING FAIL (func SS, ECO revision): setup WNS -0.6 ps

Flat timing misses at one endpoint, ``u_lane_1/u_values/res_data[85]`` into
``g_port[1].u_result_queue/g_entry[1].word[85]`` (the round's own timing read it at +0.1 ps on the
view's output arc), and reads the fill path of ``lane_fill_data[89]`` into ``u_lane_7`` at +1.3 ps,
where the view-based timing of the rounds and of sign-off reads -14.6 ps. The lane's SS view takes
each input's check at the 100 ps slew that it allows at the pin (Yarrow-SFB Top Closure, section
13), while this wire reaches the pin at 24.5 ps; the view's scalar checks are on the safe side by
about 16 ps here. The ECO top is therefore 0.6 ps from meeting 909 ps flat, and 14.6 ps on the
views that sign-off reads.

The other own checks on TE3 pass: flat timing in functional mode at FF and in shift mode at SS and
FF, the scan shift simulation (37 chains, 4,082 flops, 1,059 shift cycles, on the ECO top's
netlist with the ECO lane's) and the target checks (SLVT 12.4% of the top's cells and 3.4% of the
block's, channels, keep-out, routing layers, supply mesh, pin edges):

.. code-block:: text

   FLAT TIMING PASS (func FF, ECO revision)
   FLAT TIMING PASS (shift SS, ECO revision)
   FLAT TIMING PASS (shift FF, ECO revision)
   SCAN SHIFT PASS (sfb): 37 chains, 4082 flops, 1059 shift cycles
   TARGETS CHECK PASS (sfb, ECO revision)

8.2 Sign-off checks of TE3
--------------------------

``signoff run signoff/sfb_eco.toml -j 4 --only slack,electrical,routing,frozen,equiv,goals`` on
TE3's final files, with the pending list of commit a9730b7 (whose sfb_eco rows still described
TE1):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 108 s
           note: compared only with scan_en = 0
   PASS  frozen       6 of 6 items passed, 421 s
   FAIL  electrical   13 of 14 items passed, 1816 s
           fail pending/*: nothing fails under the pending row sfb_eco:electrical: remove the row
   OPEN  slack        35 of 36 items passed, 1817 s
           fail setup/func/SS: -0.014618 ns (at least 0), u_fill_demux/lane_fill_data[89]$_DFF_P_/QN to u_lane_7/fill_data[89]; 7 of 11113 endpoints miss, by 0.04641 ns in all

   PASS  routing      6 of 6 items passed, 2881 s
   FAIL  goals        0 of 6 items passed
           fail eco_changed_cells: 1400 (at most 1333)
   SIGNOFF FAIL sfb_eco (not signed off): 3 passed; failed: electrical, goals; open: slack

The goals check also named the bench and outline figures that an ``--only`` run does not measure;
those are errors of the partial run, not of the design. Its one real failure is the change count:
the configuration's goal sums the kinds of change (added, removed, resized, moved), so a cell that
was resized and then moved by legalization counts twice. TE3 changed 1,319 distinct instances
(the rounds' count, 3.96%), of which 81 are resized and moved, so the goal reads 1,400 against its
1,333. The rounds budget distinct instances; they must budget as the goal counts (or keep resized
cells in place), which is open on signoff/pending.

Worst slack by mode and corner (sign-off's ``sta.tsv``): setup -14.6 ps at SS, +197.7 ps at TT,
+286.3 ps at FF in functional mode; hold +31.5 ps at SS, +19.9 ps at TT and +1.1 ps at FF in both
modes. Electrical passes at every corner: no pin over a slew, load or fanout limit, so the
sfb_eco:electrical row (TR2b's lane pins over the view's 100 ps) is removed. The slack row now
describes TE3. Sign-off's setup equals the flow's to 0.1 ps.

8.3 Not run on TE3
------------------

* The whole sign-off run of ``signoff/sfb_eco.toml`` (layout decks other than routing, power, IR,
  levels, record):
  only the checks above ran, so runs/signoff.csv has no figure of this configuration.
* ``make top-eco`` itself: the rounds, final stage and checks ran as the commands of
  ``flow/eco.mk`` in a build folder holding copies of TR12c's files, whose base stamps do not
  come from this checkout's chain.
* A fourth round: with 14 changes left under the 4% limit, no round can close the seven endpoints
  on the views that sign-off reads.

9. Run TE4: the ECO lane's views as tables, on TR13
===================================================

9.1 The ECO lane's views (run E2)
---------------------------------

Commit 62c16dc gives each data input's setup and hold check in the ECO lane's views as a table over
the input's own transition at 5, 20, 40, 70 and 100 ps, each point taken from the lane's own timing
with its derates at that transition, where the views of TE3 gave one value taken at the 100 ps pin
limit (section 8.1: that value read the fill path into ``u_lane_7`` 16 ps worse than flat timing,
whose wire reached the pin at 24.5 ps). The SS view keeps the 100 ps ``max_transition`` on every
data pin. The base revision's views are unchanged. Run E2 is the lane's ECO with these views,
made by ``make signoff`` of section 16 of Yarrow-SFB Top Closure: its netlist is E1's (sha256
``8283fc1d...``), and only the views differ.

.. code-block:: text

   SS  [INFO FLW-0126] 1460 input checks taken from the lane's timing with its derates, as tables over 5, 20, 40, 70, 100 ps of input transition
       at 100 ps 20.5 ps tighter than the model's own scalar on average (as TE3's views)
       [INFO FLW-0129] setup checks on average: -31.4 ps at 100 ps, -50.0 ps at 20 ps of input transition
   TT  setup checks on average: -37.8 ps at 100 ps, -52.5 ps at 20 ps
   FF  setup checks on average: -44.3 ps at 100 ps, -55.2 ps at 20 ps
   SIGNOFF PASS sfb_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
       setup +3.13 ps at SS, hold +9.47 ps at FF, power 37.04 mW (E1's figures)
   ECO CHANGES PASS (sfb_lane_eco): 89 of 27302 instances (0.33%), 89 swapped; 89 changes as the goal counts them
   SCAN SHIFT PASS (sfb_lane): 4 chains; TARGETS CHECK PASS (SLVT 2.1%)

The same commit counts the changes of the rounds as the sign-off goal ``eco_changed_cells`` does
(each kind of change of an instance once, so that a cell that is resized and then moved by
legalization counts twice), and round 2 makes no edit and routes nothing where round 1 has met
setup at SS.

9.2 The rounds on TR13
----------------------

Run TE4 is ``make top-eco`` (in the chain of ``make signoff``) on TR13, the top rebuilt on this
machine, whose base revision misses 937 ps by 1.0 ps (Yarrow-SFB Top Closure, section 16), with the
E2 views. It is not the ECO revision to sign off, since its base is not; it shows the rounds on the
new views.

.. code-block:: text

   0_base     slow  setup WNS   -24.7 TNS     -769.4   hold WNS    33.2 (ps)
              fast                                      hold WNS     1.2 (ps)
   eco headroom, sfb 0_base at 909 ps, SS: 124 violating endpoints, 1,278 of 33,643 instances on their paths (3.80%)

   round 1    [INFO FLW-0131] setup pass 0: 216 endpoints below 3.0 ps, 190 cells to SLVT, WNS -6.3 ps, TNS -6.3 ps
              1 endpoint still misses setup at SS; 190 swaps, 190 changes of at most 1,345 (0.56%)

   round 2    [INFO RSZ-0051] Resized 360 instances: 270 up, 0 up match, 0 down, 90 VT
   (edit)     sizing     slow  setup WNS     4.1 TNS        0.0 (ps), on the base extraction
              606 nets to route again; 618 changes as the goal counts them (1.84%), 498 distinct
              instances: 252 resized, 246 swapped, 120 moved

   round 2    detailed route 27 min at 8 threads, 0 violations
   (detail)   round2     slow  setup WNS   -16.1 TNS      -39.3   fast hold WNS 0.7 (ps)

   round 3    [INFO FLW-0161] round3 starts with 618 of 1345 changes used (498 distinct instances)
              [INFO FLW-0131] setup pass 0: 17 endpoints below 3.0 ps, 20 cells to SLVT, WNS 3.2 ps, TNS 0.0 ps
              round3     slow  setup WNS     3.2 TNS        0.0   hold WNS    33.1 (ps)
              round3     fast  setup WNS   292.5 TNS        0.0   hold WNS     0.7 (ps)
              638 changes as the goal counts them (1.90% of 33,643), 518 distinct instances:
              252 resized, 266 swapped, 120 moved; SLVT 9.5%

On the tables the base misses 909 ps at 124 endpoints (TR12c on TE3's scalar views: 554), and
round 1 spends 190 swaps where TE3's spent 1,138. Round 2's detailed route again moved the long
strip nets: four endpoints into ``u_lane_7`` fell to -16.1 ps (``lane_probe_key[19]``) and -13.6
ps (``lane_fill_data[10]``), and round 3 took them back with 20 swaps. The rounds end at +3.2 ps at
SS and +0.7 ps of hold at FF (``fill_data[106]`` into ``u_fill_demux/west_data[106]``, the base's
own worst hold path at 1.2 ps before the rounds) with 1.90% of the change limit's 4%.

Flat timing of TE4's top with its eight ECO lanes agrees with the views to 0.3 ps:

.. code-block:: text

   flat timing, mode func, corner SS, ECO revision: setup WNS 2.9 ps, hold WNS 30.3 ps
     group means 15.0 ps apart; u_lane_7's registers at 639.9 ps, the top's at 628.6 ps
   FLAT TIMING PASS (func SS, ECO revision)
   FLAT TIMING PASS (func FF, ECO revision): hold WNS 4.2 ps
   FLAT TIMING PASS (shift SS, ECO revision)
   FLAT TIMING PASS (shift FF, ECO revision): hold WNS 4.2 ps

The scan shift simulation (37 chains, 4,082 flops, 1,059 shift cycles, on TE4's netlist with the
ECO lane's) and the target checks (SLVT 9.5% of the top's cells and 3.0% of the block's, channels,
keep-out, routing layers, supply mesh, 0 of 1,404 ports off their edge) pass. TE4's sign-off run
was not made: its base (TR13) is replaced by TR13b, and run TE5 repeats the rounds there.

10. Run TE5: the ECO revision by ``make signoff`` on TR13b
===========================================================

Run TE5 is the top's ECO made by ``make signoff`` at commit 48464ec (Yarrow-SFB Top Closure,
sections 16 and 17) on TR13b, whose route ECO ends at setup +2.3 ps at 937 ps, with the E2 views:

.. code-block:: text

   0_base     slow  setup WNS   -25.6 TNS     -643.6   hold WNS    33.2 (ps)
              fast                                      hold WNS     1.2 (ps)
   eco headroom, sfb 0_base at 909 ps, SS: 75 violating endpoints, 567 of 33,643 instances on their paths (1.69%)

   round 1    [INFO FLW-0131] setup pass 0: 114 endpoints below 3.0 ps, 92 cells to SLVT, WNS -0.2 ps, TNS -0.2 ps
              92 changes of at most 1,345 (0.27%)

   round 2    [INFO RSZ-0051] Resized 289 instances: 218 up, 0 up match, 0 down, 71 VT
   (edit)     sizing     slow  setup WNS     6.5 TNS        0.0 (ps), on the base extraction
              452 nets to route again

   round 2    detailed route 25 min at 8 threads, 0 violations
   (detail)   round2     slow  setup WNS   -13.8 TNS      -69.3   fast hold WNS 1.9 (ps)
              412 changes as the goal counts them (1.22%), 328 distinct instances

   round 3    [INFO FLW-0131] setup pass 0: 17 endpoints below 3.0 ps, 17 cells to SLVT, WNS 3.9 ps, TNS 0.0 ps
   final      slow  setup WNS     3.9 TNS        0.0   hold WNS    33.1 (ps)
              fast  setup WNS   291.2 TNS        0.0   hold WNS     1.9 (ps)
              426 changes as the goal counts them (1.27% of 33,643; limit 1,345), 342 distinct
              instances: 194 resized, 148 swapped, 84 moved; SLVT 9.1%

Round 1 left one endpoint at -0.2 ps, so round 2 ran; its detailed route moved the long strip nets
into ``u_lane_7`` again (``lane_probe_key[63]`` at -13.8 ps, ``lane_fill_data[169]`` at -12.3
ps), and round 3 took them back with 17 swaps. The sign-off goal ``eco_changed_cells`` sums the
kinds of change, which is the rounds' count of 426 (342 distinct instances, 84 of them resized and
moved).

The own checks of TE5 (``make flat-timing-eco``, ``make scan-shift-top-eco`` and ``make
check-targets-top-eco`` in the same build folder):

.. code-block:: text

   FLAT TIMING PASS (func SS, ECO revision): setup WNS 3.1 ps, hold WNS 30.3 ps; group means 21.9 ps apart
   FLAT TIMING PASS (func FF, ECO revision): hold WNS 5.0 ps
   FLAT TIMING PASS (shift SS, ECO revision), FLAT TIMING PASS (shift FF, ECO revision): hold WNS 5.0 ps
   SCAN SHIFT PASS (sfb): 37 chains, 4082 flops, 1059 shift cycles
   TARGETS CHECK PASS (sfb, ECO revision): SLVT 9.1% of the top's cells, 3.0% of the block's

TE5's whole sign-off run (``signoff run signoff/sfb_eco.toml -j 7`` in ``make signoff``) had not
finished when this was written. It reads the pending list of commit 48464ec, whose sfb_eco rows
describe TE3, so a check that now passes under such a row fails as a stale row. The ECO revision
is to be made again on TR13c's base (commit f363ac2).

11. Runs TE6 and TE6b: the ECO revision on TR15, and rounds 4 and 5
===================================================================

The top's ECO revision was made again on run TR15, the base of the mended RTL (Yarrow-SFB Top
Closure, section 19), with the ECO lane of run E3. The rounds ran by hand, with the make recipes'
commands, in TR15's folder (build/sfb_eco from TR15's final files).

**Run TE6** (rounds 1 to 3, the scripts of commit 6a08cc0):

.. code-block:: text

   0_base     slow  setup WNS   -22.3 TNS    -1111.6   hold WNS    34.2 (ps)
              fast                                      hold WNS     1.5 (ps)
              193 violating endpoints, 2,196 of 33,633 instances on their paths (6.53%)
   round 1    [INFO FLW-0131] setup pass 0: 278 endpoints below 3.0 ps, 270 cells to SLVT, WNS -7.1 ps, TNS -7.1 ps
   round 2    [INFO RSZ-0051] Resized 437 instances: 327 up, 0 up match, 0 down, 110 VT
   (edit)     sizing     slow  setup WNS     4.9 TNS        0.0 (ps), on the base extraction
              no repeater (no path below 0 ps); 691 nets to route again
   round 2    detailed route 31 min at 8 threads: violations 6200, 228, 45, 5, 5, 0
   (detail)   round2     slow  setup WNS   -21.7 TNS     -116.8   fast hold WNS 1.6 (ps)
   round 3    [INFO FLW-0131] setup pass 0: 19 endpoints below 3.0 ps, 24 cells to SLVT, WNS -6.1 ps, TNS -6.1 ps
              776 changes as the goal counts them (2.31%)

Round 3 left one endpoint: ``u_lane_1``'s ``res_valid`` into the clock gate of port 1's result
queue (``g_port[1].u_result_queue/g_entry[1].u_gate/u_icg``), 530 um along the north strip to
the east edge through four BUFx6f, two BUFx12f, an AO21 and an OA211, all SLVT. It read +10.1 ps
on round 2's estimate and -6.1 ps once routed: round 2 had resized the AO21 (x1 to x2) and the
BUFx5 before it, legalization moved the AO21, and the nine-load net and the AO21's stage came
back 16 ps slower than the estimate, which reads the wires of the round before. The round's
swaps cannot mend a path whose cells are all SLVT, and the clock gate is frozen.

**Changes.** Commit 99e9eb7 lets round 2's buffering step take every path below the sizing's
10 ps margin, not only those below 0 ps. Commit b74f2da adds rounds 4 and 5: round 4 runs round
2's edits on round 3's database and round 2's extraction (which round 3's swaps keep true), so
that sizing and repeaters start from routed wires, and round 5 runs the swaps once more; round 4
makes no edit and routes nothing where round 3 met setup. Probe EC1, round 4's edit step on
TE6's database, crashed (signal 11 in ``PathExpanded::expand``) after its first repeater, since
an insertion invalidates the paths that ``find_timing_paths`` had returned; commit f7c05ec reads
every path first, and the probe then laid both repeaters and read +10.0 ps on its estimate.

**Run TE6b** (round 1 of TE6; rounds 2 and 3 with the scripts of commit 99e9eb7, rounds 4 and 5
and the final stage with those of commit f7c05ec; the changes of b74f2da and f7c05ec to round
2's script leave a round with one repeater as it was):

.. code-block:: text

   round 2    sizing  slow  setup WNS  4.9 (ps); repeater 1 before g_port[0].u_result_queue/place30081/A,
   (edit)     on a wire of 93.1 ps; edit slow setup WNS 10.1 (ps); 756 changes; 695 nets to route again
   round 2    detailed route 26 min at 8 threads: violations 6152, 221, 46, 2, 2, 0
   (detail)   round2     slow  setup WNS   -23.2 TNS     -112.0   fast hold WNS 1.7 (ps)
   round 3    25 swaps; round3     slow  setup WNS    -6.1 TNS       -6.1 (ps)   (the same endpoint)
   round 4    [INFO RSZ-0051] Resized 98 instances: 70 up, 0 up match, 0 down, 28 VT
   (edit)     sizing     slow  setup WNS     2.2 (ps)
              [INFO FLW-0160] repeater 1 before g_port[1].u_result_queue/wire31721/A, at (453.3, 282.8) um,
                              on a wire of 57.6 ps from g_port[1].u_result_queue/place29608/Y
              edit       slow  setup WNS    10.0 (ps); 866 changes; 153 nets to route again
   round 4    detailed route 23 min at 8 threads: violations 1719, 52, 12, 1, 1, 0
   (detail)   round4     slow  setup WNS   -10.3 TNS      -18.3   fast hold WNS 1.8 (ps)
   round 5    [INFO FLW-0131] setup pass 0: 4 endpoints below 3.0 ps, 6 cells to SLVT, WNS 4.1 ps, TNS 0.0 ps
   final      slow  setup WNS     4.1 TNS        0.0   hold WNS    34.2 (ps)
              fast  setup WNS   271.0 TNS        0.0   hold WNS     1.8 (ps)
              [INFO FLW-0140] ECO total: 713 of 33633 instances changed (2.12%): 2 added, 0 removed,
                              361 resized, 350 swapped, 157 moved
              870 changes as the goal counts them (2.59%, limit 1,345); SLVT 10.2%

Round 2's one repeater went to a path of port 0 at +4.9 ps; port 1's path stood at +10.1 ps,
above the margin, and came out of the route at -6.1 ps again. Round 4, on routed wires, sized
and buffered it, and the other paths that its route moved (-10.3 ps) came back with round 5's six
swaps.

The own checks of TE6b (``make flat-timing-eco scan-shift-top-eco check-targets-top-eco`` in the
same folder, with make told not to remake the final files):

.. code-block:: text

   FLAT TIMING PASS (func SS, ECO revision): setup WNS 4.2 ps, hold WNS 29.5 ps; group means 6.6 ps apart
   FLAT TIMING PASS (func FF, ECO revision): hold WNS 1.8 ps
   FLAT TIMING PASS (shift SS, ECO revision), FLAT TIMING PASS (shift FF, ECO revision): hold WNS 1.8 ps
   SCAN SHIFT PASS (sfb): 37 chains, 4082 flops, 1059 shift cycles
   TARGETS CHECK PASS (sfb, ECO revision): SLVT 10.2% of the top's cells, 3.6% of the block's

TE6b's whole sign-off run (``signoff run signoff/sfb_eco.toml -j 7 --record`` at commit 96fbb45,
whose pending list has no row left) wrote the revision's first figures to runs/signoff.csv, so
its record check had nothing to compare:

.. code-block:: text

   PASS  slack        36 of 36 items passed   (setup +4.1 ps at func SS, hold +1.8 ps at func and shift FF)
   PASS  electrical   13 of 13 items passed   (slew/func/SS: worst u_lane_4/fill_data[153] 0.0898 ns, at most 0.1)
   PASS  frozen       6 of 6 items passed     (logic, ports, pins, pin order, outline and clock tree: 0 changes)
   PASS  goals        6 of 6 items passed     (eco_changed_cells 870, at most 1345)
   PASS  lock, size, design, equiv, structure, rtl, bench, coverage, gatesim, mutants, grid,
         macros, lvs, placement, power (313.2 mW), parasitics, corners, clocks, constrained,
         exceptions (8), sdc, ir (1.52%), routing (0 violations, 809.7 mm), drc, levels
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sfb_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

With the lane's run E3, TE6b is the ECO revision of the mended RTL. TE6b's SIGNOFF PASS comes
from a sign-off run outside ``make signoff``.
``make handoff-eco`` assembles it (runs TE6b and E3 by their netlists). The rounds ran by hand on
TR15; ``make signoff`` of one commit has not run them in its chain.
