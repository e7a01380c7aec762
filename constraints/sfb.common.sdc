# ============================================================================
# sfb.common.sdc: top-level clocks, derates and port budgets
# ============================================================================
# Times in ps and capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]

# The chip's clock controller divides axi_clk from clk outside the block and
# aligns its rising edges with every second clk edge. It is declared as a clock
# generated from clk at its own port, so the two domains are timed and checked
# as one synchronous pair. No path joins the ports inside the block, so
# OpenSTA warns STA-1062 and starts the latency of axi_clk at its port.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by $axi_divide \
    [get_ports axi_clk]

set_clock_uncertainty -setup [expr {0.03 * $clock_period}]               [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $axi_divide * $clock_period}] [get_clocks axi_clk]
set_clock_uncertainty -hold  8                                            [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is 0 in functional mode. In shift mode the 1 is set on the scan
# flops' SE pins instead of the port, because a clock gate whose SE is held at
# 1 passes no rising edge in OpenSTA and would leave every gated register
# untimed. The gates' SE pins stay free, so they pass the clock. A netlist
# before scan insertion has no scan flop, and there the port is held.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]
if {$scan_enable && [llength $scan_flops] > 0} {
    set scan_selects {}
    foreach flop $scan_flops {
        lappend scan_selects [get_pins [get_full_name $flop]/SE]
    }
    set_case_analysis 1 $scan_selects
} else {
    set_case_analysis $scan_enable [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside  [at_mean_arrival axi_clk]

# Streamer, west edge
set west_inputs  [get_ports -filter "direction == input"  {fill_* probe_* credit_*}]
set west_outputs [get_ports -filter "direction == output" {fill_* probe_* credit_*}]

set_input_delay  {*}$core_outside -max [expr {0.40 * $clock_period}] $west_inputs
set_input_delay  {*}$core_outside -min 0                              $west_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $clock_period}] $west_outputs
set_output_delay {*}$core_outside -min 0                              $west_outputs

# MAC array, east edge
set east_inputs  [get_ports -filter "direction == input"  res_*]
set east_outputs [get_ports -filter "direction == output" res_*]

set_input_delay  {*}$core_outside -max [expr {0.35 * $clock_period}] $east_inputs
set_input_delay  {*}$core_outside -min 0                              $east_inputs
set_output_delay {*}$core_outside -max [expr {0.35 * $clock_period}] $east_outputs
set_output_delay {*}$core_outside -min 0                              $east_outputs

# AXI4-Lite slave, north edge
set axi_period  [expr {$axi_divide * $clock_period}]
set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]

set_input_delay  {*}$axi_outside -max [expr {0.55 * $axi_period}] $axi_inputs
set_input_delay  {*}$axi_outside -min 0                            $axi_inputs
set_output_delay {*}$axi_outside -max [expr {0.55 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_outside -min 0                            $axi_outputs

# Test, south edge
set_input_delay  {*}$core_outside -max [expr {0.40 * $clock_period}] [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_outside -min 0                              [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max [expr {0.40 * $clock_period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0                              [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through two-flop
# synchronizers, so recovery and removal at the first stage say nothing. Each
# keeps a bound on the wire to its synchronizers, below one period, so that
# the copies of the core synchronizer see a release within one edge of each
# other. The core reset reaches copies on the west and east edges, so it
# gets 75% of the period, and the AXI reset 40% of its own.

# Core reset: asynchronous, bounded to its synchronizers, no hold check
set_max_delay -ignore_clock_latency [expr {0.75 * $clock_period}] -from [get_ports rst_n]
# Core reset: its release is synchronized, so no hold check applies
set_false_path -hold -from [get_ports rst_n]

# AXI reset: asynchronous, bounded to its synchronizer, no hold check
set_max_delay -ignore_clock_latency [expr {0.40 * $axi_period}] -from [get_ports axi_rst_n]
# AXI reset: its release is synchronized, so no hold check applies
set_false_path -hold -from [get_ports axi_rst_n]
