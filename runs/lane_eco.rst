====================
Yarrow-SFB Lane ECO
====================

1. Start
========

The ECO revision runs the lane at 909 ps (1,100 MHz). It starts from the base lane's routed database
of run R4, which make builds as ``build/sfb_lane/6_final.odb`` and which gives SIGNOFF PASS at 937 ps.
``make lane-eco`` copies that database and its SPEF into ``build/sfb_lane_eco`` and runs each round,
the final files, the GDS and the three timing views there. The base stages, RTL and constraints are
unchanged, so make still rebuilds the base database.

The locked limits hold the setup uncertainty to at least 28.1 ps, which is 3% of 937 ps. At 909 ps,
3% is 27.3 ps, and the sign-off's sdc check failed on it:

.. code-block:: text

   FAIL  sdc          19 of 20 items passed, 94 s
           fail uncertainty/func: clk setup: 0.02727 ns (above 0 and at least 0.0281)

The ECO's functional mode therefore reads a second SDC after the base one, which keeps 28.1 ps as
the floor. The port budgets keep their shares of the period. At 909 ps with that floor, the base
lane timed as follows in the round's own session, on the base extraction:

.. code-block:: text

   base       slow  setup WNS   -21.8 TNS     -955.7   hold WNS    17.6 TNS      0.0 (ps)
   base       fast  setup WNS   140.1 TNS        0.0   hold WNS     9.5 TNS      0.0 (ps)

At 27.3 ps of uncertainty the same database reads -21.0 ps and -869.8 ps over 100 endpoints. The
failing endpoints are the coordinate banks' address and enable pins at the end of the
window-advance loop, the credit counter, the probe queue count, the pointer table's front clock
gate enables and the search unit's held state.

2. Round 1: threshold swaps
===========================

Round 1 moves cells on the failing paths to SLVT. Each pass takes the worst path to every endpoint
within 3 ps of failing and ranks the cells on them by their delay times the number of those paths.
Cells are taken in that order while some path through them still lacks slack, and each goes
straight to SLVT, so one change buys the most delay. Registers, clock gates and clock tree cells keep
their flavor. Every flavor of a cell has the same footprint and pins, so no cell moves and no wire
changes. The routed database stays legal and its SPEF stays true, and the round needs no placement
or routing step. Thirteen passes closed setup:

.. code-block:: text

   [INFO FLW-0131] setup pass 0: 122 endpoints below 3.0 ps, 27 cells to SLVT, WNS -18.4 ps, TNS -163.7 ps
   [INFO FLW-0131] setup pass 6: 8 endpoints below 3.0 ps, 6 cells to SLVT, WNS -1.4 ps, TNS -1.4 ps
   [INFO FLW-0131] setup pass 12: 1 endpoints below 3.0 ps, 1 cells to SLVT, WNS 3.1 ps, TNS 0.0 ps
   [INFO FLW-0135] round 1: 89 setup and 0 hold swaps made
   [INFO FLW-0136] changed against the base: 89 of 27302 instances (0.33%, limit 4%): 0 added, 0 removed, 0 resized, 89 swapped, 0 moved
   [INFO FLW-0137] SLVT: 560 of 27298 cells (2.1%, limit 32%)

Of the 89 cells, 68 were RVT and 21 LVT. 78 are in the search unit, 3 in the pointer table, 2 in the
probe queue and 6 are repair buffers at the lane's top level. No hold path fell below the base
revision's 9.5 ps at FF, so the round's hold step swapped nothing.

3. Results
==========

The final stage wrote the database, DEF, netlist and GDS, extracted the lane again and timed it.
The new SPEF equals the base one on every net and differs only in the cell names that it prints
beside the swapped cells' pins.

.. code-block:: text

   final      slow  setup WNS     3.1 TNS        0.0   hold WNS    17.6 TNS      0.0 (ps)
   final      fast  setup WNS   140.1 TNS        0.0   hold WNS     9.5 TNS      0.0 (ps)
   [INFO FLW-0140] ECO total: 89 of 27302 instances changed (0.33%): 0 added, 0 removed, 0 resized, 89 swapped, 0 moved

The figures before and after the ECO are given in the table below. Timing is at 909 ps with 5% OCV,
28.1 ps of setup uncertainty and the SRAM's 10% typical-only derate.

==========================  ===================  ===================  ====================
Figure                      Base (R4) at 909 ps  After round 1        Sign-off timing
==========================  ===================  ===================  ====================
Setup WNS, SS (ps)          -21.8                +3.1                 +3.1
Setup TNS, SS (ps)          -955.7               0                    0
Setup WNS, TT (ps)                                                    +95.7
Hold WNS, FF (ps)           +9.5                 +9.5                 +9.5
Hold WNS, TT (ps)                                                     +17.2
Changed instances           0                    89 (0.33%)           89 resized, 0 moved
Running total               0                    89 of at most 1,092
SLVT cells                  471 (1.7%)           560 (2.1%)
Power, workload (mW)        36.5 at 937 ps                            37.0 at 909 ps
==========================  ===================  ===================  ====================

The interface timing of the lane did not change, because every swapped cell lies on a path between
the lane's own registers and banks. The ECO's views differ from the base ones only in the last digit
of the clock tree path at SS and FF (277.39060 against 277.39059 ps at SS), and the LEF is the same.

4. Checks
=========

The first ``signoff run signoff/sfb_lane_eco.toml -j 3``, on commit 9b3d626, passed every check but
record, which failed because runs/signoff.csv had no row of the new configuration yet:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sfb_lane_eco: run once with --record, and commit it
   SIGNOFF FAIL sfb_lane_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

The same run with ``--record`` on the same database wrote the 16 figures and signed the ECO lane
off:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 103 s
           note: compared only with scan_en = 0
   PASS  frozen       6 of 6 items passed, 107 s
   PASS  slack        36 of 36 items passed, 345 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sfb_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

A plain run through ``make signoff-lane-eco`` on commit c308e3d, which compares the figures with
that record, gave the same verdict with record passing:

.. code-block:: text

   SIGNOFF PASS sfb_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   sfb_lane_eco: signoff exit 0, verdict PASS

The frozen check found no change of logic, ports, pins, pin order, outline or clock tree against the
base database, and counted 89 resized cells, none added, removed or moved, and no net rerouted.
Equivalence with the base revision's synthesized netlist was proved in functional mode. The drc
check passed with no violation (40 of 200 windows), lvs and grid passed, and the static drop was
0.44% against the lane's 0.75%. Sign-off's figures are those of the flow to within 0.1 ps: setup
+3.1 ps at SS and hold +9.5 ps at FF. The port registers lie within 31.0 ps of the mean clock
arrival (limit 45.5 ps).

The project's own checks passed on the ECO database. The target checks gave SLVT 2.1% (560 of
27,298 cells), utilization 53.4%, no net above M6 and every pin on its edge. The scan shift
simulation passed through all four chains of 1,101 flops. The change count passed with 89 of at
most 1,092 instances, and failed as it must on its planted fault, which moves 1,100 more cells to
LVT (1,189 changed).

5. Not run
==========

* No placement or routing step ran: the round changed no footprint, place or net.
* The lock check was not applicable in the working tree used for these runs, which has no locked
  folder beside it. The included limits file equals the locked one.
* The top's ECO at 909 ps and flat timing of the ECO revision were not run. The top reads the ECO
  lane's views from ``build/sfb_lane_eco/views``.
* ``make signoff`` does not yet build or judge the ECO revision.
