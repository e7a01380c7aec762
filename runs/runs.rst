=================
Yarrow-SFB Runs
=================

1. Run table
============

Each run below took one level through the stages named. Timing is setup at SS (0.63 V, 100 C)
with 5% OCV, the locked uncertainty and the SRAM's 10% typical-only derate, read after placement
with estimated parasitics and ideal clocks, so every figure here is an estimate. Hold is read with
ideal clocks. Area is the placed core's cells, taps and macros. No run has reached global routing,
so overflow and DRC columns are empty.

====  ========  ===========================  =========  ========  =========  ========  ========  =====  ===========================
Run   Level     RTL and flow                 Stage      WNS (ps)  TNS (ps)   Hold (ps) Overflow  DRC    Area (um2), utilization
====  ========  ===========================  =========  ========  =========  ========  ========  =====  ===========================
L1    sfb_lane  first lane RTL, no repair    placement  -281.4    -100,590   +11.8     n/a       n/a    8,901, 50.8%
L2    sfb_lane  46261a7 less the east-credit placement  -41.6     -2,508     +11.7     n/a       n/a    9,198, 51%
                fix, no setup repair
L3    sfb_lane  46261a7, no setup repair     placement  -81.6     -4,179     +11.5     n/a       n/a    9,217, 52%
L4    sfb_lane  46261a7, setup repair after  placement  +0.3      0          +11.5     n/a       n/a    9,219, 52%
                placement
T1    sfb       46261a7 lanes, top 3fcd6b3,  placement  -530.3    -207,933   +12.1     n/a       n/a    152,520, 72%
                no unit regions
====  ========  ===========================  =========  ========  =========  ========  ========  =====  ===========================

2. Records
==========

The runs that decided something are recorded in their own files:

* lane placement and the oldest-fiber path (runs L1 to L4): ``lane_placement.rst``;
* top placement and the port registers (run T1 and after): ``top_placement.rst``.
