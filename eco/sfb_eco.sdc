# ============================================================================
# sfb_eco.sdc: setup uncertainty floors of the 909 ps revision
# ============================================================================

# Read after constraints/sfb.func.sdc with CLOCK_PERIOD=909. The locked
# limits hold the setup uncertainty to at least 28.1 ps on clk and 56.2 ps on
# axi_clk, which is 3% of the base revision's periods. At 909 and 1,818 ps,
# 3% is 27.3 and 54.5 ps, so both floors bind.
set_clock_uncertainty -setup [expr {max(0.03 * [get_property [get_clocks clk] period], 28.1)}]     [get_clocks clk]
set_clock_uncertainty -setup [expr {max(0.03 * [get_property [get_clocks axi_clk] period], 56.2)}] [get_clocks axi_clk]
