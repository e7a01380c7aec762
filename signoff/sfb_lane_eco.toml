# ============================================================================
# sfb_lane_eco.toml: sign-off of the lane's 1,100 MHz timing ECO
# ============================================================================

include = "signoff/sfb_lane.limits.toml"
design  = "designs/sfb_lane_eco.json"
name    = "sfb_lane_eco"

# An earlier database can be judged by the layout checks with -D odb=PATH
[vars]
odb = "build/sfb_lane_eco/6_final.odb"

# The ECO changes no function, so the final netlist is proved against the
# base revision's synthesized one
[files]
synth = "build/sfb_lane/synth.v"
odb   = "$odb"
gds   = "build/sfb_lane_eco/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc  = ["constraints/sfb_lane.func.sdc", "eco/sfb_lane_eco.sdc"]
vars = { CLOCK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/sfb_lane.shift.sdc"]

# ============================================================================
# Frozen base revision
# ============================================================================

# Cells are only resized, swapped to another threshold, buffered or moved
[frozen]
start  = "build/sfb_lane/6_final.odb"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "function, floorplan, pins, macro placement and clock tree of the base revision are frozen for the ECO"

# ============================================================================
# Clock of the ECO revision
# ============================================================================

# 1,100 MHz. The locked 28.1 ps of setup uncertainty stays the floor, above
# 3% of 909 ps.
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.0281]

# ============================================================================
# Power and IR drop
# ============================================================================

[power]
workload = "test=workload"

# ============================================================================
# Port budgets of the lane
# ============================================================================

# Every share is that of the base revision, taken of the 909 ps period
[[timing.port]]
name       = "*"
input_pct  = [0.0, 35.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name      = ["probe_*"]
input_pct = [0.0, 52.0]

[[timing.port]]
name      = ["res_credit"]
input_pct = [0.0, 62.0]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 54.0]
output_pct = [0.0, 54.0]

# ============================================================================
# Scan and constant outputs
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the RTL's tied scan_out ports are driven by chains stitched after placement"

[[allow]]
what   = "constant_output"
names  = ["credit_count[0]", "credit_count[1]", "credit_count[2]"]
reason = "credit is counted in whole words of eight entries, so the three low bits of the entry count are always 0"
