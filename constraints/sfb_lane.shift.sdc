# ============================================================================
# sfb_lane.shift.sdc: lane constraints, scan shift mode
# ============================================================================

set clock_period 10000
set scan_enable  1

source [file join [file dirname [info script]] sfb_lane.common.sdc]
