# ============================================================================
# route_repair.tcl: the top's slew limits on the routed database
# ============================================================================

# The route stage repairs slew and load on the global route's estimate. Once
# detailed routing is extracted, pins can still stand over a limit, chiefly
# lane inputs, which the lane's SS view limits to 100 ps (run TR6: 201 lane
# pins over that limit at sign-off). This stage reads the routed top with
# its own extraction, lists every pin over a slew limit at SS or FF, and
# mends each by a buffer:
#
#  - a lane input gets a buffer of its own next to the pin, outside the
#    lane, which takes the slow edge on its input (the top's 320 ps limit)
#    and drives the pin over a few um of wire;
#  - a top cell's input gets a repeater halfway between its driver and the
#    pin, or next to the pin where halfway lies in the lane row.
#
# The new buffers are legalized with every other cell held in place, the
# nets on them lose their wire, and the incremental global route and the
# detailed router route them again. Load and fanout misses are listed and
# left: the route stage's estimate has had none on the runs so far.
#
# Probe G5 ran it on run TR7's routed database: it found the 34 pins over a
# limit that the final stage reports, laid 34 buffers (at most 8.5 um from
# their planned places) and 68 nets lost their wire; but the incremental
# global route of a session that loads a routed database gives every net a
# guide, and the detailed router then assigned tracks to every wire of the
# top and began a full pass, so the stage costs up to one more detailed
# route of the whole top. Where no pin stands over a limit, the stage routes
# nothing. In the make chain from run TR15 on (run TR14b's route ECO, whose
# swaps change no wire, left one pin over its limit: place30489/A at
# 323.7 ps against 320 ps). Two sessions, as the route ECO:
#   REPAIR_STEP=extract DESIGN=sfb openroad -exit -no_init flow/route_repair.tcl
#   DESIGN=sfb openroad -exit -no_init flow/route_repair.tcl
# which write build/sfb/5_route.spef and build/sfb/5_repair.odb, which the
# route ECO takes.

source flow/setup.tcl
if {$design ne "sfb"} {
    utl::error FLW 140 "route_repair.tcl serves the top only"
}
read_db $build/5_route.odb

# ----------------------------------------------------------------------------
# Extraction, in a session of its own
# ----------------------------------------------------------------------------

# extract_parasitics drops the router's patches from the database, which the
# second session writes
if {[info exists ::env(REPAIR_STEP)] && $::env(REPAIR_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/5_route.spef
    exit
}

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# The route stage's guards in the end lanes' margins
# ----------------------------------------------------------------------------

# The route stage obstructs u_lane_0's west margin and u_lane_7's east
# margin (1.08 um inside each outline) on M2 to M6 to keep the strip nets
# off the lanes' own obstructions. The guard is not in the lanes' abstract or
# layout: the lanes' obstructions start at the margin's inner edge. Run
# TR12's detailed route left four M6 line ends of u_counters nets in
# u_lane_0's west margin, 0.12 to 0.38 um into the guard and 0.70 um or more
# from the lane's obstruction, and reported them as shorts with the guard.
# The guards come off here, ahead of this stage's detailed route (which
# would otherwise work those markers again), so that the database holds the
# floorplan's obstructions, the channels' and the lanes' abstracts only, and
# sign-off's routing check judges those wires against the lane's own
# obstruction.
set lanes [lsort -integer -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "sfb_lane"
          ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
          : [continue]}
}]]
set edge [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
lassign [lindex $lanes 0] west_x1 - y1 y2
lassign [lindex $lanes end] - east_x2
set guards [list [list $west_x1 $y1 [expr {$west_x1 + $edge}] $y2] \
                 [list [expr {$east_x2 - $edge}] $y1 $east_x2 $y2]]
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $guards} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {$removed != 10} {
    utl::error FLW 137 "$removed margin guards found, 10 expected (M2 to M6 in two margins)"
}
utl::info FLW 138 "$removed margin guards taken off"

# ----------------------------------------------------------------------------
# Slow and fast corners
# ----------------------------------------------------------------------------

define_corners slow fast
source $platform/liberty_suppressions.tcl
foreach {scene tag} {slow SS fast FF} {
    foreach vt {L R SL} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                                 SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $scene $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
        }
    }
    read_liberty -corner $scene $lane_build/views/sfb_lane_$tag.lib
}

set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# As in the route stage: scan_en free, so that its nets are checked too
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set_flow_dont_use
set_flow_parasitics
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef

proc report_corners {stage} {
    foreach scene {slow fast} {
        puts [format "%-10s %-5s setup WNS %7.1f TNS %10.1f   hold WNS %7.1f TNS %8.1f (ps)" \
                  $stage $scene \
                  [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                  [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# Pins over a limit, from report_check_types: {kind pin limit value}
proc limit_misses {path} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set kind ""
    set misses {}
    foreach line $lines {
        if {[regexp -nocase {^\s*max (slew|capacitance|fanout)} $line -> word]} {
            set kind [string tolower $word]
            continue
        }
        if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
            if {$kind eq ""} {
                utl::error FLW 141 "$path: a violation before any check heading: $line"
            }
            lappend misses [list $kind $pin $limit $value]
        } elseif {[string match *VIOLATED* $line]} {
            utl::error FLW 142 "$path: unparsed line: $line"
        }
    }
    return $misses
}

puts "\n== Routed and extracted, before the repair"
report_corners routed
set misses [limit_misses $reports/repair_before.rpt]
utl::info FLW 143 "[llength $misses] pins over a slew, load or fanout limit after detailed routing"

# ----------------------------------------------------------------------------
# Buffers to add
# ----------------------------------------------------------------------------

proc lane_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sfb_lane"} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}
set lanes [lane_boxes]

# The lane row, channels included, which has no row for a cell
proc in_lane_row {x y} {
    global lanes
    set x1 [tcl::mathfunc::min {*}[lmap box $lanes {lindex $box 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $lanes {lindex $box 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $lanes {lindex $box 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $lanes {lindex $box 3}]]
    return [expr {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2}]
}

proc iterm_of {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return "NULL"
    }
    return [sta::sta_to_db_pin $pin]
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One plan for each input pin over its slew limit: {pin x y cell}
set plans {}
set planned [dict create]
set left {}
foreach miss $misses {
    lassign $miss kind name limit value
    set iterm [iterm_of $name]
    if {$kind ne "slew" || $iterm eq "NULL" || ![$iterm isInputSignal]} {
        lappend left $miss
        continue
    }
    if {[dict exists $planned $name]} continue
    set inst [$iterm getInst]
    set net  [$iterm getNet]
    lassign [iterm_center $iterm] pin_x pin_y
    if {[[$inst getMaster] getName] eq "sfb_lane"} {
        # Next to the lane pin, outside the lane, on the side of the pin
        set box [$inst getBBox]
        set gap [expr {round(1.5 * $micron)}]
        set y [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $gap : [$box yMax] + $gap}]
        lappend plans [list $name $pin_x $y BUFx4f_ASAP7_75t_R]
    } else {
        # Halfway from the driver, unless that lies in the lane row
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        set x $pin_x
        set y $pin_y
        if {$driver ne ""} {
            lassign [iterm_center $driver] driver_x driver_y
            set mid_x [expr {($driver_x + $pin_x) / 2}]
            set mid_y [expr {($driver_y + $pin_y) / 2}]
            if {![in_lane_row $mid_x $mid_y]} {
                set x $mid_x
                set y $mid_y
            }
        }
        lappend plans [list $name $x $y BUFx12f_ASAP7_75t_R]
    }
    dict set planned $name 1
}
utl::info FLW 144 "[llength $plans] pins get a buffer, [llength $left] misses are not slew at an input and are left"
foreach miss $left {
    utl::warn FLW 145 "left: max [lindex $miss 0] at [lindex $miss 1], [lindex $miss 3] against [lindex $miss 2]"
}

if {![llength $plans]} {
    write_db $build/5_repair.odb
    exit
}

# ----------------------------------------------------------------------------
# Edits under incremental global routing
# ----------------------------------------------------------------------------

# The detailed router takes its layers when it first loads the design, so
# the range stays at M2-M7 for both routers in this session (the route
# stage's M8 without capacity served only its own global route)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# The channels between the lanes keep the route stage's obstructions on M2
# to M6, which the database holds

remove_fillers
set route_flags {-resistance_aware}
global_route {*}$route_flags -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set index 0
set added {}
foreach plan $plans {
    lassign $plan name x y cell
    set buffer_name repair_buf_$index
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
        -buffer_name $buffer_name -net_name repair_net_$index
    lappend added $buffer_name
    incr index
}
utl::info FLW 146 "[llength $added] buffers added"

# Legalization of the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net on a new or moved cell loses its wire
set rerouted [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master x y
        lassign [$inst getLocation] now_x now_y
        if {$x == $now_x && $y == $now_y && $master eq [[$inst getMaster] getName]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] $net
        }
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 147 "[dict size $rerouted] nets to route again"

global_route {*}$route_flags -end_incremental -congestion_report_file $reports/repair_congestion.rpt

# The router's result depends on its thread count: 12, as in the route
# stage's detailed route of the top
set_thread_count 12
detailed_route -output_drc $reports/repair_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set file [open $reports/repair_buffers.rpt w]
puts $file "# Buffers added by flow/route_repair.tcl: buffer, cell, load pin"
foreach plan $plans buffer $added {
    puts $file [format "%-16s %-22s %s" $buffer [lindex $plan 3] [lindex $plan 0]]
}
close $file

write_db $build/5_repair.odb
