===================
Yarrow-SFB Top ECO
===================

1. Start
========

The ECO revision runs the top at 909 ps (1,100 MHz), with ``axi_clk`` at 1,818 ps. It starts from
the best routed top, run TR2b (Yarrow-SFB Top Closure, section 7), whose final files are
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
