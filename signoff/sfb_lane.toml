# ============================================================================
# sfb_lane.toml: sign-off configuration of the lane partition
# ============================================================================

include = "signoff/sfb_lane.limits.toml"
design  = "designs/sfb_lane.json"

# An earlier database can be judged by the layout checks with -D odb=PATH
[vars]
odb = "build/sfb_lane/6_final.odb"

[files]
synth = "build/sfb_lane/synth.v"
odb   = "$odb"
gds   = "build/sfb_lane/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc  = ["constraints/sfb_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sfb_lane.shift.sdc"]

# ============================================================================
# Power and IR drop
# ============================================================================

# The lane is fed over its M6 supply pins, which the top's M7 straps cross,
# so the IR analysis takes its sources from those pins.
[power]
workload = "test=workload"

# ============================================================================
# Port budgets of the lane
# ============================================================================

# The lane's ports face the top's registers: probe inputs come from the west
# probe register up to 650 um away, so they arrive late in the cycle.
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
