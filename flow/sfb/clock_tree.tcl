# ============================================================================
# clock_tree.tcl: top clock trunk, strip trees and lane feeds
# ============================================================================

# Sourced by flow/cts.tcl in place of the stock tree. The stock builder
# roots clk in the north strip, runs it back to the south strip and spreads
# the top's registers over 500 ps, because they lie on a ring of strips
# around the lane row. Here each strip gets a tree of its own, its branches
# are delayed to one arrival, and a trunk from the clk pin feeds the strips
# and the lane clock pins at the arrival that balances them.

# ----------------------------------------------------------------------------
# Lane clock pins off the net
# ----------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sfb_lane"} {
        lappend lanes [list [$inst getName] $inst]
        [$inst findITerm clk] disconnect
    }
}
set lanes [lmap pair [lsort -dictionary -index 0 $lanes] {lindex $pair 1}]

set row_x1 1e18
set row_y1 1e18
set row_x2 -1e18
set row_y2 -1e18
foreach lane $lanes {
    set box [$lane getBBox]
    set row_x1 [expr {min($row_x1, [$box xMin])}]
    set row_y1 [expr {min($row_y1, [$box yMin])}]
    set row_x2 [expr {max($row_x2, [$box xMax])}]
    set row_y2 [expr {max($row_y2, [$box yMax])}]
}

proc strip {x y} {
    global row_x1 row_y1 row_x2 row_y2
    if {$x < $row_x1} { return west }
    if {$x > $row_x2} { return east }
    if {$y < $row_y1} { return south }
    return north
}

# ----------------------------------------------------------------------------
# Lane latency from its timing views
# ----------------------------------------------------------------------------

# The view's clk pin carries its registers' mean insertion as max_clock_tree_path
proc view_latency {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set pattern {pin\s*\(\s*"?clk"?\s*\)\s*\{.*?timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"}
    if {![regexp $pattern $text -> value]} {
        utl::error FLW 80 "$path has no max_clock_tree_path on clk"
    }
    return $value
}

# The view's figure has no derate, so the tree is balanced on nominal
# delays. The constraints are read again, derates and all, once it is built.
unset_timing_derate

set lane_latency [dict create]
foreach {scene tag} {slow SS fast FF} {
    dict set lane_latency $scene [view_latency $lane_build/views/sfb_lane_$tag.lib]
}
utl::info FLW 81 [format "lane clock latency from its views: %.1f ps at SS, %.1f ps at FF" \
    [dict get $lane_latency slow] [dict get $lane_latency fast]]

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

proc add_buffer {name input x y} {
    global block db clock_buffer
    set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc remove_buffers_of {buffers} {
    foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc net_place {net} {
    set source [driver $net]
    if {$source ne ""} {
        return [pin_place $source]
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_net_of {buffer} {
    return [[$buffer findITerm Y] getNet]
}

# ----------------------------------------------------------------------------
# Strip roots
# ----------------------------------------------------------------------------

# Each strip's clock gates and a buffer for its ungated registers hang on the
# strip's root net. The gates and that buffer are the strip's branches.
proc centre {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_place $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# A gate drives registers within one square of free_span on a side, and a
# copy of it drives each further square, so that no gated branch is longer
# than that. Placement spread some result queue entries over the whole east
# strip, 300 um. The gate keeps the square nearest to it. The tree builder
# moves every gate to the root of its branch, so each gate and copy is put
# at the centre of its registers here, and its strip is taken from there.
# The squares start at the registers' own south-west corner: on a fixed grid
# a compact branch that straddles a grid line (a result queue slice across
# y = 200 um) would get a copy for a handful of registers.
set free_span 100000

proc square_of {pin origin} {
    global free_span
    lassign [pin_place $pin] x y
    lassign $origin x0 y0
    return [list [expr {int(($x - $x0) / $free_span)}] [expr {int(($y - $y0) / $free_span)}]]
}

set copies 0
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach pin [$output getITerms] {
        if {[$pin isInputSignal]} {
            lappend sinks $pin
        }
    }
    if {![llength $sinks]} continue
    set places [lmap pin $sinks {pin_place $pin}]
    set origin [list [tcl::mathfunc::min {*}[lmap place $places {lindex $place 0}]] \
                     [tcl::mathfunc::min {*}[lmap place $places {lindex $place 1}]]]
    set squares [dict create]
    foreach pin $sinks {
        dict lappend squares [square_of $pin $origin] $pin
    }
    lassign [$inst getLocation] gate_x gate_y
    set own ""
    set nearest 1e18
    dict for {square pins} $squares {
        lassign [centre $pins] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set own $square
        }
    }
    $inst setLocation {*}[lmap value [centre [dict get $squares $own]] {expr {round($value)}}]
    set index 0
    dict for {square pins} $squares {
        if {$square eq $own} continue
        incr index
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$index]
        foreach term {CLK ENA SE} {
            [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
        }
        set net [odb::dbNet_create $block [$output getName]_$index]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        lassign [centre $pins] x y
        $copy setLocation [expr {round($x)}] [expr {round($y)}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
utl::info FLW 87 "$copies copies of clock gates added"
detailed_placement

set clock_net [[$block findBTerm clk] getNet]
set gates     [dict create]
set registers [dict create]
foreach pin [$clock_net getITerms] {
    if {![$pin isInputSignal]} continue
    set name [strip {*}[pin_place $pin]]
    if {[is_gate [$pin getInst]]} {
        dict lappend gates $name $pin
    } else {
        dict lappend registers $name $pin
    }
}

set strip_roots [dict create]
set branches    [dict create]
foreach name {west south north east} {
    set sinks [concat [expr {[dict exists $gates $name] ? [dict get $gates $name] : {}}] \
                      [expr {[dict exists $registers $name] ? [dict get $registers $name] : {}}]]
    if {![llength $sinks]} continue

    set root [add_buffer clkroot_$name $clock_net {*}[centre $sinks]]
    set root_net [clock_net_of $root]
    dict set strip_roots $name $root

    if {[dict exists $gates $name]} {
        foreach pin [dict get $gates $name] {
            $pin disconnect
            $pin connect $root_net
            dict lappend branches $name $pin
        }
    }
    # Ungated registers are cut into pieces of the strip's length, each with
    # a buffer of its own, so that no branch spans the whole strip
    if {[dict exists $registers $name]} {
        set pieces [dict create]
        foreach pin [dict get $registers $name] {
            lassign [pin_place $pin] x y
            set along [expr {$name in {south north} ? $x : $y}]
            dict lappend pieces [expr {int($along / $free_span)}] $pin
        }
        dict for {piece pins} $pieces {
            set free [add_buffer clkfree_${name}_$piece $root_net {*}[centre $pins]]
            foreach pin $pins {
                $pin disconnect
                $pin connect [clock_net_of $free]
            }
            dict lappend branches $name [$free findITerm A]
        }
    }
    utl::info FLW 82 [format "%s strip: %d clock gates, %d ungated registers" $name \
        [llength [expr {[dict exists $gates $name] ? [dict get $gates $name] : {}}]] \
        [llength [expr {[dict exists $registers $name] ? [dict get $registers $name] : {}}]]]
}

# The AXI registers get a root buffer too
set axi_net  [[$block findBTerm axi_clk] getNet]
set axi_pins [lmap pin [$axi_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
set axi_root [add_buffer clkroot_axi $axi_net {*}[centre $axi_pins]]
foreach pin $axi_pins {
    $pin disconnect
    $pin connect [clock_net_of $axi_root]
}

detailed_placement

# ----------------------------------------------------------------------------
# Strip trees
# ----------------------------------------------------------------------------

# The builder is given every net below the roots, the gated ones included,
# and builds each on its own. Net names are passed as one string, because
# the command splits its argument at spaces and keeps escaped brackets.
set tree_nets [list [[clock_net_of $axi_root] getName]]
dict for {name root} $strip_roots {
    lappend tree_nets [[clock_net_of $root] getName]
    foreach pin [dict get $branches $name] {
        set inst [$pin getInst]
        set output [expr {[is_gate $inst] ? "GCLK" : "Y"}]
        lappend tree_nets [[[$inst findITerm $output] getNet] getName]
    }
}

clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable \
    -dont_use_dummy_load

set_propagated_clock [all_clocks]
detailed_placement

# ----------------------------------------------------------------------------
# Long leaf wires
# ----------------------------------------------------------------------------

# A strip is about 670 um long and 30 um high, and a strip root drives only
# its branches (a few gates and free buffers in the south strip, about 30 in
# the north one), so the builder's tree on a root net ends in few leaf nets,
# and one leaf can span half the strip: a single wire of 170 to 270 um from
# a leaf buffer to a branch pin, whose slew exceeds the 320 ps limit once
# routed. Every sink of a strip root's tree that stands more than leaf_span
# from its net's driver is fed by a chain of clock buffers from that driver
# instead, one every leaf_span along the strip and one beside the sinks, so
# that no wire of these trees is longer than that. Sinks that lie within
# leaf_group of each other share a chain. This runs ahead of the branch
# delays, which measure each chain's delay with the rest of its branch.
set leaf_span  60000
set leaf_group 30000

proc manhattan {a b} {
    lassign $a xa ya
    lassign $b xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc leaf_chain {net name sinks} {
    global leaf_span
    set source [driver $net]
    lassign [pin_place $source] x0 y0
    lassign [centre $sinks] x1 y1
    # Along the longer side first, which is the strip's length
    if {abs($x1 - $x0) >= abs($y1 - $y0)} {
        set points [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
    } else {
        set points [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
    }
    set places {}
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from xa ya
        lassign $to   xb yb
        set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
        if {$length == 0} continue
        set steps [expr {max(1, int(ceil($length / double($leaf_span))))}]
        for {set k 1} {$k <= $steps} {incr k} {
            set x [expr {$xa + ($xb - $xa) * $k / double($steps)}]
            set y [expr {$ya + ($yb - $ya) * $k / double($steps)}]
            if {![in_lane_row $x $y]} {
                lappend places [list $x $y]
            }
        }
    }
    foreach pin $sinks {
        $pin disconnect
    }
    set input $net
    set index 0
    foreach place $places {
        set buffer [add_buffer clkleaf_${name}_$index $input {*}$place]
        set input [clock_net_of $buffer]
        incr index
    }
    foreach pin $sinks {
        $pin connect $input
    }
    return $index
}

proc in_lane_row {x y} {
    global row_x1 row_y1 row_x2 row_y2
    return [expr {$x > $row_x1 && $x < $row_x2 && $y > $row_y1 && $y < $row_y2}]
}

# The nets of each strip root's tree: its output net and every net below it
# that a buffer of the builder drives, down to the branch pins. The branch
# trees below the gates and free buffers are left as built: a chain there
# would delay some registers of a branch against the others.
set leaf_chains  0
set leaf_buffers 0
set leaf_nets {}
dict for {name root} $strip_roots {
    set pending [list [clock_net_of $root]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend leaf_nets $net
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [clock_net_of $inst]
            }
        }
    }
}
foreach net $leaf_nets {
    set source [pin_place [driver $net]]
    set far {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [manhattan $source [pin_place $pin]] > $leaf_span} {
            lappend far [list [manhattan $source [pin_place $pin]] $pin]
        }
    }
    if {![llength $far]} continue
    # Farthest first; each group takes the far sinks near its first one
    set far [lmap pair [lsort -real -decreasing -index 0 $far] {lindex $pair 1}]
    set group_index 0
    while {[llength $far]} {
        set first [lindex $far 0]
        set group {}
        set rest  {}
        foreach pin $far {
            if {[manhattan [pin_place $first] [pin_place $pin]] <= $leaf_group} {
                lappend group $pin
            } else {
                lappend rest $pin
            }
        }
        set far $rest
        set name [regsub -all {[^A-Za-z0-9_]+} [$net getName] _]_$group_index
        set count [leaf_chain $net $name $group]
        utl::info FLW 150 [format "%s: %d sinks at %.1f um fed by %d buffers" [$net getName] \
            [llength $group] [expr {[manhattan $source [pin_place $first]] / 1000.0}] $count]
        incr leaf_chains
        incr leaf_buffers $count
        incr group_index
    }
}
utl::info FLW 151 "$leaf_chains leaf chains of $leaf_buffers buffers laid on long clock wires"
detailed_placement

# ----------------------------------------------------------------------------
# Enable wires
# ----------------------------------------------------------------------------

# A gate that placement had left far from its registers (a result queue
# entry gate in the north strip, 400 um from its entry in the east strip)
# keeps the repeaters that placement laid toward its old place, so its
# enable runs there and back. Those repeaters are taken out, and the repair
# that follows the tree lays the enable again.
set enable_repeaters {}
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set net [[$inst findITerm ENA] getNet]
    while {[llength [$net getITerms]] == 2} {
        set source [driver $net]
        if {$source eq ""} break
        set repeater [$source getInst]
        if {![string match BUF* [[$repeater getMaster] getName]]} break
        lappend enable_repeaters [$repeater getName]
        set net [[$repeater findITerm A] getNet]
    }
}

# The instances are passed as timer objects: remove_buffers takes every
# buffer of the design, the clock tree's too, when a name matches nothing.
set enable_repeaters [lmap name [lsort -unique $enable_repeaters] {sta::find_instance $name}]
if {"NULL" in $enable_repeaters || "" in $enable_repeaters} {
    utl::error FLW 89 "an enable repeater is unknown to the timer"
}
utl::info FLW 88 "[llength $enable_repeaters] repeaters taken off clock gate enables"
if {[llength $enable_repeaters]} {
    remove_buffers {*}$enable_repeaters
}

# The gate that drives an enable alone follows its gate
set followers 0
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set net [[$inst findITerm ENA] getNet]
    set source [driver $net]
    if {[llength [$net getITerms]] != 2 || $source eq ""} continue
    set logic [$source getInst]
    set master [[$logic getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master] || [$logic isFixed]} continue
    $logic setLocation {*}[$inst getLocation]
    incr followers
}
utl::info FLW 90 "$followers enable gates moved beside their clock gates"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------

# Arrivals are late ones at SS. A branch's registers are found by walking
# down through buffers and gates.
proc registers_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] || [string match DFF* $master]} {
                lappend found $pin
            } elseif {[is_gate $inst]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc mean_of {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc branch_registers {pin} {
    set inst [$pin getInst]
    return [registers_below [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet]]
}

# ----------------------------------------------------------------------------
# Branch delays
# ----------------------------------------------------------------------------

# A clock buffer stage takes about 17 ps at SS. Each loop below moves by
# whole stages from that estimate and measures again, so the estimate only
# sets how fast it converges.
set stage_delay 17.0

# Delay stages are inserted in front of a pin, next to it. A pin's stages
# are rebuilt from its original net whenever their count changes.
set delays [dict create]

proc set_delay {pin count} {
    global delays
    set key [$pin getName]
    if {[dict exists $delays $key]} {
        lassign [dict get $delays $key] source buffers
        if {[llength $buffers] == $count} return
        $pin disconnect
        remove_buffers_of $buffers
    } else {
        set source [$pin getNet]
        $pin disconnect
    }
    lassign [pin_place $pin] x y
    set net $source
    set buffers {}
    set base clkdelay_[regsub -all {[^A-Za-z0-9_]+} $key _]
    for {set k 0} {$k < $count} {incr k} {
        set buffer [add_buffer ${base}_$k $net $x $y]
        lappend buffers $buffer
        set net [clock_net_of $buffer]
    }
    $pin connect $net
    dict set delays $key [list $source $buffers]
}

proc delay_count {pin} {
    global delays
    set key [$pin getName]
    if {![dict exists $delays $key]} {
        return 0
    }
    return [llength [lindex [dict get $delays $key] 1]]
}

# The latest branch of a strip sets its target, and every other branch is
# delayed to meet it within half a stage.
dict for {name pins} $branches {
    set registers_of [dict create]
    foreach pin $pins {
        dict set registers_of [$pin getName] [branch_registers $pin]
    }
    for {set pass 0} {$pass < 6} {incr pass} {
        set means [dict create]
        foreach pin $pins {
            dict set means [$pin getName] [expr {[mean_of [dict get $registers_of [$pin getName]]]}]
        }
        set target -1e18
        foreach pin $pins {
            if {[delay_count $pin] == 0} {
                set target [expr {max($target, [dict get $means [$pin getName]])}]
            }
        }
        set changed 0
        foreach pin $pins {
            set error [expr {$target - [dict get $means [$pin getName]]}]
            set count [expr {max(0, [delay_count $pin] + round($error / $stage_delay))}]
            if {$count != [delay_count $pin]} {
                set_delay $pin $count
                set changed 1
            }
        }
        if {!$changed} break
        detailed_placement
        estimate_parasitics -placement
    }
    set delayed 0
    set stages  0
    set means   {}
    foreach pin $pins {
        set count [delay_count $pin]
        incr stages $count
        if {$count} {
            incr delayed
        }
        lappend means [mean_of [dict get $registers_of [$pin getName]]]
    }
    utl::info FLW 83 [format "%s strip: %d branches, %d delayed by %d stages, branch means %.1f to %.1f ps" \
        $name [llength $pins] $delayed $stages [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The trunk is a delay line from the clk pin. Every strip root and lane clock
# pin is fed from a tap on it by a chain of its own: a buffer beside the
# tap, repeaters every 60 um, and a buffer at the far end. A chain runs along
# the south strip, then north at its end's x. Over the lane row it has no
# repeater, since no cell may stand there, so it crosses on M7.
set feed_span  60000
set feed_gap   3000
set feeds      [dict create]


proc feed {pin tap} {
    global feeds feed_span feed_gap row_y1 row_y2
    set key [$pin getName]
    $pin disconnect
    if {[dict exists $feeds $key]} {
        remove_buffers_of [dict get $feeds $key]
    }

    lassign [net_place $tap] x0 y0
    lassign [pin_place $pin] x1 y1
    set south [expr {$row_y1 - $feed_gap}]
    set points [list [list $x0 $y0] [list $x1 $south]]
    if {$y1 > $row_y2} {
        lappend points [list $x1 [expr {$row_y2 + $feed_gap}]]
    }
    lappend points [list $x1 $y1]

    # Buffer places along the path: its corners, its ends and every span
    set places [list [lindex $points 0]]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from xa ya
        lassign $to   xb yb
        set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
        set steps  [expr {max(1, int(ceil($length / double($feed_span))))}]
        for {set k 1} {$k <= $steps} {incr k} {
            set x [expr {$xa + ($xb - $xa) * $k / double($steps)}]
            set y [expr {$ya + ($yb - $ya) * $k / double($steps)}]
            if {![in_lane_row $x $y] || $k == $steps} {
                lappend places [list $x $y]
            }
        }
    }

    set base clkfeed_[regsub -all {[^A-Za-z0-9_]+} $key _]
    set net $tap
    set buffers {}
    set index 0
    foreach place $places {
        set buffer [add_buffer ${base}_$index $net {*}$place]
        lappend buffers $buffer
        set net [clock_net_of $buffer]
        incr index
    }
    $pin connect $net
    dict set feeds $key $buffers
}

# The line's stages stand beside the clk pin
set line [list $clock_net]
proc extend_line {count} {
    global line
    lassign [net_place [lindex $line 0]] x y
    while {[llength $line] <= $count} {
        set buffer [add_buffer clkline_[llength $line] [lindex $line end] $x [expr {$y + 2000}]]
        lappend line [clock_net_of $buffer]
    }
}

# Trunk sinks: whatever the tree builder left on the clk net, which are the
# strip roots and the copies it made of some of them, and the lane clock
# pins. A root's registers are found below it. A lane's registers follow its
# pin by the lane's latency.
set trunk_sinks     {}
set trunk_registers [dict create]
foreach pin [$clock_net getITerms] {
    if {![$pin isInputSignal]} continue
    lappend trunk_sinks $pin
    dict set trunk_registers [$pin getName] [registers_below [[[$pin getInst] findITerm Y] getNet]]
}
foreach lane $lanes {
    lappend trunk_sinks [$lane findITerm clk]
}

proc sink_arrival {pin} {
    global trunk_registers lane_latency
    set key [$pin getName]
    if {[dict exists $trunk_registers $key]} {
        return [mean_of [dict get $trunk_registers $key]]
    }
    return [expr {[arrival $pin] + [dict get $lane_latency slow]}]
}

# Every sink taps the clk pin first, so the latest one sets the target
set taps [dict create]
foreach pin $trunk_sinks {
    $pin disconnect
    feed $pin $clock_net
    dict set taps [$pin getName] 0
}
detailed_placement
estimate_parasitics -placement

for {set pass 0} {$pass < 8} {incr pass} {
    set arrivals [dict create]
    foreach pin $trunk_sinks {
        dict set arrivals [$pin getName] [sink_arrival $pin]
    }
    set target -1e18
    foreach pin $trunk_sinks {
        if {[dict get $taps [$pin getName]] == 0} {
            set target [expr {max($target, [dict get $arrivals [$pin getName]])}]
        }
    }
    set changed 0
    foreach pin $trunk_sinks {
        set key   [$pin getName]
        set error [expr {$target - [dict get $arrivals $key]}]
        set tap   [expr {max(0, [dict get $taps $key] + round($error / $stage_delay))}]
        if {$tap != [dict get $taps $key]} {
            extend_line $tap
            feed $pin [lindex $line $tap]
            dict set taps $key $tap
            set changed 1
        }
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
}

foreach pin $trunk_sinks {
    set key [$pin getName]
    utl::info FLW 84 [format "%s fed from line stage %d by %d buffers, registers at %.1f ps" \
        $key [dict get $taps $key] [llength [dict get $feeds $key]] [sink_arrival $pin]]
}

# ----------------------------------------------------------------------------
# AXI tree against the core tree
# ----------------------------------------------------------------------------

# axi_clk is timed as synchronous with clk, so its registers are delayed to
# the mean arrival of the core registers that launch into them or capture
# from them.
# The delay goes in front of a head buffer that takes over every load the
# tree builder left on the axi_clk net
set axi_head [add_buffer clkhead_axi $axi_net {*}[net_place $axi_net]]
foreach pin [$axi_net getITerms] {
    if {[$pin isInputSignal] && [$pin getInst] ne $axi_head} {
        $pin disconnect
        $pin connect [clock_net_of $axi_head]
    }
}
set axi_registers [registers_below [clock_net_of $axi_head]]
set axi_names     [lmap pin $axi_registers {$pin getName}]
set axi_cells     [lmap pin $axi_registers {sta::find_instance [[$pin getInst] getName]}]

set crossing {}
foreach start [get_fanin -to [get_pins -of_objects $axi_cells -filter "direction == input"] \
                   -startpoints_only -flat] {
    lappend crossing [get_full_name $start]
}
foreach end [get_fanout -from [get_pins -of_objects $axi_cells -filter "direction == output"] \
                 -endpoints_only -flat] {
    lappend crossing [get_full_name [get_cells -of_objects $end]]/CLK
}
set core_crossing {}
foreach name [lsort -unique $crossing] {
    set pin [$block findITerm $name]
    if {$pin ne "NULL" && $name ni $axi_names && [string match */CLK $name]} {
        lappend core_crossing $pin
    }
}
if {![llength $core_crossing]} {
    utl::error FLW 85 "no core register exchanges data with the AXI registers"
}

set axi_input [$axi_head findITerm A]
for {set pass 0} {$pass < 6} {incr pass} {
    set error [expr {[mean_of $core_crossing] - [mean_of $axi_registers]}]
    set count [expr {max(0, [delay_count $axi_input] + round($error / $stage_delay))}]
    if {$count == [delay_count $axi_input]} break
    set_delay $axi_input $count
    detailed_placement
    estimate_parasitics -placement
}
utl::info FLW 86 [format "axi_clk root delayed by %d stages: AXI registers %.1f ps, %d core crossing registers %.1f ps" \
    [delay_count $axi_input] [mean_of $axi_registers] [llength $core_crossing] [mean_of $core_crossing]]

# No wire of the strip root trees longer than leaf_span
source flow/sfb/clock_spans.tcl
