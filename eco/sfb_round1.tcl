# ============================================================================
# sfb_round1.tcl: top ECO round 1, threshold swaps at 909 ps
# ============================================================================

# Rounds 3 and 5 run the same swaps on the routed database of round 2 and of
# round 4: eco/sfb_round3.tcl and eco/sfb_round5.tcl set swap_round and
# source this script.
if {![info exists swap_round]} {
    set swap_round 1
}
set swap_input  [dict get {1 0_base 3 2_round2 5 4_round4} $swap_round]
set swap_output [dict get {1 1_round1 3 3_round3 5 5_round5} $swap_round]
set round_name  round$swap_round

source eco/sfb_eco_setup.tcl
read_db $eco_build/$swap_input.odb

set block   [ord::get_db_block]
set reports $eco_build/reports
file mkdir $reports

# The base table is written once, from the frozen database, and every round
# counts its changes against it
if {$swap_round == 1} {
    write_base_table $block $eco_build/base_cells.txt
}

read_eco_corners
read_eco_sdc

# The SPEF is the extraction of this very database (the base's, or round 2's
# after its detailed route). Flavors share their footprint and pins, so no
# cell moves and no wire changes in this round, the routed database stays
# legal and the SPEF stays true after every swap.
read_spef -corner slow $eco_build/$swap_input.spef
read_spef -corner fast $eco_build/$swap_input.spef

# The constraints set each port's budget from the clock arrivals that they
# read, so they are read again once the wires are loaded (as in the flow's
# finish stage). Read before the SPEF only, the top's round on TR12c read
# hold -5.1 ps at FF on the probe input ports (TNS -166.7 ps).
read_eco_sdc

puts "\n== Slack of $swap_input at $eco_period ps"
report_corners $swap_input
report_headroom $swap_input
set base_hold [worst_slack -min -scene fast]

# ----------------------------------------------------------------------------
# Change limit
# ----------------------------------------------------------------------------

# At most 4% of the base instances may change over all rounds. The setup
# swaps leave a few for the hold step.
set base_master [dict create]
set file [open $eco_build/base_cells.txt]
foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
        dict set base_master [lindex $line 0] [lindex $line 1]
    }
}
close $file

set change_limit [expr {int(floor(0.04 * [dict size $base_master]))}]

# Changes of earlier rounds count against the same limit, as the sign-off
# goal counts them: each kind of change of an instance counts once, so a cell
# that round 2 resized and legalization moved counts twice (run TE3 used
# 1,319 distinct instances, which the goal read as 1,400). A swap in this
# round changes only a cell's master: on a cell whose master an earlier round
# changed it adds no kind, on any other it adds one.
set before_counts [count_changes $block $eco_build/base_cells.txt $reports/${round_name}_before.rpt]
set earlier [dict get $before_counts kinds]
set room    [expr {$change_limit - $earlier}]
utl::info FLW 161 [format "%s starts with %d of %d changes used (%d distinct instances)" \
    $round_name $earlier $change_limit [dict get $before_counts changed]]

set hold_reserve 40
set changed      [dict create]

# An instance that the base does not hold was added by an earlier round
proc is_changed {inst} {
    set name [$inst getName]
    if {![dict exists $::base_master $name]} {
        return 1
    }
    return [expr {[dict get $::base_master $name] ne [[$inst getMaster] getName]}]
}

# ----------------------------------------------------------------------------
# Setup swaps
# ----------------------------------------------------------------------------

# As in the lane's round: each pass takes the worst path to every endpoint
# below the margin and ranks the cells on them by their delay times the
# number of those paths. Cells are taken in that order while some path
# through them still lacks slack, and each goes straight to SLVT. The
# expected gain is 30% of a cell's delay from RVT and 15% from LVT.
set setup_margin 3.0
set gain_share   [dict create R 0.30 L 0.15]

proc data_cells {path} {
    set start [get_full_name [get_property $path startpoint]]
    set on_data 0
    set previous_pin  ""
    set previous_time 0.0
    set cells {}
    foreach point [get_property $path points] {
        set pin  [get_property $point pin]
        set time [get_property $point arrival]
        if {!$on_data && [get_full_name $pin] ne $start} continue
        set on_data 1
        if {$previous_pin ne "" && ![$pin is_top_level_port] && ![$previous_pin is_top_level_port]
            && [$previous_pin instance] eq [$pin instance]} {
            lappend cells [list [sta::sta_to_db_inst [$pin instance]] [expr {$time - $previous_time}]]
        }
        set previous_pin  $pin
        set previous_time $time
    }
    return $cells
}

# A cell that an earlier round changed is free: its swap changes no further
# instance. The budget counts only the fresh ones.
set setup_budget [expr {$room - $hold_reserve}]
set setup_swaps 0
set fresh 0
set budget_spent 0
for {set pass 0} {$pass < 40} {incr pass} {
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max $setup_margin]
    if {![llength $ends]} break

    set deficit [dict create]
    set delay   [dict create]
    set through [dict create]
    set index 0
    foreach end $ends {
        dict set deficit $index [expr {$setup_margin - [get_property $end slack]}]
        foreach entry [data_cells $end] {
            lassign $entry inst cell_delay
            if {[flavor_of [$inst getMaster]] ni {R L}} continue
            if {[flavor_master [$inst getMaster] SL] eq ""} continue
            if {![dict exists $delay $inst] || [dict get $delay $inst] < $cell_delay} {
                dict set delay $inst $cell_delay
            }
            dict lappend through $inst $index
        }
        incr index
    }

    set ranked {}
    dict for {inst paths} $through {
        lappend ranked [list $inst [expr {[dict get $delay $inst] * [llength $paths]}]]
    }
    set chosen {}
    set fresh_chosen 0
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        set inst  [lindex $entry 0]
        set paths [lsort -unique [dict get $through $inst]]
        set needed 0
        foreach path $paths {
            if {[dict get $deficit $path] > 0} {
                set needed 1
            }
        }
        if {!$needed} continue
        set free [expr {[dict exists $changed [$inst getName]] || [is_changed $inst]}]
        if {!$free && $fresh + $fresh_chosen >= $setup_budget} continue
        set gain [expr {[dict get $gain_share [flavor_of [$inst getMaster]]] * [dict get $delay $inst]}]
        foreach path $paths {
            dict set deficit $path [expr {[dict get $deficit $path] - $gain}]
        }
        lappend chosen $inst
        if {!$free} {
            incr fresh_chosen
        }
    }
    if {![llength $chosen]} break
    incr fresh $fresh_chosen

    foreach inst $chosen {
        $inst swapMaster [flavor_master [$inst getMaster] SL]
        dict set changed [$inst getName] 1
    }
    incr setup_swaps [llength $chosen]
    utl::info FLW 131 [format "setup pass %d: %d endpoints below %.1f ps, %d cells to SLVT, WNS %.1f ps, TNS %.1f ps, %d changed" \
        $pass [llength $ends] $setup_margin [llength $chosen] \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [dict size $changed]]
    if {$fresh >= $setup_budget && !$budget_spent} {
        utl::warn FLW 139 "fresh setup swaps stop at $setup_budget instances, the limit less the hold reserve; cells changed by earlier rounds may still be swapped"
        set budget_spent 1
    }
}

set left [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
              -endpoint_path_count 1 -slack_max 0]
if {[llength $left]} {
    utl::warn FLW 132 "[llength $left] endpoints still miss setup at SS"
}

puts "\n== Slack after the setup swaps"
report_corners setup

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------

# The target is 9 ps at FF, or the base revision's worst hold where that is
# lower (6.5 ps in functional mode for TR2b). Every path below it gets a
# slower flavor on one of its data cells: first a cell that this round made
# faster, else the first that has a slower flavor. A swap that leaves a
# setup path through the cell under the setup margin is undone, and the cell
# is not tried again.
set hold_target [expr {min(9.0, $base_hold)}]

proc worst_of {paths} {
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

proc setup_through {inst} {
    set cell    [get_cells [$inst getName]]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs  [get_pins -of_objects $cell -filter "direction == input"]
    set through [worst_of [find_timing_paths -path_delay max -scenes slow -through $outputs]]
    set into    [worst_of [find_timing_paths -path_delay max -scenes slow -to $inputs]]
    return [expr {min($through, $into)}]
}

proc slower_master {master} {
    set next [dict get {SL L L R R ""} [flavor_of $master]]
    if {$next eq ""} {
        return ""
    }
    return [flavor_master $master $next]
}

set refused {}
set hold_swaps 0
for {set pass 0} {$pass < 10} {incr pass} {
    set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max $hold_target]
    set moves {}
    foreach end $ends {
        set candidates {}
        foreach entry [data_cells $end] {
            set inst [lindex $entry 0]
            if {$inst in $refused || [slower_master [$inst getMaster]] eq ""} continue
            lappend candidates $inst
        }
        set pick ""
        foreach inst $candidates {
            if {[is_changed $inst]} {
                set pick $inst
                break
            }
        }
        if {$pick eq "" && [llength $candidates] && [dict size $changed] < $room} {
            set pick [lindex $candidates 0]
        }
        if {$pick ne "" && $pick ni $moves} {
            lappend moves $pick
        }
    }
    if {![llength $moves]} break

    set masters_before [dict create]
    foreach inst $moves {
        dict set masters_before $inst [$inst getMaster]
        $inst swapMaster [slower_master [$inst getMaster]]
    }
    set undone 0
    foreach inst $moves {
        if {[setup_through $inst] < $setup_margin} {
            $inst swapMaster [dict get $masters_before $inst]
            lappend refused $inst
            incr undone
        } elseif {[is_changed $inst]} {
            dict set changed [$inst getName] 1
        } else {
            dict unset changed [$inst getName]
        }
    }
    incr hold_swaps [expr {[llength $moves] - $undone}]
    utl::info FLW 133 [format "hold pass %d: %d endpoints below %.1f ps at FF, %d cells slower, %d undone, hold WNS %.1f ps" \
        $pass [llength $ends] $hold_target [llength $moves] $undone [worst_slack -min -scene fast]]
}

set short [find_timing_paths -path_delay min -scenes fast -group_path_count 2000 \
               -endpoint_path_count 1 -slack_max $hold_target]
if {[llength $short]} {
    utl::warn FLW 134 "[llength $short] endpoints stay below $hold_target ps of hold at FF"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

puts "\n== Slack after $round_name, parasitics of $swap_input"
report_corners $round_name
report_headroom $round_name

set counts [count_changes $block $eco_build/base_cells.txt $reports/${round_name}_changes.rpt]
lassign [slvt_share $block] slvt cells
utl::info FLW 135 [format "%s: %d setup and %d hold swaps made" $round_name $setup_swaps $hold_swaps]
utl::info FLW 136 [format "changed against the base: %d changes as the goal counts them, of at most %d (%.2f%% of %d instances); %d distinct instances: %d added, %d removed, %d resized, %d swapped, %d moved" \
    [dict get $counts kinds] $change_limit \
    [expr {100.0 * [dict get $counts kinds] / [dict get $counts base]}] [dict get $counts base] \
    [dict get $counts changed] \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] \
    [dict get $counts swapped] [dict get $counts moved]]
if {[dict get $counts kinds] > $change_limit} {
    utl::error FLW 162 "$round_name takes the ECO past its limit of $change_limit changes"
}
utl::info FLW 137 [format "SLVT: %d of %d cells (%.1f%%, limit 32%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $reports/${round_name}_setup_SS.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $reports/${round_name}_hold_FF.rpt

# Supply pins of the swapped cells
global_connect

write_db $eco_build/$swap_output.odb
