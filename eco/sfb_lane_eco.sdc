# ============================================================================
# sfb_lane_eco.sdc: setup uncertainty floor of the 909 ps revision
# ============================================================================

# Read after constraints/sfb_lane.func.sdc with CLOCK_PERIOD=909. The locked
# limits hold the setup uncertainty to at least 28.1 ps, which is 3% of the
# base revision's 937 ps. At 909 ps, 3% is 27.3 ps, so the floor binds.
set_clock_uncertainty -setup [expr {max(0.03 * [get_property [get_clocks clk] period], 28.1)}] [get_clocks clk]
