# ============================================================================
# sfb.toml: sign-off configuration of the block's top level
# ============================================================================

include = "signoff/sfb.limits.toml"
design  = "designs/sfb.json"
patience = 4

[files]
synth = "build/sfb/synth/sfb.v"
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
