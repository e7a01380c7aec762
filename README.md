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

![Placed lane, 75.6 x 240.8 um](runs/sfb_lane_placed.png)

The design is **not signed off**. It is placed at both levels at 937 ps. The back-end stages (scan
stitching, clock tree, routing, GDS) have run once, on an earlier lane netlist (run R1); the full
`signoff run` has not been run at either level.

## Targets and results

The table below gives each target of the specification against the measured figure, with the run
that produced it. Runs are recorded in [runs/runs.rst](runs/runs.rst). Timing figures at placement
use estimated parasitics and ideal clocks, and rest on the typical-only SRAM view with its 10%
derate, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Search rate, sustained workload | at least 31.5 searches a cycle | 32.0 | `signoff` bench, +test=workload, commit 41ed7e5 |
| Fill rate in the same phase | at least 7.875 nonzeros a cycle | 8.0 | same |
| Probe to result latency | at most 8 cycles | 7 | `signoff` bench, +test=latency, commit 41ed7e5 |
| Probe to credit latency | at most 5 cycles | 5 | same |
| Bench runs on RTL | 12 runs pass | 12 of 12 pass | `make test` on a clean clone of commit 0767bef |
| Line and branch coverage | at least 90% | 100% of 570 lines and 210 branches | `signoff --only coverage`, commit 6c588a3 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20 | `signoff --only mutants`, commit 6c588a3 |
| Cells, whole block | about 200,000 | 213,100 synthesized (8 x 24,327 + 18,518) | run L3, T1 |
| Lane count `NUM_LANES` | 8 planned, 6 accepted | 8 (6 lanes would give about 161,000) | run L3, T1 |
| Lane utilization | 53% | 52% placed (51.5% in the CI run) | run L4 |
| Lane setup at placement, SS | WNS no worse than -47 ps | +0.3 ps | run L4 |
| Window-advance loop at placement | meets 937 ps | +2.6 ps slack before setup repair | run L3 |
| Top setup at placement, SS | WNS no worse than -47 ps | -249.1 ps, **missed** (reset synchronizer to port valids) | run T2 |
| Channels between lanes | at most 12 um | 1.73 um | floorplan |
| Keep-out 25 x 25 um | no cells, no M1 to M5 | placement and routing blockages | floorplan check |
| SLVT share | at most 32% of cells | 0% (SLVT is kept out until the clock tree) | run L4 |
| Base revision signed off at 1,067 MHz | SIGNOFF PASS | not run | |
| ECO revision at 1,100 MHz | SIGNOFF PASS, 4% of instances | not started | |
| Static IR drop | 0.75% lane, 2.25% top | not run | |

One mutant survives (`signoff run signoff/sfb.toml --only mutants`, commit 6c588a3): the probe
broadcast's lane-valid register with its reset stuck inactive. It is not visible at the ports under
the specification's rules, because that register loads `probe_valid` only through a ready register
that the same reset clears, and a reset of at least the minimum length keeps the synchronizer's
output low until then. It is listed here as a weakness of the bench, not removed.

The top misses its placement target: after the port registers were held at their pins (run T2), the
worst paths run from the single core reset synchronizer in the south strip to the ready and valid
ports on the other edges. A synchronizer copy beside each edge is the planned RTL change. Every
check that needs a routed database is listed in signoff/pending.

## Status

Closed:
- specification, interface specification and review table (findings R1 to R12 and S1 to S6);
- Murphi models of the buffet protocol and the lane pipeline (`make model`, outside CI);
- full RTL of both levels; self-checking testbench with reference model, 12 runs passing;
- constraints by mode and level; flow through global placement at both levels; floorplan check;
- four-state reset simulation (`make reset-x`), seen to fail with `RESET_X_FAULT=result_valid`.

Open:
- the top's placed timing (run T2, -249 ps); CI judges the top's constraints on its synthesized netlist;
- scan stitching, clock trees, routing, GDS and hand-off views on the current RTL (the stages exist in
  flow/backend.mk and took an earlier lane to GDS, run R1), the top's back end, and the whole
  `signoff run` at both levels;
- flat timing, the scan shift simulation and the own target checks after routing;
- IR drop runs; RTL freeze; the ECO revision.

## Use

The project needs the machine's tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, rumur (for `make model`
only) and the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS is signed
off. `scripts/install_tools.sh` checks them.

| Command | Does |
|---|---|
| `make test` | the CI test: lock, design, bench, coverage and mutants, the four-state reset simulation, the lane through global placement and the top through synthesis, `signoff run --early` on the placed lane and the top's netlist, the floorplan check and its planted faults |
| `make lane-place`, `make top-place` | one level through global placement, in build/ |
| `make model` | the Murphi models, about 10 minutes |
| `make bench` | the twelve bench runs under `signoff` |

build/ may be a link to a folder outside the checkout; every stage reruns when the content of its
inputs changes.
