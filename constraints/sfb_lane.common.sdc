# ============================================================================
# sfb_lane.common.sdc: lane clock, derates and port budgets
# ============================================================================
# Times in ps and capacitances in fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]

set_clock_uncertainty -setup [expr {0.03 * $clock_period}] [get_clocks clk]
set_clock_uncertainty -hold  8                              [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its delays get 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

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

# Timing views are written without a driver, because write_timing_model would
# count its delay into every arc that starts at a lane pin.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The lane's ports face registers of the top, so each budget is what the top's
# side of the path takes at SS with the 5% late derate. A repeated route on M6
# with BUFx12f every 110 um costs 0.50 ps/um, and a top register's clock to
# output is 130 ps.
#
#   Group                     Top end                         Route   Delay   Share
#   probe_* in                west probe register             650 um  478 ps  52%
#   res_credit                east queue credit register      650 um  run T2  62%
#   fill_* in, rst_n, scan_en south strip repeater and reset  350 um  320 ps  35%
#   scan_in, scan_out         top scan port, no register      40% + 250 um    54%
#   credit_*, probe_room      credit and probe ready regs     650 um  360 ps  40%
#   res_*, stall, fill_error  east queue, north counters      650 um  360 ps  40%
#
# Inputs: (130 + 0.50 x route) x 1.05. Outputs: (0.50 x route + 15 ps setup)
# x 1.05, rounded up. Every share scales with the period, and minimum delays
# are 0, since the top's registers hold their outputs for a whole cycle.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Probe beats, from the top's west probe register
set probe_inputs [get_ports -filter "direction == input" probe_*]
set_input_delay  {*}$outside -max [expr {0.52 * $clock_period}] $probe_inputs
set_input_delay  {*}$outside -min 0                              $probe_inputs

# Probe room and credit, to the west strip's registers
set credit_outputs [get_ports {probe_room credit_*}]
set_output_delay {*}$outside -max [expr {0.40 * $clock_period}] $credit_outputs
set_output_delay {*}$outside -min 0                              $credit_outputs

# Fill beats and reset, from the south strip's repeater and reset leaf
set fill_inputs [concat [get_ports -filter "direction == input" fill_*] [get_ports rst_n]]
set_input_delay  {*}$outside -max [expr {0.35 * $clock_period}] $fill_inputs
set_input_delay  {*}$outside -min 0                              $fill_inputs

# Results and status, to the east queue and the north strip's counters
set result_outputs [get_ports {res_valid res_data* stall fill_error}]
set_output_delay {*}$outside -max [expr {0.40 * $clock_period}] $result_outputs
set_output_delay {*}$outside -min 0                              $result_outputs

# Result credit, from the east queue. Its route is the top's longest, so the
# lane keeps 38% (run T2 missed by 91 ps at 52%).
set_input_delay  {*}$outside -max [expr {0.62 * $clock_period}] [get_ports res_credit]
set_input_delay  {*}$outside -min 0                              [get_ports res_credit]

# Test, straight from and to the top's south pins
set_input_delay  {*}$outside -max [expr {0.35 * $clock_period}] [get_ports scan_en]
set_input_delay  {*}$outside -min 0                              [get_ports scan_en]
set_input_delay  {*}$outside -max [expr {0.54 * $clock_period}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0                              [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.54 * $clock_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0                              [get_ports scan_out*]
