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

![Routed top, 670.0 x 335.3 um, with its eight lanes; the dark lines between the lanes are the channels' M2-M6 obstructions, the pink verticals M7 over the lanes (run TR13c, drawn by the finish stage of commit f363ac2)](runs/sfb_routed.png)

The design is **not signed off** as a whole: `make signoff` from a clean checkout has not yet run
to its end with the current flow. On a new machine with an empty build folder, `make signoff`
rebuilt the lane with R4's netlist and signed it off (run R8), signed off the lane's ECO revision
with its new views (run E2), and rebuilt the top from synthesis, which on this machine came out
different from TR12c (run TR13: placement -8.7 ps against TR11's -8.3 ps, and every later stage
different). Its route ECO ended at setup -1.0 ps; with the route ECO of commit 48464ec (margin
swaps between clock passes) the top meets +2.3 ps at SS and +1.2 ps of hold at FF (run TR13b),
its whole sign-off run gives SIGNOFF PASS (30 checks; hold +0.44 ps at FF), and flat timing fails
at func SS by 0.7 ps on one lane 7 output path that the lane's view reads 3 ps better, so that
`make signoff` fails on its flat timing step. Commit f363ac2 adds a last margin
swap; on the same route it gives +5.1 ps and flat timing passes in all four sessions (run TR13c),
but `make signoff` of that commit had not finished when this was written. The ECO revision on
TR13b (run TE5, three rounds on the ECO lane's views, whose input checks are now tables over the
input transition) meets 909 ps in the flow at +3.9 ps at SS and +1.9 ps of hold at FF with 426 of
the 1,345 changes that 4% allows, and flat timing passes in all four sessions (+3.1 ps at func
SS); its sign-off run had not finished when this was written. On the earlier machine the lane was signed off (runs R4 to R7)
and so was the top's base revision (run TR12c, below).

On the earlier machine the top was rebuilt from this checkout's flow: run TR12c takes TR11's synthesis, placement and
tree (commit 6a48f52; those stages are unchanged since, and placement reads -8.3 ps) through the
route stage of commit 13e36fe, whose global route no longer meets the router fault GRT-0183 (the
tree's non-default rules come off before it; probes N1 to N3), and the route ECO and finish of
commit 8a16dcd. No pin is over a slew, load or fanout limit (sign-off electrical passes on the
same routing, run TR12), the M6 short of TR9c is gone (the end lanes' margins are obstructed in
the global route, and the route ECO takes that guard off again), and a last route ECO pass swaps
the thresholds of seven clock buffers for the one setup and the one hold endpoint whose data
paths had nothing left to swap. The flow's final stage meets setup (+1.1 ps at SS) and hold
(+1.6 ps at FF); flat timing passes in both modes at both corners, and scan shift simulation and
the target checks pass. Its whole `signoff run --record` at commit 8a16dcd gives SIGNOFF PASS: all 29 checks pass, among them slack at every corner and mode (setup +1.06 ps at SS, hold +2.58 ps at FF), electrical, routing (no violation), drc on its 463 windows, lvs, ir (1.50%), power (307.1 mW) and levels. So the top's base revision was signed off on TR12c there; `make signoff` from a clean checkout had not been run with that flow. Earlier: TR9c (TR7's tree, route stage of commit b80bf68)
was SIGNOFF OPEN on its routing short and 2/1/1 slew pins; TR8 had 16 slew pins; TR9 (fill
repeater registers held between the lanes) overflowed the south strip (Yarrow-SFB Top Closure,
sections 12 to 15). The figures below come from the records of commit 87cc13b and later, each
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
| Top setup at placement, SS, rebuilt | WNS no worse than -47 ps | TR13 (new machine): -8.7 ps (6 endpoints). Earlier: -8.3 ps (TR11, whose placement TR12 uses); TR7 -18.3 ps (TR7a, before the fix of commit 4e2b332: -234.9 ps) | run TR13 (make signoff, commit 19e9029); runs TR11 (commit 6a48f52), TR7 (commit 4e2b332) |
| Top global route, rebuilt | no overflow | TR13: 0 overflow; setup -5.9 ps (SS) and hold +10.0 ps (FF) after its repair, 643 hold buffers, 0 pins over a limit on its estimate. Earlier: TR12: 0 overflow; setup -35.2 ps (SS), hold +14.8 ps (FF), 685 hold buffers, 0 pins over a limit on its estimate, no router fault (the tree's non-default rules taken off, 40% of each slew limit in hand at the first repair). TR9c: 0 overflow; setup -36.9 ps (SS), hold +13.9 ps (FF), 726 hold buffers, 5 pins over a limit on its estimate (4 scan enable nets). TR8: 0 overflow; setup -25.0 ps (SS), hold +13.3 ps (FF), 707 hold buffers, 0 pins over a limit on its estimate (TR7: -18.1 ps, +14.4 ps, 710 buffers, 3 pins, all on scan nets) | run TR13; runs TR12 (commit 13e36fe; probe N3's session), TR9c (commit b80bf68), TR8 (commit 87cc13b), TR7 (commit 4e2b332); TR9 (commit 0f8e246, fill repeaters held mid-row): 2,112 overflow; TR11 (commit 6a48f52): stopped by GRT-0183 |
| Top after the clock tree, estimated | setup and hold 0 ps | TR11 (TR12's tree): setup -1.7 ps (SS), hold +11.7 ps (FF), 2,960 hold buffers; TR5: -1.7 ps, +11.1 ps, 1 clock gate copy | runs TR11, TR5 |
| Top global route | no overflow | 0 overflow; setup -10.7 ps (SS), hold +14.6 ps (FF) after its repair, 562 hold buffers | run TR5 (resistance-aware layers, commit 3db7385) |
| Top setup and hold, routed (flow extraction) | 0 ps | TR13c: setup +5.1 ps (SS), hold +1.2 ps (FF), flat timing passing; TR13b: +2.3 ps, +1.2 ps, flat -0.7 ps; TR13: -1.0 ps, +1.2 ps (route ECO of commits f363ac2, 48464ec and 19e9029 on one route). Earlier: TR12c: setup +1.1 ps (SS), hold +1.6 ps (FF), after the route ECO's clock pass (7 clock buffers swapped); TR12: setup -0.9 ps (SS, one endpoint), hold -6.7 ps (FF, TNS -235.5 ps, read with the port budgets taken before the SPEF; -0.05 ps once read after it); TR9c: setup +5.0 ps (SS), hold -4.4 ps (FF, `scan_in[32]` into the reset tree); TR8: +5.0 ps, +5.1 ps; TR7: +5.0 ps, +5.0 ps | runs TR13c, TR13b, TR13 (Yarrow-SFB Top Closure, section 16); runs TR12c, TR12, TR9c, TR8, TR7 (TR5, TR6: +5.1 ps, +10.2 and +10.1 ps) |
| Top DRC, antenna | no class beyond a stock block's | TR12c: `signoff` drc passes on all 463 windows and routing passes with no violation; the detailed route's last 4 violations were shorts with the route stage's own guard in `u_lane_0`'s west margin, which the route ECO takes off (commit 2f17434). TR9c: one M6 short into `u_lane_0`'s obstruction; TR10 (margins obstructed for the detailed route only) left about 500 router violations. TR8: drc and routing pass; TR5: drc fails on 4 M8 spacings and 1 M3 corner spacing; 0 antenna | whole `signoff run` on TR12c at commit 8a16dcd; TR9c at 6a48f52; runs TR10, TR8, TR5 |
| Lane setup, routed, SS (both modes) | 0 ps | +6.2 ps | run R4 |
| Lane hold, routed, FF (both modes) | 0 ps | +9.5 ps | run R4 |
| Lane DRC, antenna | no class beyond a stock block's | 0 violations, 0 antenna | run R4 |
| Lane `signoff run` | SIGNOFF PASS | SIGNOFF PASS (29 passed) on the rebuild by `make signoff` on a new machine, R4's netlist. Earlier: SIGNOFF PASS (27 checks passed) | run R8 (commit 19e9029); run R4, `signoff run --record` on commit 41a0979 |
| Lane scan shift simulation | every chain shifts | 4 chains of 1,101 flops pass | `make scan-shift-lane` on run R4's netlist |
| Lane target checks | utilization, SLVT, layers, pin edges | pass (53.4%, 1.7% SLVT, nothing above M6) | `make check-targets-lane` on run R4 |
| Channels between lanes | at most 12 um | 1.728 um (gaps of 1.73 um); from TR8 obstructed on M2 to M6, so no net runs in them below M7 | `scripts/check_targets.tcl` on runs TR8, TR5; `scripts/crossing_nets.py` on TR8 |
| Keep-out 25 x 25 um | no cells, no M1 to M5 | 0 cells, 0 nets with M1 to M5 inside | `scripts/check_targets.tcl` on runs TR8, TR5 |
| SLVT share | at most 32% of cells | lane 1.7%, top 9.0%, block 2.7% | `scripts/check_targets.tcl` on runs TR12c and TR12 (TR9c: top 7.7%, block 2.5%; TR8: 6.4%, 2.3%) |
| Static IR drop | 0.75% lane, 2.25% top | lane 0.43% (routed); top 1.50% (`signoff` ir on run TR12c; TR1: 1.51%) | run R4; runs TR12c, TR1 |
| Top `signoff run` | SIGNOFF PASS | TR13b (new machine): SIGNOFF PASS, 30 passed: setup +2.34 ps (func, SS), hold +0.44 ps (FF), electrical, routing (0 violations), drc (0 on 463 windows), lvs, ir 1.50%, power 308.1 mW, levels, goals; its flat timing fails by 0.7 ps (above). Earlier: SIGNOFF PASS on TR12c: 29 passed; setup +1.06 ps (func, SS), hold +2.58 ps (FF, `probe_shrink` into the probe broadcast), electrical, routing (0 violations), drc (463 windows), lvs, ir 1.50%, power 307.1 mW, levels, crossings, clocks. TR12 (`--only slack,electrical,routing`): electrical passes, setup -0.879 ps and hold -0.055 ps at one endpoint each, and four shorts with the route stage's own margin guard. TR9c: SIGNOFF OPEN, 27 passed, open on electrical (2, 1 and 1 slew pins) and routing (one M6 short) | `signoff run signoff/sfb.toml -j 7` in `make signoff` at commit 48464ec (1 h 2 min); `signoff run signoff/sfb.toml -j 14 --record` on TR12c at commit 8a16dcd (1 h 43 min); runs/signoff.csv |
| Flat timing | setup and hold 0 ps | TR13c: passes in all four sessions (setup +2.4 ps at func SS, hold +4.3 ps at FF); TR13b: fails at func SS by 0.7 ps (`u_lane_7/u_probe_queue/probe_room` into the probe broadcast's ready register, read +2.3 ps on the lane's view), passes in the other three. Earlier: passes on TR12c: setup +1.1 ps (func, SS), hold +10.7 ps (func, FF), shift passes at SS and FF (hold +30.3 and +10.7 ps), register group means 6.2 ps apart at SS, `u_lane_7`'s 0.1 ps from the top's; on TR12: setup +4.0 ps, hold +8.1 ps; on TR9c: setup +3.1 ps, hold +8.3 ps, 6.7 ps. Before: TR8 setup -13.1 ps (func, SS, fill paths into `u_lane_7` from the fill repeater registers in the west); func FF hold +5.1 ps, shift passes at SS and FF; register group means 6.2 ps apart at SS (TR7: -11.0 ps, 6.1 ps; TR6: -54.8 ps, 35.3 ps) | runs TR13c, TR13b; `scripts/flat_timing.tcl` on runs TR12c, TR12, TR9c, TR8, TR7, TR6 |
| Top scan shift simulation | every chain shifts | 37 chains, 4,082 flops pass | `scripts/scan_shift_sim.py` on runs TR12c and TR12 (and TR9c, TR8, TR5, TR6) |
| Top target checks | SLVT, channels, keep-out, layers, pin edges | pass on TR12c and TR12 (SLVT 9.0% of the top, 2.7% of the block; nothing above M7), TR9c and TR8 | `scripts/check_targets.tcl` on runs TR12c, TR12, TR9c, TR8, TR6 |
| Lane ECO revision at 1,100 MHz | SIGNOFF PASS, at most 4% of instances changed, SLVT at most 32% | E2 (E1's netlist, views with their input checks as tables over the input transition): SIGNOFF PASS (30 passed), setup +3.1 ps, hold +9.5 ps. Earlier: SIGNOFF PASS: setup +3.1 ps (SS), hold +9.5 ps (FF), 89 of 27,302 instances (0.33%) swapped to SLVT, SLVT 2.1% | run E2 (`make signoff`, commit 62c16dc); run E1, `signoff run signoff/sfb_lane_eco.toml --record` |
| Top at 909 ps before any ECO | within reach of 4% of instances | TR13b on the E2 views: setup -25.6 ps, 75 endpoints, TNS -643.6 ps, 567 instances on their paths (1.69%). Earlier (scalar views): TR12c: setup -26.1 ps, 545 endpoints, TNS -6,639 ps, 6,142 of 33,348 instances on their paths (18.4%, an upper estimate); TR12: -28.0 ps, 553 endpoints, 18.5%; TR9c: setup -22.2 ps, 466 endpoints, TNS -6,981 ps, 5,647 of 33,090 instances on their paths (17.1%, an upper estimate); TR8: setup -22.1 ps, 454 endpoints, TNS -6,617 ps, 5,477 cells on their paths (16.7%, an upper estimate); TR5: -22.0 ps, 423 endpoints, 15.3% | run TE5's round 1; `scripts/eco_headroom.tcl` on runs TR12c, TR12, TR9c, TR8, TR5 |
| Top ECO revision at 1,100 MHz | SIGNOFF PASS, at most 4% of instances changed | TE5 (three rounds on TR13b, on the E2 views): setup +3.9 ps at SS, hold +1.9 ps at FF in the flow, 426 changes as the goal counts them (1.27%; 342 distinct instances: 194 resized, 148 swapped, 84 moved), SLVT 9.1% (3.0% of the block); flat timing passes in all four sessions (+3.1 ps at func SS, hold +5.0 ps at FF), scan shift simulation (37 chains) and target checks pass; sign-off run not finished when this was written. TE4 (the same on TR13): +3.2 ps, 638 changes, flat timing passing in all four sessions. Earlier, not signed off: not signed off: TE3 (three rounds on TR12c, on the ECO lane's views with the lane's own input checks) setup -14.6 ps at SS (7 fill and probe endpoints into `u_lane_7` and `u_lane_6`, TNS -46.4 ps), hold +1.6 ps at FF, 1,319 of 33,348 instances changed (3.96%: 1,136 swaps, 183 resizes), SLVT 12.4%. TE2 (the same rounds on the ECO lane's first views) read +3.0 ps, but flat timing read -14.2 ps: those views carried loose input checks. TE1 (round 1 on TR2b): -31.4 ps | runs TE5 (`make signoff`, commit 48464ec) and TE4 (commit 62c16dc), Yarrow-SFB Top ECO, sections 9 and 10; run TE3: `signoff run signoff/sfb_eco.toml --only slack,electrical,routing,frozen,equiv,goals` (setup -14.6 ps at SS, hold +1.1 ps at FF; electrical, routing, frozen and equiv pass; the change-count goal fails at 1,400 against 1,333, since it counts the 81 resized and moved cells twice: 1,319 distinct instances), flat timing -0.6 ps at func SS (one result queue endpoint; the view's checks at the 100 ps pin slew read the fill paths 16 ps worse than flat) and passing in the other three sessions, scan shift and target checks pass; TE2 and TE1: Yarrow-SFB Top ECO, sections 7 and 1 to 6 |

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
- whole top runs with every miss on a row of signoff/pending (TR1, TR2b, and TR9c at commit 6a48f52:
  SIGNOFF OPEN, 27 passed, open only on its routing and electrical rows) and on TR5 and TR8; setup
  and hold pass in sign-off at every corner and mode on TR5, TR8 and TR9c, and drc on TR8 and TR9c;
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
- the top rebuilt on the replaced machine and routed with no router violation, twice: run TR7
  (flow of commit 4e2b332) and run TR8 (commit 87cc13b), both meeting the flow's own timing after
  the route ECO (TR8: setup +5.0 ps at SS, hold +5.1 ps at FF); TR7's sign-off slack passes at
  every corner and mode;
- the channels between the lanes obstructed on M2 to M6 in the route stage, so that a net crosses
  the lane row on M7 over the lanes or in the end strips (TR8: no net below M7 in a channel; TR7's
  global route had `scan_in[34]` there at 454 ps), and a buffer of its own at each lane's `scan_en`
  pin (TR8: neither `u_lane_0` nor `u_lane_1` over the 100 ps limit; TR7: 138 and 109 ps);
- slew swaps at the end of the route ECO: the driver of a pin over a slew limit takes a faster
  flavor unless a hold path through it falls further under its target (TR7's database: 30 pins to
  20, probe TS1; TR8: 36 to 16);
- the lane's timing views take each data input's setup and hold check from the lane's own timing
  with its derates, instead of the nominal checks of `write_timing_model`, which read about 24 ps
  loose (probe V1 on TR8; run TR9c: view-based setup +5.0 ps against flat +3.1 ps);
- flat timing of the top passes in both modes at both corners (run TR9c, commit b80bf68);
- the top's detailed route runs at a fixed 12 threads (TR9c: 1 h 31 min, against 2 h 15 min for
  TR8 at 8); the lane keeps 8;
- the top's base revision at 1,067 MHz signed off on run TR12c: its whole `signoff run --record`
  at commit 8a16dcd gives SIGNOFF PASS (29 checks), with flat timing, scan shift simulation and
  the target checks passing on the same database (Yarrow-SFB Top Closure, section 15);
- the router fault GRT-0183 kept out of the top's global route: the clock tree's non-default
  rules come off before it (probes N1, N2; commit 61f7619), and with them off the first repair
  keeps 40% of each slew limit in hand (probe N3, commit 13e36fe: setup -35.2 ps at global route
  against -43.7 ps, no pin over a limit on the estimate);
- slew at the top (class 3, finding C2): run TR12's sign-off electrical check passes at every
  corner and mode, with no pin over a slew, load or fanout limit (TR9c: 2, 1 and 1 pins);
- the M6 short in `u_lane_0`'s west margin (class 6): the end lanes' outer margins are obstructed
  in the global route (commit 61f7619) and the guard comes off in the route ECO (commit 2f17434);
  TR12's detailed route left no wire within 0.7 um of the lane's obstruction;
- the finish stage's hold reading: it read the constraints before the SPEF, so the port budgets
  came from unloaded clock arrivals (TR12: -6.7 ps against -0.05 ps; commit d50d45b);
- the ECO rounds and final stages read the constraints again once the SPEF is loaded (commit
  e999dd8; the top's round 1 on TR12c read hold -5.1 ps at FF before, +1.6 ps after);
- the top's ECO in three rounds in make's chain (swaps; sizing with an ECO route; swaps on the
  routed result), and flat timing, scan shift and target checks of the ECO top as make targets;
- the top's floorplan checked in CI with nine planted faults; the hand-off target (`make handoff`)
  and the integration notes;
- four-state reset simulation (`make reset-x`), seen to fail with `RESET_X_FAULT=result_valid`;
- own checks written and seen to fail on planted faults: scan shift simulation, target checks, flat
  timing (`make own-check-faults`), ECO change count (`make check-eco-changes-fault`).

- on a new machine, `make signoff` rebuilt the lane with R4's netlist and signed it off (run R8),
  and signed off the lane's ECO revision with its new views (run E2);
- `make signoff` runs its steps in branches side by side (the lane's sign-off, own checks and ECO
  beside the top's build; the top's sign-off beside the top's ECO), with each branch's log in
  build/logs;
- the ECO lane's views give each data input's setup and hold check as a table over the input's
  own transition, taken from the lane's own timing at each point (TE4: views and flat timing
  agree to 0.3 ps at func SS, where TE3's scalar views read the fill paths 16 ps worse); the ECO
  rounds count changes as the sign-off goal does, and round 2 makes no edit where round 1 met setup;
- the route ECO's clock pass alternates with margin swaps and ends with one (TR13: -1.0 ps to
  TR13b's +2.3 ps; TR13c: +5.1 ps with flat timing passing in all four sessions);

Open (signoff/pending holds no row: no sign-off run of the current commit has failed a check):
- `make signoff` from a clean checkout to its end with the current flow. On a new machine it ran
  at commit 19e9029 (lane R8 and ECO lane E2 signed off; the top TR13 missed 937 ps by 1.0 ps)
  and at commit 48464ec on the same build folder (TR13b: SIGNOFF PASS for `sfb`, but flat
  timing fails at func SS by 0.7 ps). Commit f363ac2 closes that flat path on the same route (run
  TR13c: flat timing passes in all four sessions, setup +5.1 ps), and its `make signoff` was
  running when this was written; the stages are stamped by content, so a later run reuses them;
- the top's rebuild is not repeatable across machines: the same stages gave TR11's placement on
  the earlier machine and TR13's here (-8.3 and -8.7 ps), and the routed tops differ; the lane
  repeats exactly. The cause was not traced;
- the lane's view reads a lane's output paths up to 3 ps better than flat timing where a lane
  output's BUFx2 drives a long top wire (TR13b); the route ECO's margin swaps cover it, and
  flat timing stays the measure;
- `u_lane_7`'s registers stand 17.9 ps after the top's at SS (TR13b, TR13c), useful skew from
  the route ECO's clock pass for the probe and fill paths into `u_lane_7` from the west, where
  class 1 asked for alignment (TR12c: 0.1 ps);
- thin margins at 937 ps: hold +0.44 ps at FF in sign-off (+1.2 ps in the flow, at the fill
  input ports), setup +2.3 ps (TR13b) or +5.1 ps (TR13c) at SS;
- the fill repeater registers still stand in the west (class 5); the fill and probe paths into
  `u_lane_7` are the worst at both periods, and each ECO round 2's detailed route moves them by
  about 15 ps (TE4, TE5), which round 3's swaps take back;
- the top's ECO revision: TE5 meets 909 ps in the flow and flat timing passes in all four
  sessions, with 1.27% of the change limit; its scan shift simulation and target checks pass, and
  its whole sign-off run had not finished when this was written. The ECO revision must be made
  again on the base of commit f363ac2;
- the hand-off of both revisions from one `make signoff` of one commit, and release 1.0.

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
| `make top-eco`, `make signoff-top-eco` | the top's 1,100 MHz ECO on a copy of the base chain's routed top in build/sfb (rebuilt first when its inputs change) with the ECO lane's views: round 1 (threshold swaps), round 2 (sizing with a global route of the changed nets, `make top-eco-round2-edit`, then a detailed route of the whole top, about 70 minutes), round 3 (swaps again on round 2's extraction), final files and GDS in build/sfb_eco; and its `signoff run` |
| `make flat-timing-eco`, `make scan-shift-top-eco`, `make check-targets-top-eco` | the own checks on the ECO top with its ECO lanes, at 909 ps |
| `make check-eco-changes`, `make check-eco-changes-fault` | the ECO's changed instances against the 4% limit, and the planted fault that must fail it |
| `make signoff` | both levels rebuilt to GDS, `signoff run` on each, the own checks below, then the ECO revision of both levels with its sign-off runs and checks; fails unless every level of both revisions gives SIGNOFF PASS and every check passes |
| `make scan-shift-lane`, `make scan-shift-top` | scan shift simulation of the level's final netlist through every chain |
| `make check-targets-lane`, `make check-targets-top` | utilization, channels, SLVT share, keep-out, routing layers and pin edges on the routed database |
| `make flat-timing` | the top with its eight lanes timed flat in both modes at SS and FF |
| `make eco-headroom` | both routed levels timed at the ECO revision's 909 ps at SS, with the violating endpoints, TNS and the cells on their worst paths against 4% of the level's instances (an upper estimate) |
| `make own-check-faults` | each planted fault must make its own check fail |
| `make handoff`, `make handoff-eco` | the hand-off views of the base or ECO revision (GDS, LEF, Liberty, netlists, SPEF, SDC, pin orders) in build/handoff/, from the final files as they stand, with a MANIFEST. With `HANDOFF_BUILD=yes` the revision is built first. Each level's run is found by its final netlist's sha256 in runs/handoff_runs.txt, which gets a row for every recorded run |
| `openroad -python -exit -no_init scripts/crossing_nets.py` | the routed top's wires across the lane row, by layer and place (build/sfb/reports/crossing_nets.txt) |
| `openroad -python -exit -no_init scripts/rc_calibration.py` | the routed top's wire capacitance and resistance per um on each layer, fitted to its SPEF, against the platform's values that the flow's estimate uses |
| `REPAIR_STEP=extract DESIGN=sfb openroad -exit -no_init flow/route_repair.tcl`, then the same without `REPAIR_STEP` | a buffer for each pin over a slew limit on the routed top, with an ECO route, written as build/sfb/5_repair.odb; outside the make chain, since its ECO route costs a detailed route of the whole top (probe G5) |
| `make bumps` | the top's IR source points under the bump pads (signoff/sfb_bumps.toml, generated) |
| `make model` | the Murphi models, about 10 minutes |
| `make bench` | the twelve bench runs under `signoff` |

build/ may be a link to a folder outside the checkout; every stage reruns when the content of its
inputs changes. runs/signoff.csv is written by `signoff run --record`.
