# ============================================================================
# eco_headroom.tcl: a routed level timed at the ECO's period
# ============================================================================

set design   $::env(DESIGN)
set period   [expr {[info exists ::env(CLOCK_PERIOD)] ? $::env(CLOCK_PERIOD) : 909}]
set platform $::env(FLOW_HOME)/platforms/asap7
set build    build/$design
set netlist  [expr {[info exists ::env(HEADROOM_NETLIST)] ? $::env(HEADROOM_NETLIST) : "$build/6_final.v"}]
set spef     [expr {[info exists ::env(HEADROOM_SPEF)] ? $::env(HEADROOM_SPEF) : "$build/6_final.spef"}]
set ::env(CLOCK_PERIOD) $period

proc stop {message} {
    puts "ECO HEADROOM FAIL ($::design): $message"
    exit 1
}

foreach path [list $netlist $spef] {
    if {![file exists $path]} {
        stop "missing $path"
    }
}

# ----------------------------------------------------------------------------
# Slow corner
# ----------------------------------------------------------------------------

foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release
    }
}
if {$design eq "sfb_lane"} {
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
} else {
    read_liberty build/sfb_lane/views/sfb_lane_SS.lib
}

if {[catch {
    read_verilog $netlist
    link_design $design
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/$design.func.sdc
} message]} {
    stop $message
}

# ----------------------------------------------------------------------------
# Violations and the cells on their paths
# ----------------------------------------------------------------------------

# Each violating endpoint counts the cells of its worst path, clock tree
# excluded. An ECO by sizing and swaps touches at most these, so the count is
# an upper estimate of the instances it would change.
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set cells [dict create]
foreach path $paths {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        dict set cells [get_full_name $cell] 1
    }
}

set instances [llength [get_cells *]]
set endpoints [llength $paths]
set changed   [dict size $cells]
puts [format "\neco headroom, %s at %d ps, SS" $design $period]
puts [format "  setup WNS                     %8.1f ps" [worst_slack -max]]
puts [format "  setup TNS                     %8.1f ps" [total_negative_slack -max]]
puts [format "  violating endpoints           %8d" $endpoints]
puts [format "  cells on their worst paths    %8d of %d instances (%.2f%%, ECO limit 4%%)" \
    $changed $instances [expr {100.0 * $changed / $instances}]]

report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {capacitance slew} -digits 1
