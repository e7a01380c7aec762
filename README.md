# Yarrow-SFB

Yarrow-SFB is the sparse fiber buffer of a sparse tensor core: it holds the B-operand fibers of
inner-product sparse matrix multiply as sorted 16-bit coordinates with BF16 values, searches them by
coordinate with probe keys that the streamer broadcasts, and sends the matching values to the MAC
array. Eight identical hardened lanes (`sfb_lane`), each a 4,096-entry buffet in four 256x128 SRAMs,
sit in one row in the top level (`sfb`), which holds the fill demux, the probe broadcast, the credit
manager, eight 92-bit result ports and an AXI4-Lite register slave. The target is ASAP7 at 1,067 MHz,
then 1,100 MHz by timing ECO. The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour is [doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

![Routed lane, 76.464 x 243.0 um (run R2)](runs/sfb_lane_routed.png)

The design is **not signed off**. The lane is routed and its whole `signoff run` gives SIGNOFF PASS
(run R2). The top is placed at 937 ps within its target (run T7); its clock tree, routing and GDS are
not done yet, so the top's `signoff run` has not been made.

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
| Bench runs on RTL | 12 runs pass | 12 of 12 pass | `make test` on a clean clone of commit 1586b8b (6.6 minutes) |
| Line and branch coverage, top | at least 90% | 100% and 100% | `signoff --only coverage`, commit 96ab0eb |
| Mutants caught, top | 85%, and 70% in control logic | 96.7%, 100% | `signoff --only mutants`, commit 96ab0eb |
| Mutants caught, lane | 85%, and 70% in control logic | 86.7%, 90% (four survivors, listed below) | run R2 |
| Cells, whole block | about 200,000 | 213,100 synthesized (8 x 24,327 + top) | run L3, T1 |
| Lane count `NUM_LANES` | 8 planned, 6 accepted | 8 (6 lanes would give about 161,000) | run L3, T1 |
| Lane utilization | 53% | 53.4% routed | run R2 |
| Lane setup at placement, SS | WNS no worse than -47 ps | +0.4 ps | run L5 |
| Top setup at placement, SS | WNS no worse than -47 ps | -1.5 ps (one endpoint) | run T7 |
| Lane setup, routed, SS (func) | 0 ps | +5.4 ps | run R2 |
| Lane hold, routed, FF | 0 ps | +0.8 ps | run R2 |
| Lane DRC, antenna | no class beyond a stock block's | 0 violations, 0 antenna | run R2 |
| Lane `signoff run` | SIGNOFF PASS | SIGNOFF PASS (27 checks passed) | run R2 |
| Channels between lanes | at most 12 um | 1.728 um | floorplan |
| Keep-out 25 x 25 um | no cells, no M1 to M5 | placement and M1 to M5 routing blockages | floorplan check |
| SLVT share | at most 32% of cells | lane 1.7% | run R2 |
| Static IR drop | 0.75% lane, 2.25% top | lane 0.43% (routed); top 1.41% on the placed grid (estimate) | run R2; Yarrow-SFB First IR Analysis |
| Top `signoff run` | SIGNOFF PASS | not run (top not routed) | |
| Flat timing, scan shift of the top | pass | not run (top not routed) | |
| ECO revision at 1,100 MHz | SIGNOFF PASS, 4% of instances | not started | |

The lane's mutation run (run R2) left four survivors in the search unit's window selection among
the mutants drawn over all logic, and two among those drawn over control logic (the search unit's
advance and the fill writer's close decision). They are weaknesses of the bench, not of the design,
and better tests for them are open. The top's run leaves one survivor:
the probe broadcast's lane-valid register with its reset stuck inactive. It is not visible at the
ports under the specification's rules, because that register loads `probe_valid` only through a
ready register that the same reset clears, and a reset of at least the minimum length keeps the
synchronizer's output low until then.

The lane's hold margin at FF is 0.8 ps, on a value bank's write data. Flat timing can read hold
inside a block a few picoseconds worse than the block alone, so this margin is a known risk.

## Status

Closed:
- specification, interface specification and review table (findings R1 to R12 and S1 to S6);
- Murphi models of the buffet protocol and the lane pipeline (`make model`, outside CI);
- full RTL of both levels; self-checking testbench with reference model, 12 runs passing;
- constraints by mode and level; flow through global placement at both levels, both within target;
- the lane through scan stitching, clock tree, routing, route ECO, GDS and views, signed off;
- four-state reset simulation (`make reset-x`), seen to fail with `RESET_X_FAULT=result_valid`;
- own checks written and seen to fail on planted faults: scan shift simulation, target checks, flat
  timing (`make own-check-faults`).

Open (each check is listed in signoff/pending):
- the top's scan stitching, clock tree, routing, GDS and `signoff run`;
- flat timing, the top's scan shift simulation and target checks, which need the routed top;
- RTL freeze; the ECO revision.

## Use

The project needs the machine's tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, OpenSTA (`sta`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, rumur
(for `make model` only) and the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS is signed off. `scripts/install_tools.sh` checks them.

| Command | Does |
|---|---|
| `make test` | the CI test: lock, design, bench, coverage and mutants, the four-state reset simulation, the lane through global placement and the top through synthesis, `signoff run --early` on the placed lane and the top's netlist, the floorplan check and its planted faults |
| `make lane-place`, `make top-place` | one level through global placement, in build/ |
| `make lane-final lane-views`, `make top-final` | a level through scan stitching, clock tree, routing, route ECO and GDS, and the lane's hand-off views |
| `make signoff` | both levels rebuilt to GDS, `signoff run` on each, and the own checks below; fails unless every level gives SIGNOFF PASS and every check passes |
| `make scan-shift-lane`, `make scan-shift-top` | scan shift simulation of the level's final netlist through every chain |
| `make check-targets-lane`, `make check-targets-top` | utilization, channels, SLVT share, keep-out, routing layers and pin edges on the routed database |
| `make flat-timing` | the top with its eight lanes timed flat in both modes at SS and FF |
| `make own-check-faults` | each planted fault must make its own check fail |
| `make bumps` | the top's IR source points under the bump pads (signoff/sfb_bumps.toml, generated) |
| `make model` | the Murphi models, about 10 minutes |
| `make bench` | the twelve bench runs under `signoff` |

build/ may be a link to a folder outside the checkout; every stage reruns when the content of its
inputs changes. runs/signoff.csv is written by `signoff run --record`.
