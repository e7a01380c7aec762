# ============================================================================
# sfb.toml: sign-off configuration of the block's top level
# ============================================================================

include = "signoff/sfb.limits.toml"
design  = "designs/sfb.json"
patience = 4

[files]
synth = "build/sfb/synth.v"
odb   = "build/sfb/6_final.odb"
gds   = "build/sfb/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "sfb_lane"
lef   = "build/sfb_lane/views/sfb_lane.lef"
gds   = "build/sfb_lane/6_final.gds"
lib   = { slow = "build/sfb_lane/views/sfb_lane_SS.lib", fast = "build/sfb_lane/views/sfb_lane_FF.lib", typical = "build/sfb_lane/views/sfb_lane_TT.lib" }
model = ["rtl/lane/*.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/sfb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sfb.shift.sdc"]

# ============================================================================
# Port budgets beyond the specification's functional ones
# ============================================================================

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["fill_*", "probe_*", "credit_*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["res_*"]
modes      = ["shift"]
input_pct  = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name       = ["s_axi_*"]
modes      = ["shift"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]

# ============================================================================
# Asynchronous inputs
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "core reset, asserted asynchronously, released through the root synchronizer and its west and east copies"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
reason = "AXI reset, asserted asynchronously, released through the AXI slave's synchronizer"
