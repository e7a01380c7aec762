======================
Yarrow-SFB Lane Route
======================

1. First routed lane (R1)
=========================

The back-end stages (scan stitching by location, clock tree with the SRAM clock pins on the register
tree, setup and hold repair, global and detailed routing with antenna repair, extraction and GDS)
were first run on the lane of the first lane RTL, which is older than commit 46261a7. The figures
are therefore those of a superseded netlist and are kept to judge the stages, not the design.

.. code-block:: text

   final      slow  setup WNS    -4.2 TNS       -4.2   hold WNS    23.4 TNS      0.0 (ps)
   final      fast  setup WNS   227.4 TNS        0.0   hold WNS     0.9 TNS      0.0 (ps)
   [INFO ANT-0002] Found 0 net violations.

Detailed routing took 29 minutes on 8 threads and left two M4 spacing markers, one on each side of
the lane, where the value banks abut the coordinate banks:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_coord_bank_0/u_macro net:value_rdata\[0\]
       bbox = (17.7760, 155.7600) - (17.8000, 155.8080) on Layer M4

The value banks' lowest pins sit on the coordinate banks' M4 obstruction edge. A gap of one row
pair (1.08 um) between the stacked banks is the fix for the next floorplan. The four scan chains
were stitched by location (chain 0 holds 1,021 flops and inverts, since SDFH has only QN).

2. Current lane routed (R2)
===========================

The lane of commit 46261a7, placed by the flow of commit d0348cc with the 1.08 um gap between the
stacked banks, was taken through scan stitching, clock tree, routing, a threshold-swap ECO on the
routed database, GDS and the hand-off views. Timing below is at SS for setup and FF for hold, with
5% OCV and the locked uncertainty. The stage figures use the flow's estimates, and the routed ones
use extracted parasitics.

The four chains hold 1,101 flops each. The clock tree clocks the free registers about 410 ps after
the port at SS, because the tree builder delays them to match the gated branches, and it feeds each
bank from that tree 54 to 64 ps ahead of its source registers. Setup repair after the tree needed
13 buffers and 310 resizes (269 of them threshold swaps), and hold repair inserted 1,761 buffers.
Of the routed lane's 1,969 hold buffers, 357 drive bank write data directly (50 ps of hold at every
corner), 354 drive scan inputs and 127 flop data pins, and the rest drive logic.

.. code-block:: text

   tree       slow  setup WNS  -449.2 TNS   -16675.9   hold WNS  -410.3 TNS -102429.8 (ps)
   repaired   slow  setup WNS     0.1 TNS        0.0   hold WNS    23.9 TNS      0.0 (ps)
   repaired   fast  setup WNS   139.7 TNS        0.0   hold WNS    11.6 TNS      0.0 (ps)

The pointer table's clock gate enable, the remaining miss of R1, is not near critical on this RTL.
Its gate is clocked about 180 ps ahead of the registers that drive ``u_pointers/u_table_gate``
ENA, and the path still has 125 ps of slack after the tree (123.5 ps routed). The closest gate
enables are those of ``g_front``, at 5.6 ps.

Global routing found no overflow (M3 the fullest at 40%) and read -49.6 ps, which repair at global
route brought to 0.0 ps with 226 resizes, 8 buffers and 208 hold buffers. Detailed routing took
24.6 minutes on 8 threads and ended clean, with no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Extraction then showed four endpoints short, all from the search unit's ``shrink_select`` to the
credit register and the probe queue's count:

.. code-block:: text

   final      slow  setup WNS    -4.2 TNS      -11.6   hold WNS    17.6 TNS      0.0 (ps)
   final      fast  setup WNS   150.7 TNS        0.0   hold WNS     0.8 TNS      0.0 (ps)

These were closed by an ECO stage on the routed database (``make lane-route-eco``). It times the
routed lane on its own extraction and moves the slowest cell of each path within 5 ps of failing
to the next faster threshold, until none is left. Flavors share their footprint and pins, so no
wire changes. ``repair_timing`` could not be used for this, because its threshold swap crashed in
the global router's callback on a database read from disk:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

The extraction runs in a session of its own, because ``extract_parasitics`` drops the router's
patches from the database that the ECO writes. Eight cells were swapped (five to LVT, three to
SLVT). The figures before and after the ECO are given below.

=====================  ==============  =============  ================
Figure                 Before the ECO  After the ECO  Sign-off timing
=====================  ==============  =============  ================
Setup WNS, SS (ps)     -4.2            +5.4           +5.4
Setup TNS, SS (ps)     -11.6           0              0
Hold WNS, FF (ps)      +0.8            +0.8           +0.8
Setup WNS, TT (ps)                                    +106.0
Hold WNS, TT (ps)                                     +17.2
SLVT cells             463 (1.7%)      466 (1.7%)
=====================  ==============  =============  ================

The routed lane's other figures, read by ``signoff run`` on the final database, are given in the
next table.

=========================  ====================================================
Figure                     Value
=========================  ====================================================
Cells                      27,298 placed (24,327 synthesized), 2,362 taps
Cell area, utilization     3,872 um2 of cells, 5,618 um2 of banks, 53.4%
Die                        76.464 x 243.0 um
Wire length                216,208 um on M2 to M6 (M6: 117 um), 287,952 vias
Clock latency, mean        319 ps at SS, 234 ps at TT, 189 ps at FF
Clock skew, port skew      79.6 ps, 30.6 ps
Power, IR drop             36.5 mW (32.1 mW of it the banks), 0.43% (2.7 mV)
=========================  ====================================================

The worst hold path is a value bank's write data at FF. The clock tree stage set the bank's lead
over its source registers (55 ps) at SS with estimated parasitics. At FF on the routed lane the
bank's clock arrives 6.8 ps after that of the register below, so only 0.8 ps remains:

.. code-block:: text

   u_values/g_write[1].data[63]$_DFF_P_ -> u_value_bank_1/u_macro wd_in[63]    0.8   slack (MET)

The views were written in one session a corner from the final database, without the input
drivers. Each carries the clock tree path of the lane's clock pin, to which the top balances its
tree, as listed below (rise, ps).

======  ==================  ==================
View    Shortest tree path  Longest tree path
======  ==================  ==================
SS      181.3               308.6
TT      142.8               236.5
FF      120.5               196.0
======  ==================  ==================

The stage times on 8 threads and their peak memory are listed below.

===================  =========  ===========
Stage                Time       Peak memory
===================  =========  ===========
Scan stitching       3 s        0.2 GB
Clock tree, repair   4.0 min    1.2 GB
Routing              29.8 min   14.3 GB
Route ECO            0.8 min    1.7 GB
Finish, GDS          0.9 min    1.6 GB
Views, 3 corners     1.0 min    1.1 GB
===================  =========  ===========

3. Sign-off of R2
=================

``signoff run signoff/sfb_lane.toml`` on R2 (10.4 minutes on 8 cores, 8.1 GB) ended in
``SIGNOFF PASS sfb_lane: 27 passed``, with frozen, antenna (the kit has no antenna rules),
rebuilt, levels, goals, faults and record not applicable. A first run without DRC failed in three
ways, each fixed before the passing run:

* ``equiv`` and ``rtl`` compared the stitched ``scan_out`` ports and the scan flops' next states
  with the RTL's tied outputs. The configuration now lists the scan ports as inserted at layout,
  with ``scan_en`` held at 0.
* ``structure`` found ``credit_count[2:0]`` constant. The lane counts credit in whole words and
  keeps the 13-bit entry count at its port, so the configuration allows these three outputs.
* ``mutants`` caught 25 of 30 (83.3%, at least 85%), one survivor being a clock gate's scan
  enable stuck at 0. With ``scan_en`` held as inserted, the tool set five drawn mutants aside by
  its rule for scan mode and idle RAM pins and drew others, and the set then gave 26 of 30 (86.7%)
  and 18 of 20 in control logic (90%). Four survivors remain in the search unit, and two in
  control logic (``outcome_advance``, ``open_close``).

The DRC deck found no violation in 40 of the die's 200 windows, beside 12,887 markers in rules
that stock blocks also break. The figures of the passing run were recorded in the run figures file
with ``--record``.

4. Hold margin at FF (R3)
=========================

R2 met hold at FF by 0.8 ps, and 46 endpoints, all bank write data pins, were within 8 ps. The
lane needs more than the 4 to 6 ps by which hold inside a block reads worse in flat timing, so R3
takes the worst hold margin at FF to at least 8 ps on R2's routed database. Scan stitching, the
clock tree and routing were not run again.

The loss comes from the parasitics that hold repair uses. On a global-route estimate redone from
the database saved at global route, the value bank's write data had 16.3 ps, and extraction took
15.5 ps of it. The estimate reads the gated register tree 23.8 ps slower at FF than extraction
does, but the bank's own feed of five buffers on 60 um hops only 12.2 ps slower. The bank's lead over its write data
registers therefore shrinks by about 11 ps once routed. The worst path at FF is listed below (ps).

=====================================  ===================  =========
Point                                  Global-route est.    Extracted
=====================================  ===================  =========
``g_write[1].data[63]`` clock pin      188.8                165.0
Register output to ``wd_in[63]``       69.5                 65.6
``u_value_bank_1`` clock pin           184.0                171.8
Hold slack                             16.3                 0.8
=====================================  ===================  =========

The extracted leads of the banks over the mean of their source registers were 44, 40, 30 and
21 ps at FF, against 66, 57, 55 and 40 ps at SS. The coordinate banks cannot take an earlier
clock, because their address pins close the window loop at SS with 5.8 and 8.3 ps. A trial swap
of their feeds took that to -5.1 ps.

A hold step was therefore added to the routed-database ECO (``flow/route_eco.tcl``), after the
setup swaps, and it works on the extracted parasitics by threshold swaps alone, so no wire
changes. A bank whose input hold at FF is below 10 ps takes SLVT on its own feed buffers, unless
its input setup at SS then falls below the 5 ps setup margin. Passes then move the first cell of
every data path below 10 ps at FF, the launching register included, to the next slower
threshold, and undo any swap that leaves a setup path through the cell below the margin. The
stage log reads:

.. code-block:: text

   [INFO FLW-0102] u_coord_bank_0/u_macro: 0 of 3 feed buffers swapped, input hold 3.2 ps at FF, setup 5.8 ps at SS
   [INFO FLW-0102] u_coord_bank_1/u_macro: 0 of 3 feed buffers swapped, input hold 7.6 ps at FF, setup 8.3 ps at SS
   [INFO FLW-0102] u_value_bank_1/u_macro: 5 of 5 feed buffers swapped, input hold 8.9 ps at FF, setup 463.4 ps at SS
   [INFO FLW-0103] pass 0: 93 paths below 10.0 ps at FF, 93 cells swapped, 0 undone, hold WNS 9.5 ps
   [INFO FLW-0103] pass 1: 8 paths below 10.0 ps at FF, 7 cells swapped, 0 undone, hold WNS 9.5 ps
   [WARNING FLW-0104] 1 endpoints stay below 10.0 ps of hold at FF

The step swapped 105 cells: the five feed buffers of ``u_value_bank_1`` to SLVT (its clock moves
from 171.8 to 163.7 ps at FF), 95 scan flops from LVT to RVT (93 of them the banks' write data
registers) and five ``fill_data`` input buffers from LVT to RVT. The one endpoint left below
10 ps is ``u_coord_bank_0`` ``wd_in[115]`` at 9.5 ps, whose path holds only RVT cells. The figures
before and after the hold step are given below. Sign-off figures are from ``signoff run
signoff/sfb_lane.toml``, and the stage figures from the ECO's own extraction, which sign-off
matches.

==============================  ===============  ===============
Figure                          R2               R3
==============================  ===============  ===============
Setup WNS, SS (ps)              +5.4             +5.5
Setup TNS, SS (ps)              0                0
Setup WNS, TT (ps)              +106.0           +106.0
Hold WNS, FF (ps)               +0.8             +9.5
Hold WNS, TT (ps)               +17.2            +17.4
Hold WNS, SS (ps)               +22.3            +22.3
Endpoints below 8 ps, FF        46               0
Endpoints below 12 ps, FF       235              96
Cells swapped in the ECO        8                113
SLVT cells                      466 (1.7%)       471 (1.7%)
DRC violations                  0                0
Power (mW)                      36.54            36.55
==============================  ===============  ===============

The shift mode gives the same hold figures at every corner. Of the 96 endpoints still below 12 ps
at FF, 73 are bank write data pins, 22 scan inputs and one a flop's data input.

``signoff run signoff/sfb_lane.toml --out build/signoff/sfb_lane.hold`` (12.1 minutes on 6 cores)
ended in ``SIGNOFF PASS sfb_lane: 28 passed``, with frozen, antenna, rebuilt, levels, goals and
faults not applicable. The stage times on 6 threads are listed below.

===================  =========  ===========
Stage                Time       Peak memory
===================  =========  ===========
Extraction for ECO   0.2 min    0.3 GB
Route ECO            0.8 min    1.7 GB
Finish, GDS          1.1 min    not measured
Views, 3 corners     1.3 min    not measured
===================  =========  ===========

The flow files were brought to those of commit 22313ca before the run. Its placement, abstract
and common stage files differ from those that built R2 only in the top's repair, the placed
lane's timing model, the bump lattice and a ``global_connect`` at the end of placement, which
routing repeats. The stages up to routing
were therefore not run again (``make -o build/sfb_lane/5_route.odb``), and a plain ``make`` will
rebuild the lane from its floorplan.

5. Rebuilt from the checkout (R4)
=================================

The lane was then rebuilt in a clean build folder from the committed files of commit 4ffb468,
from synthesis to views, and ``signoff run signoff/sfb_lane.toml`` was run on it. The detailed
route came out slightly different from R2's (-3.3 ps before the ECO against -4.2 ps), since the
earlier stages were rerun with the later common stage files. The whole run passed:

.. code-block:: text

   SIGNOFF PASS sfb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=============================  ==========  =========
Figure                         R3          R4
=============================  ==========  =========
Setup WNS, SS, both modes      +5.5 ps     +6.2 ps
Hold WNS, FF, both modes       +9.5 ps     +9.5 ps
DRC violations                 0           0
Utilization                    53.4%       53.4%
IR drop                        0.43%       0.43%
Power                          36.55 mW    36.55 mW
=============================  ==========  =========

The mutation figures of that run (26 of 30, 18 of 20 in control logic) predate the bench cases of
commit 0d9afb7, which catch 29 of 30 and 20 of 20 in a run of the mutation check alone.

6. Rebuilt on a new machine (R6, E1 again)
==========================================

Run R6 rebuilt the lane from this checkout (commit e9e456a's flow, whose lane stages are those of
R4) in an empty build folder on a replaced machine, with ``make lane-views``, about 95 minutes on 8
threads. Its final netlist has R4's sha256 (``d8013659...``), and ``make lane-eco`` on it gave the
ECO netlist of run E1 (``8283fc1d...``).

.. code-block:: text

   make signoff-lane (R6):              SIGNOFF PASS sfb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run --record (R6):           SIGNOFF PASS sfb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.006186 hold_slack_ns=0.009465 power_mw=36.548 wire_length_um=2.1621e+05
   make signoff-lane-eco (E1 rebuilt):  SIGNOFF PASS sfb_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make scan-shift-lane, check-targets-lane, scan-shift-lane-eco, check-targets-lane-eco: pass

The recorded figures equal R4's, so ``runs/signoff.csv`` is unchanged.

7. Not done
===========

No flat timing was run, so the lane's 9.5 ps at FF has not been compared with the lane's hold
inside the top. The scan shift simulation (``make scan-shift-lane``) passed on R4's netlist, four inverting chains
of 1,101 flops with 65 bits compared on each, and the target check (``make check-targets-lane``)
passed on R4's database: 53.4% utilization, 1.7% SLVT (471 of 27,298 cells), no net above M6 and
all 480 ports on their edges and layers. The setup swaps of the ECO look
up cells by their database name, which carries escaped brackets, so cells with bus indices in
their names are never chosen there. The hold step converts names through the timer and is not
affected.
