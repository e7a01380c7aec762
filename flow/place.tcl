# ============================================================================
# place.tcl: timing-driven global placement and electrical repair
# ============================================================================

source flow/setup.tcl
read_db $build/grid.odb
read_libraries
read_sdc constraints/$design.func.sdc
set_flow_dont_use
set_flow_parasitics

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell for each constant, with every load on it
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# At the top every port path must have its register within 30 um of the pin,
# but timing-driven placement pulls a port register halfway toward the lane
# at its other end (the result queues' head registers, the credit port
# registers). So each register that a port reaches through buffers and
# inverters alone (a QN flop drives an output through an inverter) is
# held 3 um inside its pin during global placement and legalized afterwards.
proc port_register {term} {
    set output [expr {[$term getIoType] eq "OUTPUT"}]
    set net    [$term getNet]
    while 1 {
        set pins {}
        foreach pin [$net getITerms] {
            if {($output && [$pin isOutputSignal]) || (!$output && [$pin isInputSignal])} {
                lappend pins $pin
            }
        }
        if {[llength $pins] != 1} {
            return ""
        }
        set inst [[lindex $pins 0] getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDF* $cell] || [string match DFF* $cell]} {
            return $inst
        }
        if {![string match BUF* $cell] && ![string match INV* $cell]} {
            return ""
        }
        set net [[$inst findITerm [expr {$output ? "A" : "Y"}]] getNet]
    }
}

# A clock gate's clock arrives ahead of its registers', so an enable that an
# input port drives through a few gates (res_ready into the result queues'
# gates) has less time than a register input. Such clock gates are held
# 6 um inside their port's pin as well.
proc port_clock_gates {term depth} {
    set gates {}
    set nets  [list [$term getNet]]
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set inst [$pin getInst]
                set cell [[$inst getMaster] getName]
                if {[string match ICG* $cell]} {
                    if {[[$pin getMTerm] getName] eq "ENA"} {
                        lappend gates $inst
                    }
                    continue
                }
                if {[string match SDF* $cell] || [string match DFF* $cell] || [[$inst getMaster] isBlock]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return [lsort -unique $gates]
}

# A held cell stands on a row, clear of every cell held before it. Where its
# spot is taken it moves further in from its pin's edge, by its width on the
# east and west edges and by a row on the north and south edges. Held cells
# that overlap leave bins that global placement can never bring to its
# density: with the result queues' registers held on top of each other at
# pins 0.255 um apart, the first placement of run TR5 diverged (GPL-0305)
# at 11% overflow.
set held_rows [dict create]

proc hold_free {row x0 x1} {
    global held_rows
    if {![dict exists $held_rows $row]} {
        return 1
    }
    foreach span [dict get $held_rows $row] {
        lassign $span a0 a1
        if {$x0 < $a1 && $x1 > $a0} {
            return 0
        }
    }
    return 1
}

proc hold_at_pin {inst term inset} {
    global held_rows
    set core   [[ord::get_db_block] getCoreArea]
    set pin    [[lindex [$term getBPins] 0] getBBox]
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set sideways [expr {$px <= [$core xMin] || $px >= [$core xMax]}]
    set step [expr {$sideways ? $width + 216 : $height}]
    for {set try 0} {$try < 100} {incr try} {
        set x [expr {min(max($px, [$core xMin] + $inset), [$core xMax] - $inset - $width)}]
        set y [expr {min(max($py, [$core yMin] + $inset), [$core yMax] - $inset - $height)}]
        set row [expr {int(round(double($y - [$core yMin]) / $height))}]
        set y [expr {[$core yMin] + $row * $height}]
        if {[hold_free $row $x [expr {$x + $width}]]} break
        incr inset $step
    }
    dict lappend held_rows $row [list $x [expr {$x + $width}]]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set held {}
if {$design eq "sfb"} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set inset  3000

    # Each result queue is a bit slice at its port's pins. Every bit's three
    # entries are held at its pin's height: the head entry (which synthesis
    # names after its port) inset in, entries 1 and 2 queue_pitch and twice
    # that further, so that a slice spans its port's 23 um of pins. Left free,
    # global placement spread a queue between its lane and its port (run TR3:
    # 579 cells of port 3 over the lanes, up to 370 um west of the east
    # strip), and the tree stage then gave its clock gates copies far from
    # the enable logic. Moving the cells after global placement (run TR4)
    # left the other cells placed for the old spot. Held, each gate drives
    # one compact branch beside its enable logic.
    set queue_pitch 4500
    set slices 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^g_port\\\[(\d+)\\\]\.u_result_queue/(?:g_entry\\\[([12])\\\]\.word|res_data)\\\[(\d+)\\\]} \
                  $name -> port entry bit]} continue
        if {$entry eq ""} {
            set entry 0
        }
        set term [$block findBTerm "res_data\[[expr {91 * $port + $bit}]\]"]
        if {$term eq "NULL"} {
            utl::error FLW 45 "no port res_data for $name"
        }
        hold_at_pin $inst $term [expr {$inset + $entry * $queue_pitch}]
        lappend held $inst
        incr slices
    }
    utl::info FLW 46 "$slices result queue registers held in bit slices at their ports"

    foreach term [$block getBTerms] {
        if {[[$term getNet] getSigType] ne "SIGNAL"} continue
        set register [port_register $term]
        if {$register eq "" || [$register getPlacementStatus] eq "FIRM"} continue
        hold_at_pin $register $term $inset
        lappend held $register
    }
    set gates 0
    foreach term [$block getBTerms] {
        if {[$term getIoType] ne "INPUT" || [[$term getNet] getSigType] ne "SIGNAL"} continue
        foreach gate [port_clock_gates $term 5] {
            if {[$gate getPlacementStatus] eq "FIRM"} continue
            hold_at_pin $gate $term [expr {2 * $inset}]
            lappend held $gate
            incr gates
        }
    }
    utl::info FLW 42 "$gates clock gates held beside the input ports that enable them"
    utl::info FLW 40 "[llength $held] port registers, result queue registers and clock gates held at their pins"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_density [dict get {sfb_lane 0.60 sfb 0.55} $design]

global_placement -timing_driven -routability_driven \
    -density $place_density -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Fill and probe cells out of the strips
# ----------------------------------------------------------------------------

# The fill demux and the probe broadcast run from the west pins along the
# south strip to the lanes' south edges. Global placement spreads the full
# south strip up the west strip, and in run C11 some fill demux registers
# landed in the north-west corner, 250 um from both ends of their paths
# (the worst setup paths of runs C11 and TR1). Each such cell above the
# west pins' band is moved to the mean of the pins it connects, brought
# into the south strip, and legalized below.
# Nets of more than 16 pins (scan enable, resets) are left out: their mean
# is the middle of the die, wherever the cell belongs.
proc connected_centroid {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 16} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [$other getAvgXY] found x y
            if {!$found} {
                set box [[$other getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {!$count} {
        return ""
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Buffers on a cell's nets that global placement laid for its place: the
# single-load buffers that drive its inputs, back to the first cell that is
# not such a buffer, and the buffers among its loads, forward through nets of
# at most 16 pins. A net with a port ends the walk, so the port buffers stay.
proc is_plain_buffer {inst} {
    return [expr {[regexp {^BUFx} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}
proc net_pins {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
proc placement_buffers {inst} {
    set found [dict create]
    set todo [list [list $inst both]]
    while {[llength $todo]} {
        set todo [lassign $todo entry]
        lassign $entry cell side
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
            if {[$iterm isInputSignal] && $side in {both back}} {
                if {[net_pins $net] != 2} continue
                foreach other [$net getITerms] {
                    set driver [$other getInst]
                    if {[$other isOutputSignal] && [is_plain_buffer $driver] && ![dict exists $found $driver]} {
                        dict set found $driver 1
                        lappend todo [list $driver back]
                    }
                }
            } elseif {[$iterm isOutputSignal] && $side in {both forward}} {
                if {[net_pins $net] > 16} continue
                foreach other [$net getITerms] {
                    set load [$other getInst]
                    if {$load ne $cell && [$other isInputSignal] && [is_plain_buffer $load]
                        && ![dict exists $found $load]} {
                        dict set found $load 1
                        lappend todo [list $load forward]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

if {$design eq "sfb"} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set band_top 0
    foreach term [$block getBTerms] {
        if {![string match fill_* [$term getName]] && ![string match probe_* [$term getName]]} continue
        set pin_box  [[lindex [$term getBPins] 0] getBBox]
        set band_top [expr {max($band_top, [$pin_box yMax])}]
    }
    set strip_top [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
        }
    }
    set to_move {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match u_fill_demux/* $name] && ![string match u_probe_broadcast/* $name]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        if {$y <= $band_top} continue
        lappend to_move $inst
    }

    # Timing-driven global placement lays buffers for a cell's place. On
    # the first placement of run TR7a, probe_stall moved from y 292.5 to
    # 35.6 um, and the three buffers on its D input stayed on the way to
    # its old place: its input from the west pins went 275 um north and
    # back (setup -234.9 ps after placement). The buffers on a moved cell's
    # nets go before the move, and repair_design below buffers those nets
    # for the new place.
    set buffers [dict create]
    foreach inst $to_move {
        foreach buffer [placement_buffers $inst] {
            if {$buffer ni $to_move} {
                dict set buffers [$buffer getName] 1
            }
        }
    }
    if {[dict size $buffers]} {
        remove_buffers {*}[dict keys $buffers]
    }
    utl::info FLW 45 "[dict size $buffers] buffers on the nets of [llength $to_move] fill and probe cells to move removed"

    set moved 0
    set moved_cells [dict create]
    foreach inst $to_move {
        set name [$inst getName]
        set centroid [connected_centroid $inst]
        if {$centroid eq ""} continue
        lassign $centroid x y
        set master [$inst getMaster]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), $strip_top - 2 * [$master getHeight])}]
        utl::info FLW 44 [format "%s moved from %.1f %.1f to %.1f %.1f" $name \
            {*}[lmap value [concat [$inst getLocation] $x $y] {expr {$value / 1000.0}}]]
        $inst setLocation $x $y
        dict set moved_cells $inst 1
        incr moved
    }

    # A moved cell takes along the cells that it alone drives: in run TR2's
    # first placement a fill register moved east left behind the inverter
    # between it and its lanes, 420 um away in the west strip.
    proc drivers_of {inst} {
        set found {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getBTerms]]} {
                return ""
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend found [$other getInst]
                }
            }
        }
        return [lsort -unique $found]
    }
    set followers 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[dict exists $moved_cells $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
            set name [$inst getName]
            if {![string match u_fill_demux/* $name] && ![string match u_probe_broadcast/* $name]} continue
            set drivers [drivers_of $inst]
            if {![llength $drivers]} continue
            set alone 1
            foreach driver $drivers {
                if {![dict exists $moved_cells $driver]} {
                    set alone 0
                    break
                }
            }
            if {!$alone} continue
            lassign [connected_centroid $inst] x y
            set master [$inst getMaster]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max($y, [$core yMin]), $strip_top - 2 * [$master getHeight])}]
            utl::info FLW 44 [format "%s moved from %.1f %.1f to %.1f %.1f with its driver" $name \
                {*}[lmap value [concat [$inst getLocation] $x $y] {expr {$value / 1000.0}}]]
            $inst setLocation $x $y
            dict set moved_cells $inst 1
            incr followers
            set changed 1
        }
    }
    utl::info FLW 43 [format "%d fill and probe cells above the west pins' band (%.1f um) moved into the south strip, %d cells that they alone drive with them" \
        $moved [expr {$band_top / 1000.0}] $followers]
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

foreach register $held {
    $register setPlacementStatus PLACED
}

# The top's routes between strips and lanes run up to 650 um. Repair
# repeats them every 110 um, as the port budgets assume.
if {$design eq "sfb"} {
    repair_design -max_wire_length 110
} else {
    repair_design
}

# A failed legalization leaves its database behind for inspection
if {[catch {detailed_placement} message]} {
    write_db $build/placed-failed.odb
    error $message
}
estimate_parasitics -placement

# Setup repair by sizing and buffering in LVT and RVT, so that placed timing
# is read after the repair that the clock tree stage repeats
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_clock_slack {} {
    foreach clock [all_clocks] {
        set name  [get_name $clock]
        set worst 0.0
        set total 0.0
        set count 0
        foreach end [find_timing_paths -path_group $name -path_delay max \
                         -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
            set slack [$end slack]
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
            incr count
        }
        puts [format "%-8s WNS %8.1f ps   TNS %10.1f ps   %6d violating endpoints" \
                  $name [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $count]
    }
}

set reports $build/reports
file mkdir $reports

puts "\n== Setup slack by clock at $corner, estimated parasitics"
report_clock_slack
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $reports/place_worst_paths.rpt

# The window-advance loop: a bank's read data back to a bank's address pins
set bank_pins [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *]] {
    get_full_name $pin
}]
set read_data [lsearch -all -inline -glob $bank_pins */rd_out*]
set address   [lsearch -all -inline -glob $bank_pins */addr_in*]
if {[llength $read_data]} {
    puts "\n== Window-advance loop, rd_out to addr_in"
    report_checks -path_delay max -through [get_pins $read_data] -to [get_pins $address] \
        -format full_clock_expanded -fields {capacitance slew fanout} -digits 1
}

puts "\n== Area"
report_design_area
report_cell_usage

# Ties and repair buffers added above have no supply until connected
global_connect
write_db $build/placed.odb

# Picture without the supply nets, which would hide the cells
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/placed.png
