# ============================================================================
# scan_stitch.tcl: scan chains stitched by placement
# ============================================================================

source flow/setup.tcl
read_db $build/placed.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chains by clock
# ----------------------------------------------------------------------------

# The lane has four chains on clk. At the top, the lanes' chains take the low
# scan port bits through the RTL, and the top's own chains take the last five:
# four core-domain chains and one AXI-domain chain.
set width 0
foreach term [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$term getName]]} {
        incr width
    }
}

if {$design eq "sfb_lane"} {
    set chains [dict create clk {0 1 2 3}]
} else {
    set first [expr {$width - 5}]
    set chains [dict create \
        clk     [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]] \
        axi_clk [list [expr {$first + 4}]]]
}

# ----------------------------------------------------------------------------
# Flops kept off the chains
# ----------------------------------------------------------------------------

# Both stages of a reset synchronizer and the first stage of a level
# synchronizer stay off the chains, since a chain through them would shift
# into a crossing.
set reset_syncs [module_instances $build/synth.v $design sfb_reset_sync]
set level_syncs [module_instances $build/synth.v $design sfb_sync_2ff]

proc kept_off {name} {
    global reset_syncs level_syncs
    foreach prefix $reset_syncs {
        if {[string first $prefix/ $name] == 0} {
            return 1
        }
    }
    foreach prefix $level_syncs {
        if {[string first $prefix/stage $name] == 0} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Clock root and gate of each flop
# ----------------------------------------------------------------------------

# Before the tree a clock net is driven by its port, a clock gate or a
# buffer. The walk goes up through gates and buffers to the port, and notes
# the first gate on the way.
proc clock_source {iterm} {
    set gate ""
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [list [$term getName] $gate]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]] && $gate eq ""} {
            set gate [$driver getName]
        }
        set iterm ""
        foreach pin {CLK A} {
            set candidate [$driver findITerm $pin]
            if {$candidate ne "NULL"} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq ""} break
    }
    return [list "" ""]
}

# At the top, a branch is also cut into squares of 100 um, as the clock tree
# stage cuts it, because the ungated registers of every strip share one.
set branch_span [expr {100 * $micron}]
set domains [dict create]
set level_first_stages {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    if {![string match SDFH* $master]} {
        utl::error FLW 60 "[$inst getName] is a $master, not a rising-edge SDFH"
    }
    if {[kept_off [$inst getName]]} {
        lappend level_first_stages $inst
        continue
    }
    lassign [clock_source [$inst findITerm CLK]] root gate
    if {![dict exists $chains $root]} {
        utl::error FLW 61 "[$inst getName] is clocked from '$root', which has no chain"
    }
    set branch $gate
    if {$design eq "sfb"} {
        lassign [$inst getLocation] x y
        set branch [list $gate [expr {$x / $branch_span}] [expr {$y / $branch_span}]]
    }
    dict update domains $root branches {
        dict lappend branches $branch $inst
    }
}

# A first stage keeps its own data in shift mode, so the crossing behaves as
# in functional mode.
foreach inst $level_first_stages {
    set scan_data [$inst findITerm SI]
    $scan_data disconnect
    $scan_data connect [[$inst findITerm D] getNet]
}

# ----------------------------------------------------------------------------
# Order by clock branch and location
# ----------------------------------------------------------------------------

# A chain takes the registers of one clock gate after another, so a shift
# path crosses between gated branches of the tree only where the chain moves
# on to the next gate. Those crossings need hold buffers; within a branch the
# skew is small. Branches are taken from south to north by their centre, and
# the whole sequence of a domain is then cut into its chains. The top's
# registers lie on a ring of strips around the lane row, so there the
# branches are taken around the ring from the south, or a chain would jump
# between the west and east strips in one functional cycle. A branch is
# walked in rows, alternately eastward and westward, with the row height that
# makes the sweeps and the steps within a row about equal: sqrt(2 A / n) for n
# flops over an area A.
proc flop_place {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {flops upward} {
    global micron
    set places [lmap inst $flops {flop_place $inst}]
    set xs [lsort -integer [lmap place $places {lindex $place 0}]]
    set ys [lsort -integer [lmap place $places {lindex $place 1}]]
    set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
    set height [expr {max(round(1.08 * $micron), round(sqrt(2.0 * $area / [llength $flops])))}]

    set rows [dict create]
    foreach inst $flops place $places {
        lassign $place x y
        dict lappend rows [expr {$y / $height}] [list $x $inst]
    }
    set order {}
    set eastward 1
    foreach row [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
        set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
        foreach pair [lsort -integer $direction -index 0 [dict get $rows $row]] {
            lappend order [lindex $pair 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc split_even {items parts} {
    set count [llength $items]
    set pieces {}
    for {set k 0} {$k < $parts} {incr k} {
        set from [expr {$k * $count / $parts}]
        set to   [expr {($k + 1) * $count / $parts - 1}]
        lappend pieces [lrange $items $from $to]
    }
    return $pieces
}

proc branch_order {branches} {
    global design block
    set die [$block getDieArea]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set pi [expr {acos(-1)}]

    set centres {}
    dict for {gate flops} $branches {
        set total_x 0
        set total_y 0
        foreach inst $flops {
            lassign [flop_place $inst] x y
            incr total_x $x
            incr total_y $y
        }
        set x [expr {$total_x / double([llength $flops])}]
        set y [expr {$total_y / double([llength $flops])}]
        if {$design eq "sfb"} {
            set key [expr {fmod(atan2($y - $centre_y, $x - $centre_x) + 2.5 * $pi, 2 * $pi)}]
        } else {
            set key $y
        }
        lappend centres [list $key $gate]
    }
    set order  {}
    set upward 1
    foreach pair [lsort -real -index 0 $centres] {
        lappend order {*}[snake [dict get $branches [lindex $pair 1]] $upward]
        set upward [expr {!$upward}]
    }
    return $order
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The scan ports had no load or a tie cell until now, and scan_en is under
# case analysis in both modes, so buffer_ports passed all of them over.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc port_place {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_buffer {name term input output} {
    global block buffer_master
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lassign [port_place $term] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set enable_term [$block findBTerm scan_en]
set enable_port [$enable_term getNet]
set enable_core [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$enable_port getITerms] {
    $iterm disconnect
    $iterm connect $enable_core
}
port_buffer scan_en_input $enable_term $enable_port $enable_core

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

file mkdir $build/reports
set summary [open $build/scan_chains.tsv w]
puts $summary [join {chain scan_in scan_out clock length inverted} "\t"]
set listing [open $build/reports/scan_chains.rpt w]

dict for {clock indices} $chains {
    if {![dict exists $domains $clock]} {
        utl::error FLW 62 "no scan flop is clocked from $clock"
    }
    set pieces [split_even [branch_order [dict get $domains $clock]] [llength $indices]]

    foreach index $indices order $pieces {
        set in_term  [$block findBTerm "scan_in\[$index\]"]
        set out_term [$block findBTerm "scan_out\[$index\]"]
        set in_net   [$in_term getNet]
        set out_net  [$out_term getNet]

        # The RTL ties scan_out low, and tie repair gave each port its own tie
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                utl::error FLW 63 "scan_out\[$index\] is driven by [$tie getName], not a tie cell"
            }
            odb::dbInst_destroy $tie
        }

        set chain_in [odb::dbNet_create $block scan_chain_${index}_in]
        port_buffer scan_input_$index $in_term $in_net $chain_in

        set previous $chain_in
        foreach inst $order {
            set scan_data [$inst findITerm SI]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        port_buffer scan_output_$index $out_term $previous $out_net

        # Every SDFH stage inverts, and the port buffers do not
        set length   [llength $order]
        set inverted [expr {$length % 2}]
        puts $summary [join [list $index "scan_in\[$index\]" "scan_out\[$index\]" $clock $length $inverted] "\t"]
        puts $listing "chain $index  clock $clock  length $length  inverted $inverted"
        foreach inst $order {
            puts $listing "    [$inst getName]"
        }
        utl::info FLW 64 "chain $index on $clock: $length flops, inverted $inverted"
    }
}
close $summary
close $listing

if {[llength $level_first_stages]} {
    utl::info FLW 65 "[llength $level_first_stages] synchronizer first stages kept off the chains"
}

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
write_db $build/stitched.odb
