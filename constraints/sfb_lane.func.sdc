# ============================================================================
# sfb_lane.func.sdc: lane constraints, functional mode
# ============================================================================

# The timing ECO runs the same file with CLOCK_PERIOD=909
set clock_period 937
if {[info exists ::env(CLOCK_PERIOD)]} {
    set clock_period $::env(CLOCK_PERIOD)
}
set scan_enable 0

source [file join [file dirname [info script]] sfb_lane.common.sdc]
