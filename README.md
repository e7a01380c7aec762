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

![Routed top, 670.0 x 335.3 um, with its eight lanes; the dark lines between the lanes are the channels' M2-M6 obstructions, the pink verticals M7 over the lanes (run TR16, drawn by its finish stage)](runs/sfb_routed.png)

The design is **not signed off**. It is signed off when one `make signoff` run of one commit, from
a clean checkout, gives SIGNOFF PASS at both levels of both revisions and every own check passes.
The run of commit dc06f44 (4 h 00 min on 15 cores, runs R10, E4, TR16 and TE7) passed every step
but the ECO top's sign-off, which failed its record check alone: the new layout needs 541 ECO
changes, where runs/signoff.csv held the 870 of the earlier layout TE6b. runs/signoff.csv now
holds TR16's and TE7's figures, written by `--record` on their own sign-off runs (SIGNOFF PASS),
and no `make signoff` has run at a commit holding it; signoff/pending lists this as its
`make-signoff` row.

`make signoff` at commit b6204cb, run from clean checkouts on two other machines, failed the top's
sign-off on items beyond that row: clock-net slew (414 ps against 320 ps at
`clkdelay_clkfree_south_0_A_0/A`), hold at SS (-19.17 ps), port skew at FF (58.7 ps against
46.85 ps) and two record figures. The cause is a leaf net of the south strip root's clock tree
that runs 181 um from its buffer; this machine's tree stage at that commit (run TR17) repeats run
TR14's placement and tree and shows the same net. From commit 5067cac the tree stage feeds every
sink of a strip root's tree that stands over 60 um from its driver by a chain of clock buffers,
and stops when one stands over 75 um. The first run of that flow (TR18) has its tree (farthest sink
59.7 um, no clock pin over 150 ps on the estimate but the trunk's M7 crossing of the lane row), but
its route stage stopped with GRT-0183, a fault of the router inside repair_design. From commit
1736403 the route stage writes the design after such a stop and resumes in a new session with a
full global route; run TR19 (TR18's tree) resumed once, reached setup -13.0 ps at SS and hold
+14.3 ps at FF at global route with no pin over a limit, and finished its detailed route with 7
router violations left. Its route ECO, finish and sign-off have not run, so the misses above are
not yet measured on a routed top of this flow. Each stands in signoff/pending with its figures.

The layouts below were built by the flow of commit dc06f44: lane R10 and top TR16 at 1,067 MHz, lane E4 and
top TE7 at 1,100 MHz. The lane's runs repeat R9 and E3 byte for byte. TR16 gives SIGNOFF PASS
(setup +5.07 ps at SS, hold +3.6 ps at FF), TE7 passes 30 of its sign-off checks (setup +0.78 ps
at SS, hold +3.6 ps at FF at 909 ps, 541 changes of at most 1,345), and the top's flat timing,
scan shift simulation and target checks pass on both. The RTL is frozen (Yarrow-SFB
Specification, section 16); its only changes since are the four port-level mends of commit
1615598, each with a directed test in the bench, and the probe stall count's start taken from the
ready register in commit 438f24e.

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
| Bench runs on RTL | 12 runs pass | 12 of 12 pass, with the directed tests of the four mends (reset_core, errors, walk) | run TR16's sign-off in `make signoff`, commit dc06f44; `make test` in the CI replica at the final commit |
| Line and branch coverage, top | at least 90% | 100% of lines and branches | run TR16's sign-off in `make signoff`, commit dc06f44 |
| Mutants caught, top | 85%, and 70% in control logic | 29 of 30, 20 of 20 (one survivor, below) | run TR16's sign-off in `make signoff`, commit dc06f44 |
| Mutants caught, lane | 85%, and 70% in control logic | 29 of 30, 19 of 20 (two survivors, below) | run R10's sign-off in `make signoff`, commit dc06f44 |
| Cells, whole block | about 200,000 | 213,100 synthesized (8 x 24,327 + top) | run L3, T1 |
| Lane count `NUM_LANES` | 8 planned, 6 accepted | 8 (6 lanes would give about 161,000) | run L3, T1 |
| Lane utilization | 53% | 53.3% routed | run R10 (R9's netlist) |
| Lane setup at placement, SS | WNS no worse than -47 ps | +0.4 ps | run L5 |
| Top setup at placement, SS | WNS no worse than -47 ps | -0.1 ps (2 endpoints, TNS -0.1 ps) | run TR16 (`make signoff`, commit dc06f44) |
| Top global route | no overflow | 0 overflow (867.2 mm); setup -10.4 ps (SS) and hold +13.8 ps (FF) after its repair, 783 hold buffers, 0 pins over a limit on its estimate | run TR16 |
| Top after the clock tree, estimated | setup and hold 0 ps | setup -49.3 ps (SS, TNS -121.0 ps), hold +11.7 ps (FF) after its repair, 3,186 hold buffers; met after the global route and the route ECO (rows below) | run TR16 |
| Top setup and hold, routed (flow extraction) | 0 ps | setup +5.1 ps (SS), hold +4.2 ps (FF); no pin over a slew limit after the detailed route, so the slew repair stage added nothing | run TR16 |
| Top DRC, antenna | no class beyond a stock block's | `signoff` drc passes on its 463 windows, routing check 0 violations; antenna N/A in sign-off (the kit has no antenna rules) | run TR16's sign-off |
| Lane setup, routed, SS (both modes) | 0 ps | +11.4 ps (func); +3,207 ps (shift) | run R10's sign-off |
| Lane hold, routed, FF (both modes) | 0 ps | +4.7 ps (both modes) | run R10's sign-off |
| Lane DRC, antenna | no class beyond a stock block's | drc and routing pass, 0 router violations | run R10's sign-off |
| Lane `signoff run` | SIGNOFF PASS | SIGNOFF PASS (28 passed; lock N/A, as the clone had no locked limits beside it; `signoff lock` on the clone passes): setup +11.4 ps (SS), hold +4.7 ps (FF), power 36.5 mW, ir 0.47% | run R10 (`make signoff`, commit dc06f44) |
| Lane scan shift simulation | every chain shifts | 4 chains, 4,405 flops pass | `make scan-shift-lane` on run R10 |
| Lane target checks | utilization, SLVT, layers, pin edges | pass (53.3%, 2.5% SLVT, nothing above M6) | `make check-targets-lane` on run R10 |
| Channels between lanes | at most 12 um | 1.73 um, obstructed on M2 to M6 so that no net runs in them below M7 | `make check-targets-top` on run TR16; `scripts/crossing_nets.py` on run TR8 |
| Keep-out 25 x 25 um | no cells, no M1 to M5 | 0 cells, 0 nets with M1 to M5 inside | `make check-targets-top` on run TR16 |
| SLVT share | at most 32% of cells | lane 2.5%, top 9.8%, block 3.5%; ECO revision: top 11.4%, block 3.8% | `make check-targets-top` and `check-targets-top-eco` on runs TR16 and TE7 |
| Static IR drop | 0.75% lane, 2.25% top | lane 0.47%, top 1.50%; ECO revision: top 1.52% | sign-off runs of R10, TR16 and TE7 |
| Top `signoff run` | SIGNOFF PASS | SIGNOFF PASS (30 passed): setup +5.07 ps at func SS, hold +3.6 ps at FF in both modes, electrical with no pin over a limit, routing (0 violations), drc, lvs, grid, ir (1.50%), power (308.7 mW), levels, goals and record | run TR16 (`make signoff`, commit dc06f44) |
| Flat timing | setup and hold 0 ps | passes in all four sessions: setup +3.5 ps at func SS, hold +8.6 ps at func and shift FF; register group means 7.1 ps apart at SS | `make flat-timing` on run TR16 |
| Top scan shift simulation | every chain shifts | 37 chains, 4,082 flops pass | `make scan-shift-top` on run TR16 |
| Top target checks | SLVT, channels, keep-out, layers, pin edges | pass (SLVT 9.8% of the top, 3.5% of the block; channels 1.73 um; keep-out clean; nothing above M7; 0 of 1,404 ports off their edge) | `make check-targets-top` on run TR16 |
| Lane ECO revision at 1,100 MHz | SIGNOFF PASS, at most 4% of instances changed, SLVT at most 32% | SIGNOFF PASS (30 passed), setup +3.2 ps (SS), hold +4.7 ps (FF), 33 of 27,066 instances swapped (0.12%), SLVT 2.6%; change count, scan shift and target checks pass | run E4 (E3's netlist, `make signoff`, commit dc06f44) |
| Top at 909 ps before any ECO | within reach of 4% of instances | setup -22.1 ps, 577 endpoints, 6,500 of 33,891 instances on their paths (19.18%, an upper estimate); the lane: -15.7 ps, 51 endpoints, 238 instances (0.88%) | `make eco-headroom` on runs TR16 and R10 |
| Top ECO revision at 1,100 MHz | SIGNOFF PASS, at most 4% of instances changed | setup +0.8 ps (SS), hold +4.2 ps (FF) in the flow after round 1's 541 swaps (1.60% of 33,891; rounds 2 to 5 made no edit), SLVT 11.4%. In `make signoff` its sign-off failed the record check alone (eco_changed_cells 541, recorded as TE6b's 870); its 30 other checks passed (setup +0.78 ps at SS, hold +3.6 ps at FF, goals, frozen, routing 0 violations, drc, lvs, ir 1.52%, power 313.2 mW). Its sign-off run with `--record` gives SIGNOFF PASS. Flat timing passes in all four sessions (setup +0.2 ps at func SS, hold +8.6 ps at FF); scan shift and target checks pass | run TE7 (`make signoff`, commit dc06f44); Yarrow-SFB Top Closure, section 20 |
| Whole rebuild, `make signoff` | SIGNOFF PASS at both levels of both revisions, every own check passing | not passed: in 4 h 00 min every step passed but the ECO top's sign-off, on its record check (above); runs/signoff.csv renewed since from TR16's and TE7's sign-off runs | `make signoff`, commit dc06f44; signoff/pending, row `make-signoff` |

The mutation runs leave survivors, listed here as weaknesses of the bench. In the lane's run
(run R9's sign-off, commit 438f24e: 29 of 30, 19 of 20 in control logic), mutant 28 lets a closing
shrink also apply the shrink-free update to the pointer table; the closing update takes priority
for the credit, and the moved start is used only as the address of an unused read, so the ports
cannot show it without breaking streamer rule P3. Mutant 90 holds `go` at 1 in the first of the four copies of the lane search's
wait term, the copy that takes both freshly read banks as not passed. There the older word counts
as passed only when it comes from the window register, and a forced write into its bank needs a
read of that bank in the cycle before, which marks the word fresh, so the mutant changes no output
from a state that reset can reach; the tool's proof did not finish within its minute. The walk run
checks that a beat in error never counts a stall beside such a write, which catches the same
mutation made in all four copies. In the top's
run (29 of 30, 20 of 20), the probe broadcast's lane-valid register with its reset stuck inactive
is not visible at the ports under the specification's rules, because that register loads
`probe_valid` only through a ready register that the same reset clears, and a reset of at least
the minimum length keeps the synchronizer's output low until then.

The lane's hold margin at FF is 4.7 ps in sign-off (run R9; 9.5 ps on the earlier RTL's run R4).
Flat timing can read hold inside a block a few picoseconds worse than the block alone, which is why
flat timing of the top with its lanes is one of the own checks.

The ECO revision's constraints keep the locked setup uncertainty of 28.1 ps on `clk` at 909 ps,
0.8 ps above its 3% share, because the locked limits set that floor for the period of either
revision.

## Status

Closed:
- specification, interface specification and review table (findings R1 to R12 and S1 to S6);
- RTL of both levels, frozen (Yarrow-SFB Specification, section 16), with the port-level mends of
  commits 1615598 and 438f24e; self-checking testbench with reference model, 12 runs passing, with
  directed tests of the mends (reset_core, errors, walk);
- Murphi models of the buffet protocol and the lane pipeline (`make model`, outside CI);
- constraints by mode and level, with the shift constraints on the scan flops' SE pins
  (Yarrow-SFB Integration Notes, section 10);
- the flow of both levels from RTL to GDS and hand-off views in make's chain, with the top's slew
  repair stage and the ECO revision of both levels (the lane's threshold swaps, the top's five
  rounds); the causes found in the top's runs and the flow steps that answer them are recorded in
  Yarrow-SFB Top Closure and Yarrow-SFB Top ECO;
- the current layouts, built by `make signoff` at commit dc06f44 with their own checks passing:
  lane R10 and top TR16 (1,067 MHz) with SIGNOFF PASS, lane E4 with SIGNOFF PASS and top TE7
  (1,100 MHz), whose sign-off in that run failed its record check alone; both revisions
  assembled by `make handoff` and `make handoff-eco`;
- repeatability on one machine: the lane rebuilds to the same final netlist in an empty build
  folder, on a replaced machine and in `make signoff` (runs R4, R8, R10), and the top's global
  placement repeats byte for byte at its 8 threads on one machine;
- own checks, each seen to fail on planted faults: four-state reset simulation (`make reset-x`
  with `RESET_X_FAULT=result_valid`), scan shift simulation, target checks and flat timing
  (`make own-check-faults`), the ECO change count (`make check-eco-changes-fault`) and the
  floorplan check in CI (nine faults).

Open:
- the top's clock-net slew, hold at SS, port skew at FF and record misses of `make signoff` at
  commit b6204cb (signoff/pending, rows `sfb:electrical`, `sfb:slack`, `sfb:clocks`,
  `sfb:record`), answered by the leaf chains of commit 5067cac but not measured on a routed top;
- the router's GRT-0183 stop inside a repair at the top's global route (run TR18), answered from
  commit 1736403 by a resumed session with a full global route (run TR19: one resume, detailed
  route done with 7 router violations left); TR19's route ECO, finish and sign-off not run
  (signoff/pending, row `top-route-grt0183`);
- sign-off: no `make signoff` run of one commit has passed from a clean checkout (signoff/pending,
  row `make-signoff`), so the design is not signed off. The run of commit dc06f44 failed only the
  ECO top's record check; runs/signoff.csv now holds the run's figures, and no `make signoff` has
  run at a commit holding them;
- release 1.0 (`signoff run --release` on each level), not run;
- the top's rebuild is not repeatable across machines (TR11, TR13, and TR16 against TR14); the
  lane repeats exactly. TR16's global placement differs from TR14's from its first conjugate
  gradient iteration, with the same synthesis, floorplan and scan files, and repeats on one
  machine; why the solver differs between machines was not traced. A new layout moves the
  recorded figures, so the first `make signoff` on another machine can fail its record checks;
- the lane's view reads a lane's output paths up to 3 ps better than flat timing where a lane
  output's BUFx2 drives a long top wire (TR13b); flat timing stays the measure;
- thin margins: setup +5.07 ps at SS and hold +3.6 ps at FF at 937 ps (TR16's sign-off); setup
  +0.78 ps at SS in sign-off and +0.2 ps in flat timing at 909 ps (TE7), because the ECO rounds
  stop editing once a round meets setup;
- the fill repeater registers still stand in the west (class 5), and the clock balance holds the
  west registers late for the paths into the lanes, which costs hold on the paths into them.

## Use

The project needs the machine's tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, OpenSTA (`sta`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, rumur
(for `make model` only) and the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS is signed off. `scripts/install_tools.sh` checks them.

| Command | Does |
|---|---|
| `make test` | the CI test: lock, design, bench, coverage and mutants, the four-state reset simulation, the lane through global placement and the top through synthesis, `signoff run --early` on the placed lane and the top's netlist, the floorplan check on the placed lane and on the top's floorplan (made on the placed lane's abstract, in build/sfb_ci), each with its planted faults |
| `make lane-place`, `make top-place` | one level through global placement, in build/ |
| `make lane-final lane-views`, `make top-final` | a level through scan stitching, clock tree, routing, the top's slew repair, route ECO and GDS, and the lane's hand-off views |
| `make lane-eco`, `make signoff-lane-eco` | the lane's 1,100 MHz ECO on a copy of its routed database, with GDS and views in build/sfb_lane_eco, and its `signoff run` |
| `make top-eco`, `make signoff-top-eco` | the top's 1,100 MHz ECO on a copy of the base chain's routed top in build/sfb (rebuilt first when its inputs change) with the ECO lane's views: round 1 (threshold swaps), round 2 (sizing and repeaters with a global route of the changed nets, `make top-eco-round2-edit`, then a detailed route of the whole top, about 30 minutes at 8 threads), round 3 (swaps again on round 2's extraction, `make top-eco-round3`), rounds 4 and 5 (round 2's edits and round 3's swaps again, on routed wires; nothing where round 3 met setup), final files and GDS in build/sfb_eco; and its `signoff run` |
| `make flat-timing-eco`, `make scan-shift-top-eco`, `make check-targets-top-eco` | the own checks on the ECO top with its ECO lanes, at 909 ps |
| `make check-eco-changes`, `make check-eco-changes-fault` | the ECO's changed instances against the 4% limit, and the planted fault that must fail it |
| `make signoff` | both levels rebuilt to GDS, the four-state reset simulation with its planted fault, `signoff run` on each, the own checks below, then the ECO revision of both levels with its sign-off runs and checks; fails unless every level of both revisions gives SIGNOFF PASS and every check passes (4 h 00 min on 15 cores at commit dc06f44) |
| `make scan-shift-lane`, `make scan-shift-top` | scan shift simulation of the level's final netlist through every chain |
| `make check-targets-lane`, `make check-targets-top` | utilization, channels, SLVT share, keep-out, routing layers and pin edges on the routed database |
| `make flat-timing` | the top with its eight lanes timed flat in both modes at SS and FF |
| `make eco-headroom` | both routed levels timed at the ECO revision's 909 ps at SS, with the violating endpoints, TNS and the cells on their worst paths against 4% of the level's instances (an upper estimate) |
| `make own-check-faults` | each planted fault must make its own check fail |
| `make handoff`, `make handoff-eco` | the hand-off views of the base or ECO revision (GDS, LEF, Liberty, netlists, SPEF, SDC, pin orders) in build/handoff/, from the final files as they stand, with a MANIFEST. With `HANDOFF_BUILD=yes` the revision is built first. Each level's run is found by its final netlist's sha256 in runs/handoff_runs.txt, which gets a row for every recorded run |
| `openroad -python -exit -no_init scripts/crossing_nets.py` | the routed top's wires across the lane row, by layer and place (build/sfb/reports/crossing_nets.txt) |
| `openroad -python -exit -no_init scripts/rc_calibration.py` | the routed top's wire capacitance and resistance per um on each layer, fitted to its SPEF, against the platform's values that the flow's estimate uses |
| `make top-route-repair` | the slew repair of the routed top (flow/route_repair.tcl, in the chain between the top's detailed route and its route ECO): a repeater for each pin over a slew limit on the detailed route's extraction, the margin guards taken off, and the whole top's detailed router over the changed nets, written as build/sfb/5_repair.odb (run TR15: 2 repeaters, 18 minutes at 12 threads) |
| `make bumps` | the top's IR source points under the bump pads (signoff/sfb_bumps.toml, generated) |
| `make model` | the Murphi models, about 10 minutes |
| `make bench` | the twelve bench runs under `signoff` |

build/ may be a link to a folder outside the checkout; every stage reruns when the content of its
inputs changes. runs/signoff.csv is written by `signoff run --record`.
