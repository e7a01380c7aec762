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

The design is **not signed off**. It is placed at both levels at 937 ps; clock tree, routing, GDS and
the full `signoff run` are not done yet.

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
| Bench runs on RTL | 12 runs pass | 12 of 12 pass | CI run of commit 21c85fd |
| Line and branch coverage | at least 90% | 100% of 570 lines, 210 branches | bench author's run; CI coverage PASS |
| Mutants caught | 26 of 30, 14 of 20 control | PASS with 4 survivors listed below | CI run of commit 21c85fd |
| Cells, whole block | about 200,000 | 213,100 synthesized (8 x 24,327 + 18,518) | run L3, T1 |
| Lane count `NUM_LANES` | 8 planned, 6 accepted | 8 (6 lanes would give about 161,000) | run L3, T1 |
| Lane utilization | 53% | 52% placed (51% at the first placement) | run L4 |
| Lane setup at placement, SS | WNS no worse than -47 ps | +0.3 ps | run L4 |
| Window-advance loop at placement | meets 937 ps | +2.6 ps slack before setup repair | run L3 |
| Top setup at placement, SS | WNS no worse than -47 ps | see runs/runs.rst (run T2) | run T2 |
| Channels between lanes | at most 12 um | 1.73 um | floorplan |
| Keep-out 25 x 25 um | no cells, no M1 to M5 | placement and routing blockages | floorplan check |
| SLVT share | at most 32% of cells | 0% (SLVT is kept out until the clock tree) | run L4 |
| Base revision signed off at 1,067 MHz | SIGNOFF PASS | not run | |
| ECO revision at 1,100 MHz | SIGNOFF PASS, 4% of instances | not started | |
| Static IR drop | 0.75% lane, 2.25% top | not run | |

Mutants that survive the bench (CI run of commit 21c85fd, `signoff run signoff/sfb.toml --only
mutants`): the probe broadcast's reset stuck at 1, an inverted slot compare in the pointer table's
fill-ending logic, a stuck tail bit in the fill writer's buffer-full compare, and a lost reset of one
slot's ending flag. They are listed in signoff/pending until the bench catches them.

## Status

Closed:
- specification, interface specification and review table (findings R1 to R12 and S1 to S6);
- Murphi models of the buffet protocol and the lane pipeline (`make model`, outside CI);
- full RTL of both levels; self-checking testbench with reference model, 12 runs passing;
- constraints by mode and level; flow through global placement at both levels; floorplan check.

Open:
- scan stitching, clock trees, routing, GDS, hand-off views and the whole `signoff run` at both levels;
- flat timing, the scan shift simulation and the own target checks after routing;
- IR drop runs; RTL freeze; the ECO revision.

## Use

The project needs the machine's tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, rumur (for `make model`
only) and the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS is signed
off. `scripts/install_tools.sh` checks them.

| Command | Does |
|---|---|
| `make test` | the CI test: lock, design, bench, coverage and mutants; both levels through global placement; `signoff run --early` on both placed databases; the floorplan check and its planted faults |
| `make lane-place`, `make top-place` | one level through global placement, in build/ |
| `make model` | the Murphi models, about 10 minutes |
| `make bench` | the twelve bench runs under `signoff` |

build/ may be a link to a folder outside the checkout; every stage reruns when the content of its
inputs changes.
