# ============================================================================
# sfb_round2.tcl: top ECO round 2, sizing and buffering at 909 ps
# ============================================================================

# Not yet in flow/eco.mk's chain: this round has not been run on a routed
# top. make runs round 1 alone until it has.

source eco/sfb_eco_setup.tcl
read_db $eco_build/1_round1.odb

set block   [ord::get_db_block]
set reports $eco_build/reports
file mkdir $reports

# The detailed router takes its layers when it first loads the design, so
# M8 never enters the range in this session (run TR5 laid signal wire on M8
# when it did)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

read_eco_corners
read_eco_sdc
set_flow_parasitics

# Round 1 swapped flavors only, so the base extraction still holds
read_spef -corner slow $eco_build/0_base.spef
read_spef -corner fast $eco_build/0_base.spef

puts "\n== Slack after round 1 at $eco_period ps"
report_corners round1
report_headroom round1

# ----------------------------------------------------------------------------
# Change limit
# ----------------------------------------------------------------------------

set counts       [count_changes $block $eco_build/base_cells.txt $reports/round2_before.rpt]
set change_limit [expr {int(floor(0.04 * [dict get $counts base]))}]
set changed_before [dict get $counts changed]
utl::info FLW 150 [format "round 2 starts with %d of %d changes used" $changed_before $change_limit]

proc check_change_limit {step} {
    global block eco_build reports change_limit
    set counts [count_changes $block $eco_build/base_cells.txt $reports/round2_changes.rpt]
    set changed [dict get $counts changed]
    utl::info FLW 151 [format "after %s: %d of at most %d instances changed (%d added, %d resized, %d swapped, %d moved)" \
        $step $changed $change_limit [dict get $counts added] [dict get $counts resized] \
        [dict get $counts swapped] [dict get $counts moved]]
    if {$changed > $change_limit} {
        utl::error FLW 152 "$step takes the ECO past its limit of $change_limit changed instances, see $reports/round2_changes.rpt"
    }
    return $changed
}

# ----------------------------------------------------------------------------
# Cells the round may change
# ----------------------------------------------------------------------------

# Registers, clock gates and the clock tree are frozen. The flow's barred
# cells stay barred, and SLVT is open as in the timing repair after the tree.
set_flow_dont_use
unset_dont_use *_ASAP7_75t_SL

set frozen {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF|ICG|DLL|DHL)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend frozen $inst
    }
}

# Master and place of every cell before the edits
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Edits under incremental global routing
# ----------------------------------------------------------------------------

remove_fillers
set route_flags {-resistance_aware}
global_route {*}$route_flags -start_incremental

# Setup at SS
# The margin covers the changed nets' move from the global route's estimate
# to extraction, and the neighbours that the router shifts. Only sizing and
# threshold swaps are taken. Gate cloning, pin swaps and buffer removal
# change the netlist beyond what the ECO allows, and the buffering move
# can stop on a routed net that the incremental global route holds only in
# part (RSZ-0074).
set setup_margin 10.0
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,vt_swap" \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering -verbose
check_change_limit setup

puts "\n== Slack after the setup repair, changed nets estimated"
report_corners setup

# Hold at FF
# The target is the one of round 1: 9 ps, or the base revision's worst hold
# where that is lower. Hold buffers may use what is left of the limit.
set hold_round1 [worst_slack -min -scene fast]
set hold_target [expr {min(9.0, $hold_round1)}]
set hold_left [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max [expr {$hold_target - 0.05}]]
if {[llength $hold_left]} {
    set room [expr {$change_limit - [check_change_limit "setup"]}]
    set percent [expr {max(0.01, 100.0 * $room / [llength [counted_insts $block]])}]
    repair_timing -hold -hold_margin $hold_target -max_buffer_percent $percent -verbose
    check_change_limit hold
}

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------------

set locked {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend touched $inst
    }
}
utl::info FLW 153 "[llength $touched] new or resized cells to legalize, [llength $locked] held in place"

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $frozen {
    $inst setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# ECO route
# ----------------------------------------------------------------------------

# Every net on a cell that is new, resized or moved loses its wire and is
# routed again
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

set rerouted [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved 1
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master x y
        lassign [$inst getLocation] now_x now_y
        set moved [expr {$master ne [[$inst getMaster] getName] || $x != $now_x || $y != $now_y}]
    }
    if {!$moved} continue
    foreach net [signal_nets $inst] {
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 154 "[dict size $rerouted] nets to route again"

global_route {*}$route_flags -end_incremental -congestion_report_file $reports/round2_congestion.rpt

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $reports/round2_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $eco_build/2_round2.odb

# ----------------------------------------------------------------------------
# Results on a fresh extraction
# ----------------------------------------------------------------------------

# The database is written first, because extraction drops the router's
# patches from it. As in the final stage, M8 and M9 get the extraction
# rules' resistance, and one SPEF serves both corners.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/2_round2.spef
read_spef -corner slow $eco_build/2_round2.spef
read_spef -corner fast $eco_build/2_round2.spef

puts "\n== Slack after round 2, extracted parasitics"
report_corners round2
report_headroom round2

set counts [count_changes $block $eco_build/base_cells.txt $reports/round2_changes.rpt]
lassign [slvt_share $block] slvt cells
utl::info FLW 155 [format "changed against the base: %d of %d instances (%.2f%%, limit %d), %d in this round: %d added, %d removed, %d resized, %d swapped, %d moved" \
    [dict get $counts changed] [dict get $counts base] \
    [expr {100.0 * [dict get $counts changed] / [dict get $counts base]}] $change_limit \
    [expr {[dict get $counts changed] - $changed_before}] \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] \
    [dict get $counts swapped] [dict get $counts moved]]
utl::info FLW 156 [format "SLVT: %d of %d cells (%.1f%%, limit 32%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/round2_electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $reports/round2_setup_SS.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $reports/round2_hold_FF.rpt
