===============
Yarrow-SFB Runs
===============

1. Run table
============

Each run below took one level through the stages named. Timing is setup at SS (0.63 V, 100 C)
with 5% OCV, the locked uncertainty and the SRAM's 10% typical-only derate. Placement runs are
read with estimated parasitics and ideal clocks, hold too, so their figures are estimates. The
routed runs R1 and R2 are read after extraction with the built tree, hold at FF.
Area is the placed core's cells, taps and macros.

=====  ========  ======================================  =========  =========  ==========  =========  ========  ===  ====================
Run    Level     RTL and flow                            Stage      WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC  Area (um2), util.
=====  ========  ======================================  =========  =========  ==========  =========  ========  ===  ====================
L1     sfb_lane  first lane RTL, no setup repair         placement  -281.4     -100,590    +11.8      n/a       n/a  8,901, 50.8%
L2     sfb_lane  46261a7 less east-credit fix, no rep.   placement  -41.6      -2,508      +11.7      n/a       n/a  9,198, 51%
L3     sfb_lane  46261a7, no setup repair                placement  -81.6      -4,179      +11.5      n/a       n/a  9,217, 52%
L4     sfb_lane  46261a7, setup repair after placement   placement  +0.3       0           +11.5      n/a       n/a  9,219, 52%
R1     sfb_lane  first lane RTL, back-end stages         routed     -4.2 (SS)  -4.2        +0.9 (FF)  0         2    not kept
R2     sfb_lane  46261a7, flow d0348cc, route ECO        routed     +5.4 (SS)  0           +0.8 (FF)  0         0    9,559, 53.4%
R3     sfb_lane  R2 database, hold swaps in route ECO    routed     +5.5 (SS)  0           +9.5 (FF)  0         0    9,559, 53.4%
R4     sfb_lane  4ffb468, rebuilt from the checkout      routed     +6.2 (SS)  0           +9.5 (FF)  0         0    9,559, 53.4%
T1     sfb       lanes 46261a7, top 3fcd6b3, no regions  placement  -530.3     -207,933    +12.1      n/a       n/a  152,520, 72%
T2     sfb       flow cebaa0e, port registers held       placement  -249.1     -40,518     +12.4      n/a       n/a  72.1% util.
L5     sfb_lane  d0348cc, banks 1.08 um apart            placement  +0.4       0           +11.6      n/a       n/a  9,219, 52%
T3     sfb       96ab0eb, edge synchronizers             placement  -138.3     -6,595      +12.3      n/a       n/a  152,358, 72%
T4     sfb       e9f85f8, lane model without tree path   placement  -187.5     -22,184     +12.3      n/a       n/a  152,361, 72%
T5     sfb       7465597, repeats every 110 um           placement  -188.3     -17,953     +12.3      n/a       n/a  152,650, 72%
T6     sfb       b8f886a, result and credit pins moved   placement  +0.3       0           +12.3      n/a       n/a  152,590, 72%
T7     sfb       5987234, mesh on the bump lines         placement  -1.5       -1.5        +12.3      n/a       n/a  152,583, 72%
T8     sfb       5ae4193, queues guided to the east      placement  +0.9       0           +12.3      n/a       n/a  152,606, 72%
T9     sfb       d3fcd4d, scan setup cut in func mode    placement  -652.3     -271,715    +12.3      n/a       n/a  not kept
T10    sfb       a75d249, port-enabled gates held        placement  +1.7       0           +12.6      n/a       n/a  152,542, 72%
C10    sfb       a75d249, strip trees and trunk          tree       -21.0      -75.7       +10.2(FF)  n/a       n/a  estimated parasitics
C11    sfb       20654cb, east strip 31.968 um           tree       -58.2      -327.8      +9.8 (FF)  n/a       n/a  estimated parasitics
TR1    sfb       C11 database, route and route ECO       routed     -47.8      -173.4      -11.8(FF)  0         0    153,244, 69%
T11    sfb       822bcf0, lane views, fill cells moved   placement  +14.5      0           +12.3      n/a       n/a  152,620, 69%
C12    sfb       T11 database                            tree       -17.3      -24.5       +12.0(FF)  n/a       n/a  estimated parasitics
TR2    sfb       8f203ee, C12 database, clock balance    routed     -40.6      -82.6       -0.2 (FF)  0         0    153,492, 69%
G1     sfb       TR2 tree database, M8 in the router     global     n/a        n/a         n/a        0         n/a  probe, not kept
TR3    sfb       c4b121d, lane mean insertion, M7 open   tree       -308.3     -1,715.4    +11.7(FF)  n/a       n/a  152,809, 69%; stopped
TR4    sfb       63e9879, queue cells moved east         tree       -74.8      -533.3      +11.9(FF)  no conv.  n/a  153,036, 69%; stopped
G2     sfb       TR4 tree database, 5 GR iterations      global     n/a        n/a         n/a        1,247     n/a  probe, not kept
TR2b   sfb       TR2 routed, route ECO of 648f547        routed     -8.1       -12.7       +10.2(FF)  0         0    153,492, 69%
E1     sfb_lane  R4 database, ECO round 1 at 909 ps      routed     +3.1 (SS)  0           +9.5 (FF)  0         0    9,559, 53.4%
TE1    sfb       TR2b database, ECO round 1 at 909 ps    routed     -31.4(SS)  -91.7       +9.2 (FF)  n/a       n/a  153,492, 69%
TR5a   sfb       37c80bf, queue slices held (overlaps)   placement  n/a        n/a         n/a        n/a       n/a  GPL-0305; not kept
TR2c   sfb       TR2 routed, route ECO of 3fce2fa        routed     -8.1       -8.1        +10.3(FF)  0         0    153,492, 69%
TR5    sfb       7f88daa, slices held on free rows       placement  -0.1       -0.1        n/a        n/a       n/a  152,740, 69%
TR5    sfb       same run, tree stage                    tree       -1.7       -8.0        +11.1(FF)  n/a       n/a  153,388, 69%
TR5r1  sfb       same tree, first route, no RA layers    global     -104.6     n/a         n/a        0         n/a  stopped in repair
G3     sfb       TR5 tree database, resistance-aware GR  global     -57.5      -4,780.5    -9.5 (FF)  0         n/a  probe, not kept
TR2d   sfb       TR2 routed, route ECO, inputs +2.6 ps   routed     -8.1       -8.1        +9.8 (FF)  0         0    flat FF hold -3.1; not kept
TR2e   sfb       TR2 routed, route ECO of 4e04a54        routed     -7.5       -7.5        +10.3(FF)  0         0    flat FF hold +1.0; not kept
R5     sfb_lane  R4 tree database, route stage 4e04a54   routed     = R4       = R4        = R4       0         0    5_route.odb sha256 = R4's
TR5    sfb       same run, route 4e04a54, GDS            routed     +5.1       0           +10.2(FF)  0         1    153,534, 69%; M8 wire
TR6    sfb       TR5 global route, detail step c1e1f60   routed     +5.1       0           +10.1(FF)  0         1    153,534, 69%; no M8
G4     sfb       TR5 tree, GR with buffers kept, 2nd RD  global     -22.8      -232.3      +14.6(FF)  0         n/a  probe: 5 slew pins left (147)
TB1    sfb       TR6 routed, balance of 9bff7f7          routed     +5.0       0           +7.5 (FF)  0         1    flat SS -36.3, groups 6.4 ps
R6     sfb_lane  e9e456a, rebuilt on a new machine       routed     +6.2 (SS)  0           +9.5 (FF)  0         0    6_final.v sha256 = R4's
TR7a   sfb       9bff7f7 rebuilt, new machine            placement  -234.9     -264.0      +13.0      n/a       n/a  probe_stall detour; stopped
TR7    sfb       4e2b332, moved cells' buffers removed   placement  -18.3      -29.0       +13.0      n/a       n/a  152,771, 69%
TR7    sfb       same run, tree stage                    tree       -15.9      -42.3       +11.8(FF)  n/a       n/a  3,308 hold buffers
TR7    sfb       same run, global route                  global     -18.1      -248.8      +14.4(FF)  0         n/a  3 pins over a limit
TR7    sfb       same run, detailed route, route ECO     routed     +5.0       0           +5.0 (FF)  0         0    153,653, 69%; 30 slew pins
G5     sfb       TR7 routed, flow/route_repair.tcl       routed     n/a        n/a         n/a        n/a       n/a  probe: full DR pass; stopped
TS1    sfb       TR7 routed, route ECO, slew swaps       routed     +5.0       0           +2.2 (FF)  0         0    probe: 20 slew pins left
TR8a   sfb       TR7 tree, channels by region adjust.    global     -75.9      -5,915.2    -5.6 (FF)  0         n/a  GRT-0183 in repair; stopped
TR8    sfb       TR7 tree, channels obstructed           global     -25.0      -132.3      +13.3(FF)  0         n/a  0 pins over a limit at GR
TR8    sfb       same run, detailed route, route ECO     routed     +5.0       0           +5.1 (FF)  0         0    153,648, 69%; 16 slew pins
V1     sfb       TR8 final, views of 0f8e246 (slack)     routed     -18.5      -3,474      -2.8 (FF)  n/a       n/a  probe: flat reads -13.1 ps
TR9    sfb       0f8e246, fill repeaters held mid-row    placement  -38.3      -89.2       +13.0      n/a       n/a  152,870, 69%
TR9    sfb       same run, tree stage                    tree       -69.3      -341.9      +11.9(FF)  n/a       n/a  153,312, 69%
TR9    sfb       same run, global route                  global     n/a        n/a         n/a        2,112     n/a  GRT-0116; south strip x 150-250
TR9b   sfb       TR7 tree, route stage of 0f8e246        global     -79.0      -21,360.6   -6.0 (FF)  0         n/a  GRT-0183 in first repair
TR9c   sfb       TR7 tree, route stage of b80bf68        global     -36.9      -781.2      +13.9(FF)  0         n/a  726 hold buffers; 5 pins
TR9c   sfb       same run, detailed route, route ECO     routed     +5.0       0           -4.4 (FF)  0         1    153,681, 69%; 2 slew pins
TR10a  sfb       TR7 tree, route stage of d832f99        global     -82.3      -10,724.4   -16.8(FF)  0         n/a  GRT-0183 in first repair
B1     sfb       TR9c routed, repair_design on SPEF      routed     n/a        n/a         n/a        n/a       n/a  probe: 31 nets found, none changed
B2     sfb       TR9c routed, 2 slew buffers, ECO route  routed     n/a        n/a         n/a        n/a       342  probe: whole-top DR pass; stopped
B3     sfb       as B2, other nets' guides removed       routed     n/a        n/a         n/a        n/a       n/a  probe: same pace as B2; stopped
G6     sfb       TR7 tree, last repair_design at 40%     global     -74.4      -4,309.9    -4.0 (FF)  0         n/a  probe: 923 buffers, 2 pins left
TR10   sfb       TR9c global route, margins in DR only   routed     n/a        n/a         n/a        0         530  DR not converging; stopped
G7     sfb       TR7 tree, first repair_design at 40%    global     -73.2      -10,159.5   -16.8(FF)  0         n/a  probe: GRT-0183 in first repair
TR11   sfb       6a48f52, rebuilt from synthesis         placement  -8.3       -14.0       +13.0      n/a       n/a  lane R6 reused
TR11   sfb       same run, tree stage                    tree       -1.7       -5.2        +11.7(FF)  n/a       n/a  2,960 hold buffers
TR11   sfb       same run, global route                  global     -62.5      -5,459.6    -4.3 (FF)  0         n/a  GRT-0183 in last repair
G8     sfb       TR11 tree, whole GR after each repair   global     -69.9      -6,842.1    +7.7 (FF)  0         n/a  probe: no GRT-0183; 12 pins
N1     sfb       TR11 tree, tree's NDRs off              global     -55.9      -1,067.5    +11.3(FF)  0         n/a  probe: no GRT-0183; 1 pin
N2     sfb       N1 and end lanes' margins obstructed    global     -43.7      -1,017.9    +9.2 (FF)  0         n/a  probe: 61f7619's stage; 3 pins
N3     sfb       N2, first repair_design at 40%          global     -35.2      -109.6      +14.8(FF)  0         n/a  13e36fe's stage; 0 pins
N4     sfb       N3, setup repair may remove buffers     global     -41.3      -791.9      +14.7(FF)  0         n/a  probe: 556 removed; 0 pins
TR12   sfb       13e36fe on TR11's tree (N3's GR)        global     -35.2      -109.6      +14.8(FF)  0         n/a  0 pins over a limit
TR12   sfb       same run, detailed route, route ECO     routed     -0.9       -0.9        -6.7 (FF)  0         4    153,734, 69%; 4 guard shorts; 0 slew pins
TR12c  sfb       TR12 routed, route ECO of 252e505       routed     +1.1       0           +1.6 (FF)  0         0    153,734, 69%; 7 clock buffers swapped
TE2    sfb       TR12c database, ECO rounds 1 to 3       routed     +3.0 (SS)  0           +1.1 (FF)  0         0    765 changed (2.29%); first ECO views, flat -14.2 ps
TE3    sfb       TR12c database, rounds 1 to 3, 22da477  routed     -14.6(SS)  -46.4       +1.6 (FF)  0         0    1,319 changed (3.96%), SLVT 12.4%
R7     sfb_lane  adb69cc, make signoff on a clean clone  routed     +6.2 (SS)  0           +9.5 (FF)  0         0    R4's netlist; SIGNOFF PASS
R8     sfb_lane  19e9029, make signoff, new machine      routed     +6.2 (SS)  0           +9.5 (FF)  0         0    R4's netlist; SIGNOFF PASS
E2     sfb_lane  E1's netlist, views as tables 62c16dc   routed     +3.1 (SS)  0           +9.5 (FF)  0         0    909 ps; SIGNOFF PASS
TR13   sfb       19e9029, make signoff, new machine      placement  -8.7       -17.0       +13.0      n/a       n/a  6 endpoints
TR13   sfb       same run, tree stage                    tree       -80.9      -102.2      +11.8(FF)  n/a       n/a  3,152 hold buffers
TR13   sfb       same run, global route                  global     -5.9       -26.4       +10.0(FF)  0         n/a  0 pins over a limit
TR13   sfb       same run, detailed route, route ECO     routed     -1.0       -1.0        +1.2 (FF)  0         10   guard shorts; flat -1.8
TR13b  sfb       TR13 routed, route ECO of 48464ec       routed     +2.3       0           +1.2 (FF)  0         0    SIGNOFF PASS; flat -0.7
TE4    sfb       TR13 database, rounds 1-3, 62c16dc      routed     +3.2 (SS)  0           +0.7 (FF)  0         0    638 changes (1.90%); flat +2.9
TR13c  sfb       TR13 routed, route ECO of f363ac2       routed     +5.1       0           +1.2 (FF)  0         n/a  flat +2.4, all 4 pass
TE5    sfb       TR13b database, rounds 1-3, 48464ec     routed     +3.9 (SS)  0           +1.9 (FF)  0         n/a  426 changes (1.27%); flat +3.1
R9     sfb_lane  438f24e, lane mends, make signoff       routed     +11.4(SS)  0           +4.7 (FF)  0         0    53.3%; SIGNOFF PASS
E3     sfb_lane  R9 database, round 1, 438f24e           routed     +3.2 (SS)  0           +4.7 (FF)  0         0    909 ps; 33 swaps; SIGNOFF PASS
TR14   sfb       438f24e, lane mends, make signoff       placement  -4.4       -6.5        n/a        n/a       n/a  8 endpoints
TR14   sfb       same run, tree stage                    tree       -71.2      -222.3      +11.9(FF)  n/a       n/a  2,926 hold buffers
TR14   sfb       same run, global route                  global     -12.9      -51.4       +13.6(FF)  0         n/a  0 pins over a limit
TR14   sfb       same run, detailed route, route ECO     routed     +5.0       0           -2.7 (FF)  0         7    guard shorts; 1 slew pin
TR14b  sfb       TR14 routed, route ECO of a2fa396       routed     +5.1       0           +1.5 (FF)  0         n/a  1 slew pin (323.7 ps)
TR15   sfb       TR14 routed, slew repair of 6a08cc0     routed     +5.1       0           +1.5 (FF)  0         0    SIGNOFF PASS; flat +3.9
TE6    sfb       TR15 database, rounds 1-3, 6a08cc0      routed     -6.1 (SS)  -6.1        +1.6 (FF)  0         n/a  776 changes (2.31%)
TE6b   sfb       TR15 database, rounds 1-5, f7c05ec      routed     +4.1 (SS)  0           +1.8 (FF)  0         n/a  870 changes (2.59%)
R10    sfb_lane  dc06f44, make signoff                   routed     +11.4(SS)  0           +4.7 (FF)  0         0    R9's netlist; SIGNOFF PASS
E4     sfb_lane  R10 database, round 1, dc06f44          routed     +3.2 (SS)  0           +4.7 (FF)  0         0    E3's netlist; SIGNOFF PASS
TR16   sfb       dc06f44, make signoff                   placement  -0.1       -0.1        n/a        n/a       n/a  2 endpoints
TR16   sfb       same run, tree stage                    tree       -49.3      -121.0      +11.7(FF)  n/a       n/a  3,186 hold buffers
TR16   sfb       same run, global route                  global     -10.4      -82.6       +13.8(FF)  0         n/a  0 pins over a limit
TR16   sfb       same run, detailed route to finish      routed     +5.1       0           +4.2 (FF)  0         0    SIGNOFF PASS; flat +3.5
TE7    sfb       TR16 database, rounds 1-5, dc06f44      routed     +0.8 (SS)  0           +4.2 (FF)  0         0    541 changes (1.60%); flat +0.2
TR17   sfb       b6204cb, this machine, to global route  tree       -71.2      -222.3      +11.9(FF)  n/a       n/a  TR14's placement and tree; leaf 181 um
TR18   sfb       5067cac, leaf chains, TR17's placement  tree       -64.5      -210.9      +11.9(FF)  n/a       n/a  2,774 hold buffers; route: GRT-0183
TR19   sfb       1736403, TR18's tree, route resumed    global     -13.0      -89.4       +14.3(FF)  0         n/a  1 resume; 0 pins over a limit
=====  ========  ======================================  =========  =========  ==========  =========  ========  ===  ====================

2. Records
==========

The runs that decided something are recorded in their own files:

* lane placement and the oldest-fiber path (runs L1 to L5): Yarrow-SFB Lane Placement;
* top placement, the port registers, the lane model and the pin order (runs T1 to T6): Yarrow-SFB
  Top Placement;
* the routed lanes (runs R1 to R6): Yarrow-SFB Lane Route;
* the first IR analysis of both grids: Yarrow-SFB First IR Analysis;
* the top's clock tree (run C10): Yarrow-SFB Top Clock Tree;
* the wider east strip and the routed top (runs C11, TR1, T11, C12 and TR2): Yarrow-SFB Top Route;
* M7 over the lanes, the lane's view against flat timing, the headroom at 909 ps and the closure
  runs (probe G1, runs TR3 and on): Yarrow-SFB Top Closure;
* the lane's timing ECO at 909 ps (run E1): Yarrow-SFB Lane ECO;
* the top's timing ECO at 909 ps (runs TE1 to TE6b): Yarrow-SFB Top ECO;
* ``make signoff`` of commit dc06f44 (runs R10, E4, TR16 and TE7): Yarrow-SFB Top Closure,
  section 20.

A routed run that is recorded also gets a row in runs/handoff_runs.txt with the sha256 of its final
netlist, by which ``make handoff`` names the run of each level in its manifest.

3. Checks on the routed top (TR1)
=================================

The top's whole ``signoff run signoff/sfb.toml -j 6 --record`` on run TR1, at commit 625b11b,
ended SIGNOFF OPEN: 25 checks passed, and macros, slack, clocks and electrical are open on their
rows in signoff/pending. Its figures are in runs/signoff.csv. An earlier whole run on the same
database (commit 4150af9) had failed nine checks only on pending rows that nothing failed under
any longer; those rows were removed before this run.

===========  ======================================================================================
Check        Result
===========  ======================================================================================
lock, size   pass
structure    pass (7 items), with the AXI response bit 0 and the credit count's low bits allowed
design       pass (14 items)
bench        pass (16 items)
coverage     pass (3 items)
mutants      pass (2 items)
gatesim      pass (24 items)
equiv, rtl   pass (6 items each), compared with scan_en = 0
crossings    pass (5 items); the func-mode ``scan_in`` entry is taken on its reason, not verified
grid         pass (7 items)
placement    pass (4 items)
parasitics   pass (3 items)
corners      pass (11 items)
power        pass: 307 mW on the workload run, func mode, SS, 100% of 94,634 pins annotated
ir           pass: static drop 1.51% on VDD (9.49 mV at ``u_lane_7``) and 1.46% on VSS, limit 2.25%
lvs          pass (7 items); metal and vias traced to the cells' pins, no device extracted, the
             lanes not checked inside
sdc          pass (21 items); constrained (19) and exceptions (3) pass
routing      pass (6 items)
drc          pass: 0 violations; the deck ran on 463 of the die's 2,312 windows, and 268,897 markers
             in 18 rules that stock blocks break too are not judged
levels       pass; goals pass (4 items)
macros       open: the lane LEF that the top was built with lacks the routed lane's SLVT implant
             obstructions
slack        open: setup -47.8 ps (func, SS, 8 endpoints at ``u_lane_7``'s fill inputs), output
             setup -8.7 ps at ``credit_valid[0]``; hold -34.1 ps (SS), -25.8 ps (TT), -22.7 ps (FF,
             252 endpoints), from ``scan_in[32]`` to the reset tree; the same in shift mode
clocks       open: port registers up to 47.5 ps from the mean at SS (limit 46.85 ps), 4 of 1,221
electrical   open: 97 pins over the 320 ps slew limit at SS, 38 at TT, 34 at FF, worst 682 ps at
             ``wire21255/A``, a net that crosses the lane row between two lanes
record       not compared: the run wrote the top's 17 figures to runs/signoff.csv
===========  ======================================================================================

The project's own checks ran on the same database. The scan shift simulation passed through all
37 chains (4,082 flops, 1,059 shift cycles). The target checks passed: SLVT 6.8% of the top's cells
and 2.3% of the block's, lane gaps of 1.73 um, nothing in the keep-out, no net above M7 and every
pin on its edge. Flat timing failed in every session:

.. code-block:: text

   flat timing, mode func, corner SS
     setup WNS                        -119.0 ps   TNS     -13626.9 ps
     hold WNS                          -46.4 ps   TNS        -53.3 ps
     clock arrival (ps)               pins      min     mean      max   spread
     top registers, clk               3996    530.9    569.2    647.2    116.3
     lane registers                  35232    501.5    555.2    616.1    114.6
     SRAM clock pins                    32    461.0    487.4    525.5     64.5
   FLAT TIMING FAIL (func FF): hold WNS -36.8 ps
   FLAT TIMING FAIL (shift SS): hold WNS -35.4 ps
   FLAT TIMING FAIL (shift FF): hold WNS -30.6 ps

Flat timing reads setup 71 ps worse than the flow's extraction, and the top's registers spread over
116 ps, where on the earlier floorplan the tree stage had placed them within 16 ps (run C10). The tree after routing is
therefore the next item to read, with the fill demux placement of Yarrow-SFB Top Route, section 1.

4. Checks on the routed top (TR2)
=================================

The top's whole ``signoff run signoff/sfb.toml -j 11 --record`` on run TR2, at commit ee028cc,
ended SIGNOFF FAIL on two pending rows alone: the macros and clocks checks passed every item of
their own (8 and 17) and failed only because their rows from TR1 were still in signoff/pending.
Those rows were removed after the run; a whole run with the rows removed was not made. The run's
figures are in runs/signoff.csv.

===========  ======================================================================================
Check        Result
===========  ======================================================================================
pass         lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, mutants, grid,
             placement, crossings, lvs, power (308.4 mW), parasitics, corners, drc (0 violations;
             463 of 2,312 windows), exceptions, constrained, sdc, ir (1.50% on VDD, 1.46% on VSS),
             routing, levels, goals
macros       every item passes: the top is now built on the routed lane's LEF
clocks       every item passes: port registers within 33.4 ps of the mean at SS (limit 46.85 ps),
             clock slew 54 ps, after the route ECO's clock balance
slack        open: setup -40.6 ps (func, SS, 5 endpoints, worst ``u_lane_4``'s ``res_valid`` to a
             result queue clock gate enable); hold -0.2 ps at FF at one fill demux register, in
             both modes
electrical   open: 87 pins over the 320 ps slew limit at SS, 67 at TT, 62 at FF; the two worst (705
             and 642 ps) are nets that cross the lane row between two lanes
record       not compared: the run wrote the top's 17 figures to runs/signoff.csv
===========  ======================================================================================

The project's own checks on TR2: the scan shift simulation passed through all 37 chains (4,082
flops, 1,059 shift cycles); the target checks passed (SLVT 6.9% of the top's 32,876 cells and 2.4%
of the block's 251,260; gaps 1.73 um; keep-out clean; nothing above M7; pins on their edges). Flat
timing, run session by session with ``scripts/flat_timing.tcl``:

.. code-block:: text

   flat timing, mode func, corner SS
     setup WNS                         -82.1 ps   TNS      -4392.2 ps
     hold WNS                            7.3 ps   TNS          0.0 ps
     clock arrival (ps)               pins      min     mean      max   spread
     top registers, clk               3996    543.1    568.8    631.0     87.9
     top registers, axi_clk            109    557.9    568.0    577.0     19.1
     lane registers                  35232    493.0    537.3    586.8     93.8
     SRAM clock pins                    32    452.5    469.3    496.0     43.6
     skew between groups              99.5 ps between the core clock's group means
   FLAT TIMING FAIL (func SS): setup WNS -82.1 ps
   FLAT TIMING FAIL (func FF): hold WNS -10.3 ps
   FLAT TIMING PASS (shift SS)
   FLAT TIMING FAIL (shift FF): hold WNS -5.2 ps

The worst flat setup path runs from ``u_fill_demux/lane_fill_data[130]`` into ``u_lane_7``'s fill
input register (-82.1 ps, against -14.3 ps on the lane's timing view): the lanes' registers are
clocked 31 ps earlier on average than the top's, which the view's one latency figure hides.

5. Checks on the routed top (TR2b)
==================================

The top's whole ``signoff run signoff/sfb.toml -j 10 --record`` on run TR2b, at commit 29e5e30,
ended SIGNOFF OPEN: 27 checks passed, and the two that failed are on signoff/pending. The run's
figures are in runs/signoff.csv.

===========  ======================================================================================
Check        Result
===========  ======================================================================================
pass         lock, size, structure, equiv, design, rtl, coverage, bench, gatesim, mutants,
             placement, crossings, power, parasitics, corners, grid, exceptions, clocks, constrained,
             sdc, macros, lvs, ir, routing, drc (463 of 2,312 windows), levels, goals
slack        open: setup -7.0 ps (func, SS, 3 of 11,149 endpoints), ``res_ready[5]`` to a copy of a
             port 5 result queue clock gate over the lanes; hold passes at SS and FF in both modes
electrical   open: 870 pins over at SS, 784 of them lane data pins over the 100 ps limit that the
             lane's SS view now gives (worst 680 ps at ``u_lane_7/fill_data[226]``); 67 pins over
             320 ps at TT and 62 at FF, the nets routed between two lanes (worst 697 ps)
record       not compared: the run wrote the top's 17 figures to runs/signoff.csv
===========  ======================================================================================

The own checks on TR2b are given in Yarrow-SFB Top Closure, section 7: scan shift and target
checks pass, and flat timing fails in functional mode (setup -55.3 ps at SS, hold -5.0 ps at FF)
and passes in shift mode.
