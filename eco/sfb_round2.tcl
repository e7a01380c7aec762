# ============================================================================
# sfb_round2.tcl: top ECO round 2, sizing and buffering at 909 ps
# ============================================================================

# Two steps, as the flow's route stage: ROUND_STEP=edit makes the edits on
# round 1's database and routes the changed nets globally (2_edit.odb), so
# that the edits are judged before a detailed route; ROUND_STEP=detail routes
# them in detail, fills and extracts (2_round2.odb). Round 1's swaps kept
# every footprint; this round resizes and buffers, so cells move and nets
# are routed again. A detailed route on the routed top works the whole die
# again from the guides that every net keeps (probes B2 and B3, Yarrow-SFB
# Top Closure, section 13), about an hour and a half.
#
# Round 4 runs the same edits on round 3's database and round 2's
# extraction (eco/sfb_round4.tcl sets edit_round to 4 and sources this
# script), writing 4_edit.odb and 4_round4.odb.
if {![info exists edit_round]} {
    set edit_round 2
}
set edit_input  [dict get {2 1_round1 4 3_round3} $edit_round]
set edit_spef   [dict get {2 0_base 4 2_round2} $edit_round]
set prior_name  [dict get {2 round1 4 round3} $edit_round]
set edit_name   round$edit_round
set edit_db     ${edit_round}_edit
set edit_output ${edit_round}_$edit_name

source eco/sfb_eco_setup.tcl

set round_step $::env(ROUND_STEP)
if {$round_step ni {edit detail}} {
    utl::error FLW 157 "ROUND_STEP must be edit or detail, not '$round_step'"
}

set reports $eco_build/reports
file mkdir $reports

proc check_change_limit {step} {
    global block eco_build reports change_limit edit_name
    set counts [count_changes $block $eco_build/base_cells.txt $reports/${edit_name}_changes.rpt]
    set changed [dict get $counts kinds]
    utl::info FLW 151 [format "after %s: %d of at most %d changes as the goal counts them, %d distinct instances (%d added, %d resized, %d swapped, %d moved)" \
        $step $changed $change_limit [dict get $counts changed] [dict get $counts added] [dict get $counts resized] \
        [dict get $counts swapped] [dict get $counts moved]]
    if {$changed > $change_limit} {
        utl::error FLW 152 "$step takes the ECO past its limit of $change_limit changes, see $reports/${edit_name}_changes.rpt"
    }
    return $changed
}

if {$round_step eq "edit"} {
    read_db $eco_build/$edit_input.odb
    set block [ord::get_db_block]

    # The detailed router takes its layers when it first loads the design, and
    # this session's global route keeps to the same range, M2 to M7
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

    read_eco_corners
    read_eco_sdc
    set_flow_parasitics

    # Rounds 1 and 3 swapped flavors only, so the extraction that they read
    # still holds
    read_spef -corner slow $eco_build/$edit_spef.spef
    read_spef -corner fast $eco_build/$edit_spef.spef

    # The constraints set each port's budget from the clock arrivals that they
    # read, so they are read again once the wires are loaded (as in the flow's
    # finish stage). Read before the SPEF only, the top's round on TR12c read
    # hold -5.1 ps at FF on the probe input ports (TNS -166.7 ps).
    read_eco_sdc

    puts "\n== Slack after $prior_name at $eco_period ps"
    report_corners $prior_name
    report_headroom $prior_name

    # ------------------------------------------------------------------------
    # Change limit
    # ------------------------------------------------------------------------

    set counts       [count_changes $block $eco_build/base_cells.txt $reports/${edit_name}_before.rpt]
    set change_limit [expr {int(floor(0.04 * [dict get $counts base]))}]
    # Counted as the sign-off goal counts them (eco/sfb_round1.tcl)
    set changed_before [dict get $counts kinds]
    utl::info FLW 150 [format "round %d starts with %d of %d changes used" $edit_round $changed_before $change_limit]

    # ------------------------------------------------------------------------
    # Nothing to repair
    # ------------------------------------------------------------------------

    # Where the round before (1 or 3) met setup at SS, this round makes no
    # edit and its detailed route does not run: that route works the whole
    # top again and moved long strip nets by up to 18 ps on run TE3, more
    # than any margin that the swaps leave. 2_edit.edits (4_edit.edits) holds
    # the number of new, resized and moved cells for the detail step.
    file delete $eco_build/$edit_db.edits
    set round1_setup [worst_slack -max -scene slow]
    if {$round1_setup >= 0.0} {
        utl::info FLW 163 [format "%s left setup at SS at %+.1f ps: round %d makes no edit" $prior_name $round1_setup $edit_round]
        write_db $eco_build/$edit_db.odb
        set file [open $eco_build/$edit_db.edits w]
        puts $file 0
        close $file
        exit
    }

    # ------------------------------------------------------------------------
    # Cells the round may change
    # ------------------------------------------------------------------------

    # Registers, clock gates and the clock tree are frozen. The flow's barred
    # cells stay barred, and SLVT is open as in the timing repair after the
    # tree.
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

    # ------------------------------------------------------------------------
    # Edits under incremental global routing
    # ------------------------------------------------------------------------

    remove_fillers
    set route_flags {-resistance_aware}
    global_route {*}$route_flags -start_incremental

    # Setup at SS: sizing and threshold swaps. A resized cell keeps its nets,
    # whose extracted parasitics stay loaded, so the repair judges its moves
    # on the routed wires. The margin covers the neighbours that legalization
    # and the router shift. Gate cloning, pin swaps and buffer removal change
    # the netlist beyond what the ECO allows.
    set setup_margin 10.0
    repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,vt_swap" \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering -verbose
    check_change_limit sizing

    puts "\n== Slack after the sizing, routed parasitics"
    report_corners sizing

    # Buffering: a path that still stands below the sizing's margin gets one
    # repeater on its slowest wire, halfway between the driver and that load,
    # for that load alone. The margin, not 0 ps, because the detailed route
    # moves the wires of resized and moved cells, which this estimate reads
    # as they were: on run TE6 (at 0 ps), u_lane_1's res_valid into port 1's
    # result queue stood at +10.1 ps here and at -6.1 ps once routed (its
    # resized AO21 and the nine-load net before it came back longer), which
    # round 3's swaps could not mend, every cell on it being SLVT already.
    # With the margin (run TE6b), one path of port 0
    # at +4.9 ps gets a repeater; the port 1 path, above the margin, none,
    # which is why round 4 makes these edits again on routed wires. On
    # TR12c after round 1, the worst path (the probe tag into
    # u_lane_7, 20 repeaters, all SLVT) spent 75 ps on its last stage, a
    # BUFx16f driving three loads over the south strip. The new net has no
    # extraction in this session, so the result is read on the global route's
    # estimate below and on the detailed route's extraction.
    proc pin_xy {pin} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            return ""
        }
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    proc inside_macro {x y} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getType] ne "BLOCK"} continue
            set box [$inst getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return 1
            }
        }
        return 0
    }

    # The paths are read first and the repeaters inserted after: an insertion
    # invalidates the paths that find_timing_paths returned, and reading the
    # next one then crashed (signal 11 in PathExpanded::expand; probe EC1,
    # round 4 on run TE6's database, where more than one endpoint stood
    # below the margin)
    set micron  [$block getDefUnits]
    set plans {}
    set planned {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $setup_margin] {
        set worst_wire 0.0
        set worst_load ""
        set worst_driver ""
        set previous ""
        set previous_time 0.0
        foreach point [get_property $path points] {
            set pin  [get_property $point pin]
            set time [get_property $point arrival]
            if {$previous ne "" && [get_property $previous direction] eq "output"
                && [get_property $pin direction] eq "input" && ![$pin is_top_level_port]
                && ![$previous is_top_level_port]} {
                set wire [expr {$time - $previous_time}]
                if {$wire > $worst_wire} {
                    set worst_wire $wire
                    set worst_load $pin
                    set worst_driver $previous
                }
            }
            set previous $pin
            set previous_time $time
        }
        if {$worst_load eq "" || $worst_wire < 20.0} {
            utl::warn FLW 158 [format "%s: no wire of 20 ps or more on its path, not buffered" \
                [get_full_name [get_property $path endpoint]]]
            continue
        }
        set load_name [get_full_name $worst_load]
        if {$load_name in $planned} continue
        set from [pin_xy $worst_driver]
        set to   [pin_xy $worst_load]
        if {$from eq "" || $to eq ""} continue
        set x [expr {([lindex $from 0] + [lindex $to 0]) / 2}]
        set y [expr {([lindex $from 1] + [lindex $to 1]) / 2}]
        if {[inside_macro $x $y]} {
            utl::warn FLW 159 "$load_name: the wire's midpoint lies over a lane, not buffered"
            continue
        }
        lappend planned $load_name
        lappend plans [list $load_name $x $y $worst_wire [get_full_name $worst_driver]]
    }

    set repeaters 0
    foreach plan $plans {
        lassign $plan load_name x y worst_wire driver_name
        incr repeaters
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $load_name] \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name eco${edit_round}_repeater_$repeaters -net_name eco${edit_round}_net_$repeaters
        utl::info FLW 160 [format "repeater %d before %s, at (%.1f, %.1f) um, on a wire of %.1f ps from %s" \
            $repeaters $load_name [expr {double($x) / $micron}] [expr {double($y) / $micron}] \
            $worst_wire $driver_name]
    }
    check_change_limit buffering

    # Hold at FF: the target is round 1's worst hold or 9 ps, whichever is
    # lower. Hold buffers may use what is left of the limit.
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

    # ------------------------------------------------------------------------
    # Legalization of the new and resized cells
    # ------------------------------------------------------------------------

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
    set edited [llength $touched]

    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $frozen {
        $inst setDoNotTouch 0
    }

    # ------------------------------------------------------------------------
    # Changed nets
    # ------------------------------------------------------------------------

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

    global_route {*}$route_flags -end_incremental -congestion_report_file $reports/${edit_name}_congestion.rpt

    # Slack on the base extraction, which still holds each resized cell's
    # nets as routed before (a new net carries no wire here). The global
    # route's estimate is not read: in this session it gave setup +124.0 ps
    # and hold -102.6 ps at SS on TR12c's round, where the extraction of the
    # same nets gives +5.4 ps and +31.6 ps; its cause was not traced.
    puts "\n== Slack after the edits, base extraction"
    report_corners edit
    report_headroom edit
    report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
        -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $reports/${edit_name}_edit_setup_SS.rpt

    set counts [count_changes $block $eco_build/base_cells.txt $reports/${edit_name}_changes.rpt]
    utl::info FLW 155 [format "changed against the base: %d changes as the goal counts them, of at most %d (%.2f%% of %d instances); %d distinct instances: %d added, %d removed, %d resized, %d swapped, %d moved" \
        [dict get $counts kinds] $change_limit \
        [expr {100.0 * [dict get $counts kinds] / [dict get $counts base]}] [dict get $counts base] \
        [dict get $counts changed] \
        [dict get $counts added] [dict get $counts removed] [dict get $counts resized] \
        [dict get $counts swapped] [dict get $counts moved]]
    # Legalization moves some resized cells, and each such move counts again
    if {[dict get $counts kinds] > $change_limit} {
        utl::error FLW 152 "legalization takes the ECO past its limit of $change_limit changes, see $reports/${edit_name}_changes.rpt"
    }

    write_db $eco_build/$edit_db.odb
    set file [open $eco_build/$edit_db.edits w]
    puts $file $edited
    close $file
    exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

read_db $eco_build/$edit_db.odb
set block [ord::get_db_block]

set file [open $eco_build/$edit_db.edits]
set edited [string trim [read $file]]
close $file
if {![string is integer -strict $edited]} {
    utl::error FLW 164 "$eco_build/$edit_db.edits holds no count: '$edited'"
}

if {$edited == 0} {
    # The edit step made no edit: the wires and fill of round 1 stand
    utl::info FLW 165 "round $edit_round made no edit: no detailed route"
} else {
    # The router's result depends on its thread count, which is fixed here as
    # in the flow's route stage
    set_thread_count 8
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    detailed_route -output_drc $reports/${edit_name}_drc.rpt -verbose 1

    # ------------------------------------------------------------------------
    # Fill and supplies
    # ------------------------------------------------------------------------

    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                      FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose

    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

write_db $eco_build/$edit_output.odb

# ----------------------------------------------------------------------------
# Results on a fresh extraction
# ----------------------------------------------------------------------------

# The database is written first, because extraction drops the router's
# patches from it. As in the final stage, M8 and M9 get the extraction
# rules' resistance, and one SPEF serves both corners.
read_eco_corners
read_eco_sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/$edit_output.spef
read_spef -corner slow $eco_build/$edit_output.spef
read_spef -corner fast $eco_build/$edit_output.spef
read_eco_sdc

puts "\n== Slack after $edit_name, extracted parasitics"
report_corners $edit_name
report_headroom $edit_name

set counts [count_changes $block $eco_build/base_cells.txt $reports/${edit_name}_changes.rpt]
set change_limit [expr {int(floor(0.04 * [dict get $counts base]))}]
lassign [slvt_share $block] slvt cells
utl::info FLW 156 [format "changed against the base: %d changes as the goal counts them, of at most %d (%.2f%% of %d instances); %d distinct instances: %d added, %d removed, %d resized, %d swapped, %d moved; SLVT %d of %d cells (%.1f%%, limit 32%%)" \
    [dict get $counts kinds] $change_limit \
    [expr {100.0 * [dict get $counts kinds] / [dict get $counts base]}] [dict get $counts base] \
    [dict get $counts changed] \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] \
    [dict get $counts swapped] [dict get $counts moved] $slvt $cells [expr {100.0 * $slvt / $cells}]]

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${edit_name}_electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $reports/${edit_name}_setup_SS.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $reports/${edit_name}_hold_FF.rpt
