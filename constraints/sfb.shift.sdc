# ============================================================================
# sfb.shift.sdc: top-level constraints, scan shift mode
# ============================================================================

# Both clocks shift at 100 MHz
set clock_period 10000
set axi_divide   1
set scan_enable  1

source [file join [file dirname [info script]] sfb.common.sdc]
