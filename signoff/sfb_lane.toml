# ============================================================================
# sfb_lane.toml: sign-off configuration of the lane partition
# ============================================================================

include = "signoff/sfb_lane.limits.toml"
design  = "designs/sfb_lane.json"

[files]
synth = "build/sfb_lane/synth/sfb_lane.v"
odb   = "build/sfb_lane/6_final.odb"
gds   = "build/sfb_lane/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc  = ["constraints/sfb_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sfb_lane.shift.sdc"]
