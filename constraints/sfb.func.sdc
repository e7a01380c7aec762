# ============================================================================
# sfb.func.sdc: top-level constraints, functional mode
# ============================================================================

# The timing ECO runs the same file with CLOCK_PERIOD=909
set clock_period 937
if {[info exists ::env(CLOCK_PERIOD)]} {
    set clock_period $::env(CLOCK_PERIOD)
}
set axi_divide  2
set scan_enable 0

source [file join [file dirname [info script]] sfb.common.sdc]

# ----------------------------------------------------------------------------
# Scan data in functional mode
# ----------------------------------------------------------------------------

# scan_en is held at 0 here, so no flop selects its SI input, and scan_out
# carries nothing that the chip's logic reads. The chains start and end
# around the ring of strips, up to 600 um from the scan ports, and are timed
# in shift mode at 10 ns. Only setup is cut; hold is still checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]
