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

![Routed top, 670.0 x 335.3 um, with its eight lanes (run TR6)](runs/sfb_routed.png)

The design is **not signed off**. The lane is routed, rebuilt from this checkout, and its whole
`signoff run` gives SIGNOFF PASS (run R4, commit 41a0979; its route stage rebuilt at commit 4e04a54
gives the same database, run R5); its 1,100 MHz ECO also gives SIGNOFF PASS (run E1). On a
replaced machine with an empty build folder, commit e9e456a rebuilt the lane and its ECO with the
same final netlists as R4 and E1, and both gave SIGNOFF PASS again (run R6, `signoff run --record`
with figures equal to R4's). The top's rebuild (run TR7, commit 4e2b332) reached global route with
setup -18.1 ps at SS, hold +14.4 ps at FF, no overflow and 3 pins over a limit, all on scan nets;
its detailed route had 11,602 violations after its first iteration and 1,317 after its second, and
was still running when these figures were committed, so the routed top figures below are still those of TR5 and TR6,
whose databases were lost with the machine. The best
routed top is run TR5, built by `make top-final` from this checkout's flow (placement and tree at
commit 7f88daa, route, route ECO and GDS at commit 4e04a54). Its whole `signoff run --record`
(commit c1e1f60's pending rows) gave SIGNOFF FAIL: 25 checks passed, setup and hold pass at every
corner (the slack check failed only because its pending row had become stale), electrical is open
(199 lane pins over the SS view's 100 ps limit, 7 and 6 pins over 320 ps at TT and FF), and
routing and drc fail on 199 nets that the detailed router laid on M8 and on one M3 corner spacing.
The M8 wires have their cause fixed in the route stage (commit c1e1f60): run TR6, TR5's global
route detailed-routed in a session of its own, has no wire on M8, passes the target checks and the
scan shift simulation, and its `signoff run --only slack,electrical,routing,drc` passes slack at
every corner and mode, with electrical open as on TR5 (201, 7 and 6 pins) and routing failing on two spacing faults that its router left (one M3 corner spacing, also on TR5, and one M6 spacing at `u_lane_7`'s edge). Its drc check finds one fault, the M3 corner spacing that TR5 has too (the M8 spacings are gone); sign-off setup is +5.1 ps and hold +3.7 ps. Flat
timing of TR6 passes at FF and in shift mode and fails setup at SS by 54.8 ps (Yarrow-SFB Top
Closure, section 10). The figures below come from the records of commit c1e1f60 and later, each
with its run.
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
| Top setup at placement, SS, result queues held as bit slices | WNS no worse than -47 ps | -0.1 ps | run TR5 (commit 7f88daa) |
| Top setup at placement, SS, rebuilt | WNS no worse than -47 ps | -18.3 ps (TR7a, before the fix of commit 4e2b332: -234.9 ps) | run TR7 (commit 4e2b332) |
| Top global route, rebuilt | no overflow | 0 overflow; setup -18.1 ps (SS), hold +14.4 ps (FF), 710 hold buffers, 3 pins over a limit (scan nets) | run TR7 |
| Top after the clock tree, estimated | setup and hold 0 ps | setup -1.7 ps (SS), hold +11.1 ps (FF), 1 clock gate copy | run TR5 |
| Top global route | no overflow | 0 overflow; setup -10.7 ps (SS), hold +14.6 ps (FF) after its repair, 562 hold buffers | run TR5 (resistance-aware layers, commit 3db7385) |
| Top setup and hold, routed (flow extraction) | 0 ps | setup +5.1 ps (SS), hold +10.1 ps (FF) | run TR6 (TR5: +5.1, +10.2) |
| Top DRC, antenna | no class beyond a stock block's | TR5: `signoff` drc fails on 4 M8 spacings (signal wire on M8) and 1 M3 corner spacing; 0 antenna | run TR5 |
| Lane setup, routed, SS (both modes) | 0 ps | +6.2 ps | run R4 |
| Lane hold, routed, FF (both modes) | 0 ps | +9.5 ps | run R4 |
| Lane DRC, antenna | no class beyond a stock block's | 0 violations, 0 antenna | run R4 |
| Lane `signoff run` | SIGNOFF PASS | SIGNOFF PASS (27 checks passed) | run R4, `signoff run --record` on commit 41a0979 |
| Lane scan shift simulation | every chain shifts | 4 chains of 1,101 flops pass | `make scan-shift-lane` on run R4's netlist |
| Lane target checks | utilization, SLVT, layers, pin edges | pass (53.4%, 1.7% SLVT, nothing above M6) | `make check-targets-lane` on run R4 |
| Channels between lanes | at most 12 um | 1.728 um (gaps of 1.73 um) | `scripts/check_targets.tcl` on run TR5 |
| Keep-out 25 x 25 um | no cells, no M1 to M5 | 0 cells, 0 nets with M1 to M5 inside | `scripts/check_targets.tcl` on run TR5 |
| SLVT share | at most 32% of cells | lane 1.7%, top 6.3%, block 2.3% | `scripts/check_targets.tcl` on run TR5 |
| Static IR drop | 0.75% lane, 2.25% top | lane 0.43% (routed); top 1.51% (`signoff` ir on run TR1; passes on TR5) | run R4; runs TR1, TR5 |
| Top `signoff run` | SIGNOFF PASS | SIGNOFF FAIL on TR5: 25 passed; setup +5.1 ps and hold +4.4 ps pass at every corner and mode (the slack check failed only on its stale pending row); electrical open (199 lane pins over the SS view's 100 ps limit, worst 567 ps at `u_lane_7/fill_data[16]`; 7 and 6 pins over 320 ps at TT and FF, TR2b: 67 and 62); routing and drc fail on 199 nets with wire on M8 and one M3 corner spacing; TR6: slack passes, electrical open (201, 7 and 6 pins), routing fails on two spacing faults, no wire above M7 | `signoff run signoff/sfb.toml --record` on run TR5, commit c1e1f60; `--only slack,electrical,routing,drc` on run TR6 |
| Flat timing | setup and hold 0 ps | fails: setup -54.8 ps (func, SS, a fill repeater into `u_lane_7` over an unbuffered 66.6 fF net); func FF hold +10.5 ps, shift passes at SS and FF; register group means 35.3 ps apart at SS (lanes 0 to 6 late after routing); TR2c, same balance on TR2's routing: 4.8 ps | `scripts/flat_timing.tcl` on runs TR6, TR5, TR2c |
| Top scan shift simulation | every chain shifts | 37 chains, 4,082 flops pass | `scripts/scan_shift_sim.py` on runs TR5 and TR6 |
| Top target checks | SLVT, channels, keep-out, layers, pin edges | pass on TR6 (TR5 failed on 199 nets with wire on M8) | `scripts/check_targets.tcl` on runs TR6, TR5 |
| Lane ECO revision at 1,100 MHz | SIGNOFF PASS, at most 4% of instances changed, SLVT at most 32% | SIGNOFF PASS: setup +3.1 ps (SS), hold +9.5 ps (FF), 89 of 27,302 instances (0.33%) swapped to SLVT, SLVT 2.1% | run E1, `signoff run signoff/sfb_lane_eco.toml --record` |
| Top at 909 ps before any ECO | within reach of 4% of instances | TR5: setup -22.0 ps, 423 endpoints, TNS -5,919 ps, 4,903 cells on their paths (15.3%, an upper estimate); TR2b: -30.6 ps, 207 endpoints, 5.0% | `scripts/eco_headroom.tcl` on runs TR5, TR2b |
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
  (run R4), with its scan shift simulation and target checks passing; rebuilt in an empty build
  folder on a replaced machine with the same final netlist and signed off again, as is its ECO
  (run R6);
- a fill or probe cell that placement moves into the south strip loses the buffers that global
  placement laid for its old place, and `repair_design` buffers its nets anew (run TR7a: -234.9
  ps after placement without this, TR7: -18.3 ps);
- the top's scan stitching, clock tree, routing, route ECO with its clock balance, and GDS with the
  lanes merged, built by `make top-final` from this checkout (run TR5), with its scan shift
  simulation passing;
- whole top runs with every miss on a row of signoff/pending (TR1, TR2b) and on TR5, whose setup
  and hold pass in sign-off at every corner and mode;
- the cause of the closed M7 over the lanes (the global router blocks its top layer over a macro
  that obstructs the layer below) and its fix in the route stage (probe G1); TR5 routes 42 mm over
  and beside the lanes on M7, and has 7 and 6 pins over 320 ps at TT and FF (TR2b: 67 and 62);
- the result queues held as bit slices at their ports during global placement, so that each queue
  lies beside its pins and its clock gates drive compact branches (TR5: setup -0.1 ps at
  placement, -1.7 ps after the tree, one gate copy against 37 on TR2; Yarrow-SFB Top Closure,
  section 9);
- resistance-aware layer assignment at the top's global route (probe G3: setup -57.5 ps against
  -271.6 ps at global route on the same tree);
- the lane's view carries its registers' mean insertion and a 100 ps data pin slew at SS, and the
  top's clock balance keeps the best of eight passes (TR2c: register group means within 4.8 ps at
  SS on TR2's routing; each lane's registers follow its clock pin by 279.8 to 280.1 ps in flat
  timing, against 279.4 ps in the balance);
- the route ECO reads the constraints again after the clock balance and gives paths from input
  ports 10 ps more hold target (flat timing at FF: TR2e +1.0 ps, TR5 +10.7 ps);
- the route ECO's setup pass reaches cells in bracketed hierarchies;
- both routed levels timed at 909 ps (`make eco-headroom`), and the lane's ECO at 1,100 MHz signed
  off (run E1, 89 cells swapped);
- the top's floorplan checked in CI with nine planted faults; the hand-off target (`make handoff`)
  and the integration notes;
- four-state reset simulation (`make reset-x`), seen to fail with `RESET_X_FAULT=result_valid`;
- own checks written and seen to fail on planted faults: scan shift simulation, target checks, flat
  timing (`make own-check-faults`), ECO change count (`make check-eco-changes-fault`).

Open (each check is listed in signoff/pending):
- the top's rebuild TR7 (commit 4e2b332): global route saved (`5_1_global.odb`), detailed route,
  route ECO, GDS, sign-off and flat timing not yet run to the end; at global route three pins are
  over a limit, all on scan nets: `scan_in[34]`, whose chain enters at the south edge and starts in
  the north-east, so one of its nets crosses the lane row in the 1.7 um channel between `u_lane_5`
  and `u_lane_6` (454 ps against 320 ps), and `scan_en` at `u_lane_0` and `u_lane_1` (197 and 108 ps
  against the lane view's 100 ps), each on a repeater shared with 39 scan enables in the strip;
- electrical on TR5: 199 lane data pins over the SS view's 100 ps limit (fill broadcast nets that
  one repeater drives to several lanes, worst 567 ps) and 7 and 6 pins over 320 ps at TT and FF;
  the route ECO swaps thresholds only, and a buffering stage on the routed database is not yet in
  the flow (a probe of `repair_design` with an ECO route found 328 nets and inserted 344 buffers,
  and was stopped by memory beside the flow's own detailed route);
- routing and drc: TR5 had 199 nets with wire on M8 (cause fixed in the route stage, commit
  c1e1f60; none on TR6); the router leaves one violation on each run (TR6: an M6 spacing at
  `u_lane_7`'s edge), and sign-off's routing check finds two spacing faults on TR6;
- flat timing of TR5: setup -58.2 ps at SS, on an unbuffered fill net into `u_lane_7` and with
  lanes 0 to 6 clocked 13 to 33 ps after the top's registers, since their feeds came out of
  routing slower than the tree stage's estimate and the balance had every feed buffer in SL
  already;
- the top's margin at 909 ps: TR5 misses by 22.0 ps on 423 endpoints, whose worst paths hold
  15.3% of its instances (TR2b: 30.6 ps, 207 endpoints, 5.0%), against the ECO's 4%;
- the top's ECO revision at 1,100 MHz: round 1 ran on TR2b (run TE1, setup -31.4 ps at SS); it is
  not yet run on TR5;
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
| `make top-eco`, `make signoff-top-eco` | the top's 1,100 MHz ECO on a copy of the base chain's routed top in build/sfb (rebuilt first when its inputs change) with the ECO lane's views, final files and GDS in build/sfb_eco, and its `signoff run` |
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
