# Yarrow-SFB

Yarrow-SFB is the sparse fiber buffer of a sparse tensor core: it holds the B-operand fibers of
inner-product sparse matrix multiply as sorted 16-bit coordinates with BF16 values, searches them by
coordinate with probe keys that the streamer broadcasts, and sends the matching values to the MAC
array. Eight identical hardened lanes (`sfb_lane`), each a 4,096-entry buffet in four 256x128 SRAMs,
sit in one row in the top level (`sfb`), which holds the fill demux, the probe broadcast, the credit
manager, eight 92-bit result ports and an AXI4-Lite register slave. The target is ASAP7 at 1,067 MHz,
then 1,100 MHz by timing ECO. The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour is [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and what chip integration needs is
[doc/integration.rst](doc/integration.rst).

![Routed top, 670.0 x 335.3 um, with its eight lanes (run TR2b)](runs/sfb_routed.png)

The design is **not signed off**. The lane is routed, rebuilt from this checkout, and its whole
`signoff run` gives SIGNOFF PASS (run R4, commit 41a0979); its 1,100 MHz ECO also gives SIGNOFF
PASS (run E1). The best routed top is run TR2b: the routed database of run TR2 (flow of commit
8f203ee) taken through the route ECO and GDS stages of commit 648f547 in a folder of its own, so a
rebuild from this checkout does not reproduce it. Its whole `signoff run` (commit 29e5e30, with the
current pending rows) gave SIGNOFF OPEN: 27 checks passed, and slack and electrical are open.
The two top runs on the later flow fixes were stopped before routing (TR3 after the tree at
-308.3 ps, TR4 in a global route that did not converge), so no routed top carries them yet
(Yarrow-SFB Top Closure, sections 4 and 6). The figures below come from commit 9bb0a96's records.
The RTL is frozen (Yarrow-SFB Specification, section 16).

## Targets and results

The table below gives each target of the specification against the measured figure, with the run
that produced it. Runs are recorded in [runs/runs.rst](runs/runs.rst). Timing at placement uses
estimated parasitics and ideal clocks, and every timing figure rests on the typical-only SRAM view
with its 10% derate, so the placement figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Search rate, sustained workload | at least 31.5 searches a cycle | 32.0 | `signoff` bench, +test=workload, commit 96ab0eb |
| Fill rate in the same phase | at least 7.875 nonzeros a cycle | 8.0 | same |
| Probe to result latency | at most 8 cycles | 7 | `signoff` bench, +test=latency, commit 96ab0eb |
| Probe to credit latency | at most 5 cycles | 5 | same |
| Bench runs on RTL | 12 runs pass | 12 of 12 pass | `make test` on a clean clone of commit 3b16d4e with an empty HOME (about 7 minutes) |
| Line and branch coverage, top | at least 90% | 100% of 571 lines and 210 branches | `make test` (coverage), commit b64e7e0 |
| Mutants caught, top | 85%, and 70% in control logic | 29 of 30, 20 of 20 (one survivor, below) | `make test` (mutants), commit b64e7e0 |
| Mutants caught, lane | 85%, and 70% in control logic | 29 of 30, 20 of 20 (one survivor, below) | `signoff run signoff/sfb_lane.toml --only mutants`, commit 55a25fe |
| Cells, whole block | about 200,000 | 213,100 synthesized (8 x 24,327 + top) | run L3, T1 |
| Lane count `NUM_LANES` | 8 planned, 6 accepted | 8 (6 lanes would give about 161,000) | run L3, T1 |
| Lane utilization | 53% | 53.4% routed | run R4 |
| Lane setup at placement, SS | WNS no worse than -47 ps | +0.4 ps | run L5 |
| Top setup at placement, SS | WNS no worse than -47 ps | +1.7 ps | run T10 |
| Top after the clock tree, estimated | setup and hold 0 ps | setup -17.3 ps (SS), hold +12.0 ps (FF) | run C12 |
| Top global route | no overflow | 0 overflow (TR2); TR4 did not converge (1,247 overflows in probe G2) | runs TR1, TR2, TR4 |
| Top setup and hold, routed (flow extraction) | 0 ps | setup -8.1 ps (SS), hold +10.2 ps (FF) | run TR2b |
| Top DRC, antenna | no class beyond a stock block's | 0 router violations, 0 antenna (TR2); `signoff` drc 0 violations (TR1) | runs TR1, TR2 |
| Lane setup, routed, SS (both modes) | 0 ps | +6.2 ps | run R4 |
| Lane hold, routed, FF (both modes) | 0 ps | +9.5 ps | run R4 |
| Lane DRC, antenna | no class beyond a stock block's | 0 violations, 0 antenna | run R4 |
| Lane `signoff run` | SIGNOFF PASS | SIGNOFF PASS (27 checks passed) | run R4, `signoff run --record` on commit 41a0979 |
| Lane scan shift simulation | every chain shifts | 4 chains of 1,101 flops pass | `make scan-shift-lane` on run R4's netlist |
| Lane target checks | utilization, SLVT, layers, pin edges | pass (53.4%, 1.7% SLVT, nothing above M6) | `make check-targets-lane` on run R4 |
| Channels between lanes | at most 12 um | 1.728 um (gaps of 1.73 um) | `scripts/check_targets.tcl` on run TR2b |
| Keep-out 25 x 25 um | no cells, no M1 to M5 | 0 cells, 0 nets with M1 to M5 inside | `scripts/check_targets.tcl` on run TR2b |
| SLVT share | at most 32% of cells | lane 1.7%, top 6.9%, block 2.4% | `scripts/check_targets.tcl` on run TR2b |
| Static IR drop | 0.75% lane, 2.25% top | lane 0.43% (routed); top 1.51% (`signoff` ir on run TR1) | run R4; run TR1 |
| Top `signoff run` | SIGNOFF PASS | SIGNOFF OPEN on TR2b: 27 passed (drc, lvs, ir, power, clocks, macros, routing and the rest); slack open (setup -7.0 ps at SS on 3 endpoints, hold passes) and electrical open (784 lane pins over the view's 100 ps limit at SS, 62 to 67 pins over 320 ps at TT and FF) | `signoff run signoff/sfb.toml --record` on run TR2b, commit 29e5e30 |
| Flat timing | setup and hold 0 ps | fails: setup -55.3 ps (func, SS), hold -5.0 ps (func, FF); shift passes at SS and FF; register group means within 24.0 ps at SS (TR2: 34.9 ps) | `scripts/flat_timing.tcl` on run TR2b |
| Top scan shift simulation | every chain shifts | 37 chains, 4,082 flops pass | `scripts/scan_shift_sim.py` on run TR2b |
| Top target checks | SLVT, channels, keep-out, layers, pin edges | pass | `scripts/check_targets.tcl` on run TR2b |
| Lane ECO revision at 1,100 MHz | SIGNOFF PASS, at most 4% of instances changed, SLVT at most 32% | SIGNOFF PASS: setup +3.1 ps (SS), hold +9.5 ps (FF), 89 of 27,302 instances (0.33%) swapped to SLVT, SLVT 2.1% | run E1, `signoff run signoff/sfb_lane_eco.toml --record` |
| Top at 909 ps before any ECO | within reach of 4% of instances | setup -30.6 ps, 207 endpoints, 1,628 cells on their paths (5.0%, an upper estimate) | `scripts/eco_headroom.tcl` on run TR2b |
| Top ECO revision at 1,100 MHz | SIGNOFF PASS, at most 4% of instances changed | not signed off: round 1 setup -31.4 ps (SS, 5 endpoints), hold +9.5 ps (FF), 285 of 32,884 instances (0.87%) swapped, SLVT 7.8% | run TE1, `signoff run signoff/sfb_eco.toml --only timing,frozen,equiv` |

Each level's mutation run leaves one survivor, listed here as a weakness of the bench. In the
lane, mutant 28 lets a closing shrink also apply the shrink-free update to the pointer table; the
closing update takes priority for the credit, and the moved start is used only as the address of
an unused read, so the ports cannot show it without breaking streamer rule P3. In the top, the
probe broadcast's lane-valid register with its reset stuck inactive is not visible at the ports
under the specification's rules, because that register loads `probe_valid` only through a ready
register that the same reset clears, and a reset of at least the minimum length keeps the
synchronizer's output low until then.

The lane's hold margin at FF is 9.5 ps. Flat timing can read hold inside a block a few picoseconds
worse than the block alone. On run TR2 flat timing read setup -82.1 ps into `u_lane_7` against
-14.3 ps on the lane's view, for two reasons: the view's checks were taken at no input slew, and
the tree aligned the lane's latest register, not its registers' mean, with the top's (Yarrow-SFB Top
Closure, section 2). Both are fixed in the views and the clock balance, and TR2b reads -55.3 ps
flat. The lane's SS view now takes its data inputs at 100 ps and limits them to it, which TR2's
placement did not know, so TR2b breaks that limit on 784 lane pins at SS.

The ECO revision's constraints keep the locked setup uncertainty of 28.1 ps on `clk` at 909 ps,
0.8 ps above its 3% share, because the locked limits set that floor for the period of either
revision.

## Status

Closed:
- specification, interface specification and review table (findings R1 to R12 and S1 to S6);
- RTL freeze (Yarrow-SFB Specification, section 16);
- Murphi models of the buffet protocol and the lane pipeline (`make model`, outside CI);
- full RTL of both levels; self-checking testbench with reference model, 12 runs passing;
- constraints by mode and level; flow through global placement at both levels, both within target;
- the lane through scan stitching, clock tree, routing, route ECO, GDS and views, signed off
  (run R4), with its scan shift simulation and target checks passing;
- the top's scan stitching, clock tree, routing, route ECO with its clock balance, and GDS with the
  lanes merged (runs TR1, TR2, TR2b), with its scan shift simulation and target checks passing;
- whole top runs with every miss on a row of signoff/pending (TR1; TR2b, see the table);
- the cause of the closed M7 over the lanes (the global router blocks its top layer over a macro
  that obstructs the layer below) and its fix in the route stage (probe G1);
- the lane's view carries its registers' mean insertion and a 100 ps data pin slew at SS, and the
  top's clock balance aligns the lanes and each gated branch (flat timing of TR2b: register group
  means within 24.0 ps, against 34.9 ps);
- the route ECO's setup pass reaches cells in bracketed hierarchies;
- both routed levels timed at 909 ps (`make eco-headroom`), and the lane's ECO at 1,100 MHz signed
  off (run E1, 89 cells swapped);
- the top's floorplan checked in CI with nine planted faults; the hand-off target (`make handoff`)
  and the integration notes;
- four-state reset simulation (`make reset-x`), seen to fail with `RESET_X_FAULT=result_valid`;
- own checks written and seen to fail on planted faults: scan shift simulation, target checks, flat
  timing (`make own-check-faults`), ECO change count (`make check-eco-changes-fault`).

Open (each check is listed in signoff/pending):
- the top's setup on TR2b: -7.0 ps at SS in sign-off, from `res_ready[5]` to a copy of a port 5
  queue clock gate that placement left over the lanes;
- where the result queues stand: placement leaves parts of some queues over their lanes (TR3:
  -308.3 ps after the tree), and moving them all into the east strip overflowed it (TR4);
- slew on TR2b: the 100 ps limit of the lane's data pins, which TR2 was placed and routed without,
  and 62 to 67 pins over 320 ps on nets routed between two lanes while M7 was closed; no routed top
  yet has M7 open over the lanes;
- flat timing of TR2b: setup -55.3 ps into `u_lane_7` (its registers 24 ps ahead of the top's),
  hold -5.0 ps at FF;
- the top's margin at 909 ps (5.0% of its instances on failing paths, against the ECO's 4%);
- the top's ECO revision at 1,100 MHz: round 1 (run TE1, threshold swaps on TR2b) leaves setup
  -31.4 ps at SS on two south-strip fill nets and one result queue gate enable, which need a round
  with buffering and rerouting;
- `make signoff` of both revisions from a clean checkout, and release 1.0.

## Use

The project needs the machine's tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, OpenSTA (`sta`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, rumur
(for `make model` only) and the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS is signed off. `scripts/install_tools.sh` checks them.

| Command | Does |
|---|---|
| `make test` | the CI test: lock, design, bench, coverage and mutants, the four-state reset simulation, the lane through global placement and the top through synthesis, `signoff run --early` on the placed lane and the top's netlist, the floorplan check on the placed lane and on the top's floorplan (made on the placed lane's abstract, in build/sfb_ci), each with its planted faults |
| `make lane-place`, `make top-place` | one level through global placement, in build/ |
| `make lane-final lane-views`, `make top-final` | a level through scan stitching, clock tree, routing, route ECO and GDS, and the lane's hand-off views |
| `make lane-eco`, `make signoff-lane-eco` | the lane's 1,100 MHz ECO on a copy of its routed database, with GDS and views in build/sfb_lane_eco, and its `signoff run` |
| `make top-eco`, `make signoff-top-eco` | the top's 1,100 MHz ECO on a copy of the frozen routed top (TR2b, taken as it stands) with the ECO lane's views, final files and GDS in build/sfb_eco, and its `signoff run` |
| `make check-eco-changes`, `make check-eco-changes-fault` | the ECO's changed instances against the 4% limit, and the planted fault that must fail it |
| `make signoff` | both levels rebuilt to GDS, `signoff run` on each, the own checks below, then the ECO revision of both levels with its sign-off runs and checks; fails unless every level of both revisions gives SIGNOFF PASS and every check passes |
| `make scan-shift-lane`, `make scan-shift-top` | scan shift simulation of the level's final netlist through every chain |
| `make check-targets-lane`, `make check-targets-top` | utilization, channels, SLVT share, keep-out, routing layers and pin edges on the routed database |
| `make flat-timing` | the top with its eight lanes timed flat in both modes at SS and FF |
| `make eco-headroom` | both routed levels timed at the ECO revision's 909 ps at SS, with the violating endpoints, TNS and the cells on their worst paths against 4% of the level's instances (an upper estimate) |
| `make own-check-faults` | each planted fault must make its own check fail |
| `make handoff`, `make handoff-eco` | the hand-off views of the base or ECO revision (GDS, LEF, Liberty, netlists, SPEF, SDC, pin orders) in build/handoff/, from the final files as they stand, with a MANIFEST. With `HANDOFF_BUILD=yes` the revision is built first. Each level's run is found by its final netlist's sha256 in runs/handoff_runs.txt, which gets a row for every recorded run |
| `make bumps` | the top's IR source points under the bump pads (signoff/sfb_bumps.toml, generated) |
| `make model` | the Murphi models, about 10 minutes |
| `make bench` | the twelve bench runs under `signoff` |

build/ may be a link to a folder outside the checkout; every stage reruns when the content of its
inputs changes. runs/signoff.csv is written by `signoff run --record`.
