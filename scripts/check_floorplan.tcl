# ============================================================================
# check_floorplan.tcl: floorplan or placed layout against its targets
# ============================================================================

source flow/setup.tcl
source scripts/check_common.tcl

# FLOORPLAN_DB names another database of the level, such as the CI build of
# the top's floorplan. The file name gives the stage, floorplan or placed,
# because some checks need placed cells or scan flops.
set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/placed.odb"}]
set stage    [file rootname [file tail $database]]
if {$stage ni {floorplan placed} || ![file exists $database]} {
    puts "FLOORPLAN CHECK FAIL ($design): $database is missing or not a floorplan.odb or placed.odb"
    exit 1
}
read_db $database
puts "INFO  database               $database ($stage)"

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

# ----------------------------------------------------------------------------
# Faults for the check's own test
# ----------------------------------------------------------------------------

# FLOORPLAN_FAULT damages the database in memory before the checks, so that
# each check can be seen to fail once.
if {[info exists ::env(FLOORPLAN_FAULT)]} {
    set fault $::env(FLOORPLAN_FAULT)
    utl::warn FLW 90 "applying fault $fault"
    switch $fault {
        bank_orientation {
            foreach inst [$block getInsts] {
                if {[$inst getOrient] eq "MY"} {
                    $inst setPlacementStatus PLACED
                    $inst setOrient R0
                    $inst setPlacementStatus FIRM
                    break
                }
            }
        }
        keepout_cell {
            set cell [lindex [$block getInsts] end]
            $cell setPlacementStatus PLACED
            $cell setLocation [expr {round(200 * $micron)}] [expr {round(10 * $micron)}]
        }
        keepout_routing {
            # The M3 routing blockage taken away
            foreach obstruction [$block getObstructions] {
                if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
                    odb::dbObstruction_destroy $obstruction
                }
            }
        }
        pin_side {
            place_pin -pin_name clk -layer M5 -pin_size {0.024 0.24} \
                -location [list [um [expr {([$die xMin] + [$die xMax]) / 2}]] [um [$die yMax]]] \
                -force_to_die_boundary
        }
        pin_span {
            # A result pin moved to the south end of the east edge
            place_pin -pin_name {res_valid[0]} -layer M4 -pin_size {0.24 0.024} \
                -location [list [um [$die xMax]] 20.0] -force_to_die_boundary
        }
        high_pin {
            place_pin -pin_name probe_valid -layer M8 -pin_size {0.4 0.04} \
                -location [list [um [$die xMin]] 50.0] -force_to_die_boundary
        }
        lane_place {
            # Lane 5 moved 20 um north, out of the row
            set lane   [$block findInst u_lane_5]
            set status [$lane getPlacementStatus]
            lassign [$lane getLocation] x y
            $lane setPlacementStatus PLACED
            $lane setLocation $x [expr {$y + round(20 * $micron)}]
            $lane setPlacementStatus $status
        }
        lane_order {
            # Lanes 0 and 1 swap places
            set west   [$block findInst u_lane_0]
            set east   [$block findInst u_lane_1]
            set status [$west getPlacementStatus]
            lassign [$west getLocation] west_x west_y
            lassign [$east getLocation] east_x east_y
            foreach lane [list $west $east] {
                $lane setPlacementStatus PLACED
            }
            $west setLocation $east_x $east_y
            $east setLocation $west_x $west_y
            foreach lane [list $west $east] {
                $lane setPlacementStatus $status
            }
        }
        lane_orientation {
            # Lane 3 mirrored
            set lane   [$block findInst u_lane_3]
            set status [$lane getPlacementStatus]
            $lane setPlacementStatus PLACED
            $lane setOrient MX
            $lane setPlacementStatus $status
        }
        plain_flop {
            foreach inst [$block getInsts] {
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    set master [$db findMaster DFFHQNx1_ASAP7_75t_L]
                    set name   [$inst getName]
                    odb::dbInst_destroy $inst
                    odb::dbInst_create $block $master $name
                    break
                }
            }
        }
        routing_layer {
            [odb::dbStringProperty_find $block max_routing_layer] setValue M9
        }
        default {
            utl::error FLW 91 "unknown fault $fault"
        }
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The lane's outline was sized for 53% once the clock tree and hold buffers
# are in. At placement it may sit up to 3 points below that (they add about 2)
# and 3 above (synthesis noise between RTL revisions), so the window is 50-56%.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]

if {$design eq "sfb_lane"} {
    verdict [expr {abs($utilization - 53.0) <= 3.0}] utilization \
        [format "%.1f%% (cells, taps and macros over the core), target 53 +/- 3" $utilization]
} else {
    puts [format "%-5s %-22s %.1f%% (cells, taps and lanes over the core), no target" INFO utilization $utilization]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

if {$design eq "sfb"} {
    lassign [lmap value {194.5 5.5 219.5 30.5} {expr {round($value * $micron)}}] x1 y1 x2 y2

    # Before placement only the lanes and taps have places
    set intruders {}
    set unplaced  0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            incr unplaced
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            lappend intruders [$inst getName]
        }
    }
    verdict [expr {[llength $intruders] == 0}] keepout_cells \
        "[llength $intruders] instances overlap x 194.5-219.5, y 5.5-30.5, $unplaced not placed yet\
         [lrange $intruders 0 4]"

    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 \
                && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
            set covered 1
        }
    }
    verdict $covered keepout_placement "hard placement blockage over the keep-out"

    set layers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5} {
        if {$layer ni $layers} {
            lappend missing $layer
        }
    }
    verdict [expr {[llength $missing] == 0}] keepout_routing "routing blockage on M1-M5, missing: $missing"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

#   level     edge   port patterns
set sides {
    sfb_lane  south  {fill_valid fill_drop fill_fiber* fill_count* fill_first fill_last fill_data*
                      probe_valid probe_key* probe_fiber* probe_tag* probe_last probe_shrink
                      probe_room credit_* clk rst_n scan_*}
    sfb_lane  north  {res_* stall fill_error}
    sfb       west   {fill_* probe_* credit_*}
    sfb       east   {res_*}
    sfb       north  {s_axi_* axi_clk axi_rst_n}
    sfb       south  {clk rst_n scan_*}
}

set wrong {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set expected none
    foreach {level edge patterns} $sides {
        if {$level ne $design} continue
        foreach pattern $patterns {
            if {[string match $pattern $name] && $expected eq "none"} {
                set expected $edge
            }
        }
    }
    set actual [pin_edge $term]
    if {$actual ne $expected} {
        lappend wrong "$name:$actual/$expected"
    }
}
verdict [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] ports off their edge [lrange $wrong 0 4]"

# Each port on the edge and layer, and within the span, of its line in the
# level's pin file
set places [pin_file_places flow/pins/$design.pins]
set wrong {}
set ports 0
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$term getName]
    if {![dict exists $places $name]} {
        lappend wrong "$name:not in the pin file"
        continue
    }
    lassign [dict get $places $name] edge layer from to
    set pins [$term getBPins]
    if {[llength $pins] != 1} {
        lappend wrong "$name:[llength $pins] pins"
        continue
    }
    set box    [[lindex $pins 0] getBBox]
    set layers [lsort -unique [lmap shape [[lindex $pins 0] getBoxes] {[$shape getTechLayer] getName}]]
    if {$edge in {south north}} {
        set along [um [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
    } else {
        set along [um [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]]
    }
    if {[pin_edge $term] ne $edge || $layers ne $layer || $along < $from || $along > $to} {
        lappend wrong [format "%s:%s/%s/%.2f, file %s/%s/%s-%s" \
                           $name [pin_edge $term] $layers $along $edge $layer $from $to]
    }
}
verdict [expr {[llength $wrong] == 0 && $ports > 0}] pin_places \
    "[llength $wrong] of $ports ports off the edge, layer or span of flow/pins/$design.pins\
     [lrange $wrong 0 2]"

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# Lane: banks in the west column are mirrored (MY), banks in the east column
# are not, so every bank's pins face the logic column. Top: no lane mirrored.
set wrong {}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {$design eq "sfb_lane"} {
        set expected [expr {([$box xMin] + [$box xMax]) / 2 < $centre ? "MY" : "R0"}]
    } else {
        set expected R0
    }
    if {[$inst getOrient] ne $expected || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "[$inst getName]:[$inst getOrient]/[$inst getPlacementStatus]"
    }
}
verdict [expr {[llength $wrong] == 0}] macro_orientation "[llength $wrong] macros wrong [lrange $wrong 0 4]"

# ----------------------------------------------------------------------------
# Lane row
# ----------------------------------------------------------------------------

# u_lane_0 to u_lane_7 stand west to east in one row inside the core, one
# pitch apart, with channels of at most 12 um.
if {$design eq "sfb"} {
    set core  [$block getCoreArea]
    set wrong {}
    set boxes [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![regexp {^u_lane_([0-7])$} [$inst getName] -> index]} {
            lappend wrong "[$inst getName]:not a lane name"
        } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                  || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend wrong "[$inst getName]:outside the core"
        }
        dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set names [lmap index {0 1 2 3 4 5 6 7} {string cat u_lane_ $index}]
    if {[lsort [dict keys $boxes]] ne $names} {
        lappend wrong "lanes [lsort -dictionary [dict keys $boxes]]"
        set row "no row"
    } else {
        lassign [dict get $boxes u_lane_0] row_x row_y lane_east
        set pitch   [expr {[lindex [dict get $boxes u_lane_1] 0] - $row_x}]
        set channel [um [expr {$pitch - ($lane_east - $row_x)}]]
        if {$channel < 0 || $channel > 12.0} {
            lappend wrong [format "channel %.3f um" $channel]
        }
        foreach name $names index {0 1 2 3 4 5 6 7} {
            lassign [dict get $boxes $name] x y
            set expected_x [expr {$row_x + $index * $pitch}]
            if {$x != $expected_x || $y != $row_y} {
                lappend wrong [format "%s:%.3f,%.3f/%.3f,%.3f" $name [um $x] [um $y] [um $expected_x] [um $row_y]]
            }
        }
        set row [format "row at x %.3f, y %.3f um, pitch %.3f, channels %.3f um" \
                     [um $row_x] [um $row_y] [um $pitch] $channel]
    }
    verdict [expr {[llength $wrong] == 0}] lane_row "$row, [llength $wrong] wrong [lrange $wrong 0 3]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set expected [dict get {sfb_lane M6 sfb M7} $design]
set property [odb::dbStringProperty_find $block max_routing_layer]
set setting  [expr {$property eq "NULL" ? "none" : [$property getValue]}]
verdict [expr {$setting eq $expected}] routing_setting "flow's top signal layer $setting, target $expected"

set top_level [[[$db getTech] findLayer $expected] getRoutingLevel]
set high {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level
                    && [[$term getNet] getSigType] ni {POWER GROUND}} {
                lappend high "[$term getName]:[$layer getName]"
            }
        }
    }
}
if {$design eq "sfb_lane"} {
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                    lappend high "[$net getName]:[$layer getName]"
                }
            }
        }
    }
}
set high [lsort -unique $high]
verdict [expr {[llength $high] == 0}] routing_layers "[llength $high] shapes above $expected [lrange $high 0 4]"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every flop is a scan flop except the two stages of each reset synchronizer.
# The scan stage swaps the flops after the floorplan, so its database has none.
if {$stage eq "floorplan"} {
    puts [format "%-5s %-22s %s" SKIP scan_flops \
              "not applicable: the flops are swapped to scan after the floorplan"]
} else {
    set synchronizers [module_instances $build/synth.v $design sfb_reset_sync]
    set scan   0
    set kept   0
    set plain  {}
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        set name [$inst getName]
        if {[string match SDF* $cell]} {
            incr scan
            continue
        }
        if {![string match DFF* $cell] && ![string match DHL* $cell] && ![string match DLL* $cell]} continue
        set inside 0
        foreach prefix $synchronizers {
            if {[string first $prefix/ $name] == 0} {
                set inside 1
            }
        }
        if {$inside} {
            incr kept
        } else {
            lappend plain $name
        }
    }
    set expected_kept [expr {2 * [llength $synchronizers]}]
    verdict [expr {[llength $plain] == 0 && $kept == $expected_kept && $scan > 0}] scan_flops \
        [format "%d scan, %d synchronizer (%d expected), %d plain %s" \
             $scan $kept $expected_kept [llength $plain] [lrange $plain 0 4]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failed} {
    puts "FLOORPLAN CHECK FAIL ($design, $stage): $failed failed"
    exit 1
}
puts "FLOORPLAN CHECK PASS ($design, $stage)"
