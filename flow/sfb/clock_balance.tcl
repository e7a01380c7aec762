# ============================================================================
# clock_balance.tcl: the top's clock branches balanced again once routed
# ============================================================================

# Sourced by flow/route_eco.tcl for the top, with both corners loaded and
# the routed SPEF read. The clock tree stage balances the strips' branches
# and the lane clock pins on estimated wires, in whole buffer stages of
# about 17 ps. Routed and extracted, run TR1 read the branches' mean
# register arrivals at SS from 533 ps (north strip) to 635 ps (south strip):
# the long, thin south strip's tree came out slower than its estimate and
# the north strip's faster.
#
# Each delay chain that the clock tree stage laid (clkdelay_* in front of a
# branch, clkfeed_* from the trunk to a strip root or a lane clock pin) is
# retimed here by threshold swaps of its own buffers: the first n buffers
# of a chain take the faster flavor (SL) to move its registers earlier, or
# the slower one (R) to move them later. A swap keeps the footprint and the
# pins, so no wire changes and the SPEF stays true.
#
# A strip root's feed chain goes on through the root buffer and each level
# of the tree below it, so that the whole strip can move. The target is the
# mean late arrival at SS of the top's core registers before balancing. A
# lane's registers are taken at its clock pin plus the lane's latency from
# its timing view, as in the clock tree stage. The trunk's chains are set
# first, then each branch's, and the whole is measured again, four times at
# most. On run TR1's routed database this brought the chains' means from
# 533-635 ps to 551-592 ps at SS.

proc balance_view_latency {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set pattern {pin\s*\(\s*"?clk"?\s*\)\s*\{.*?timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"}
    if {![regexp $pattern $text -> value]} {
        utl::error FLW 110 "$path has no max_clock_tree_path on clk"
    }
    return $value
}

proc balance_arrival {iterm} {
    set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        utl::error FLW 111 "[$iterm getName] has no clock arrival"
    }
    return $arrival
}

proc balance_is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

# Register clock pins and lane clock pins below a net, through buffers and
# clock gates
proc balance_sinks_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst   [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[balance_is_register $inst] || $master eq "sfb_lane"} {
                lappend found $pin
            } elseif {[string match ICG* $master]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc balance_sink_arrival {pin} {
    global balance_lane_latency
    set arrival [balance_arrival $pin]
    if {[[[$pin getInst] getMaster] getName] eq "sfb_lane"} {
        set arrival [expr {$arrival + $balance_lane_latency}]
    }
    return $arrival
}

# A lane's clock pin stands for all of its registers: the distance that
# picks the best pass weighs it by their number, counted in the lane's
# routed netlist.
proc balance_count_registers {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set count [llength [regexp -all -inline -line {^\s*(?:SDF|DFF)\w*_ASAP7_75t_\w+\s} $text]]
    if {$count == 0} {
        utl::error FLW 117 "$path has no register"
    }
    return $count
}

proc balance_weight {pin} {
    global balance_lane_registers
    if {[[[$pin getInst] getMaster] getName] eq "sfb_lane"} {
        return $balance_lane_registers
    }
    return 1
}

proc balance_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [balance_sink_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# A chain is a list of stages, each a list of buffers that every path
# through the chain passes one of. Its level n > 0 puts its first n stages
# in R, n < 0 its first -n stages in SL, 0 leaves all in L as built.
proc balance_set_level {chain level} {
    set db [ord::get_db]
    set index 0
    foreach stage $chain {
        if {$level > 0 && $index < $level} {
            set flavor R
        } elseif {$level < 0 && $index < -$level} {
            set flavor SL
        } else {
            set flavor L
        }
        foreach buffer $stage {
            regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} [[$buffer getMaster] getName] -> base
            set master [$db findMaster ${base}_ASAP7_75t_$flavor]
            if {$master ne [$buffer getMaster]} {
                $buffer swapMaster $master
            }
        }
        incr index
    }
}

# The stages below a tree cell: the cell itself, then each level of the
# tree that the builder laid below its output, down to the registers
proc balance_tree_stages {first output} {
    set stages [list [list $first]]
    set nets [list [[$first findITerm $output] getNet]]
    while {[llength $nets]} {
        set level {}
        # The leaf chains that the clock tree stage laid on long wires of a
        # strip root's tree are passed through: they stand on some paths
        # only, and are no level of the tree
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set inst [$pin getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                if {[string match clkbuf_* [$inst getName]]} {
                    lappend level $inst
                } elseif {[string match clkleaf_* [$inst getName]]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        if {![llength $level]} break
        lappend stages $level
        set nets [lmap inst $level {[$inst findITerm Y] getNet}]
    }
    return $stages
}

# The view gives the lane registers' mean insertion at nominal delay, and
# this session times the lane's own tree 5% late as flat timing does.
set balance_lane_latency [expr {1.05 * [balance_view_latency $lane_build/views/sfb_lane_SS.lib]}]
set balance_lane_registers [balance_count_registers $lane_build/6_final.v]

# Chains by name: clkdelay_KEY_k and clkfeed_KEY_k, in stage order
set balance_chains [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(clk(?:delay|feed)_.+)_(\d+)$} [$inst getName] -> key index]} {
        dict lappend balance_chains $key [list $index $inst]
    }
}
set balance_order {}
dict for {key members} $balance_chains {
    set chain [lmap member [lsort -integer -index 0 $members] {list [lindex $member 1]}]
    # A strip root's feed goes on through the root and its tree
    set last [lindex $chain end 0]
    foreach pin [[[$last findITerm Y] getNet] getITerms] {
        if {[$pin isInputSignal] && [string match clkroot_* [[$pin getInst] getName]]} {
            lappend chain {*}[balance_tree_stages [$pin getInst] Y]
        }
    }
    dict set balance_chains $key $chain
    set sinks [balance_sinks_below [[[lindex $chain 0 0] findITerm Y] getNet]]
    if {![llength $sinks]} {
        utl::error FLW 112 "clock chain $key reaches no register"
    }
    dict set balance_sinks $key $sinks
    dict set balance_level $key 0
    # Trunk chains first: they move every branch of their strip
    lappend balance_order [list [string match clkfeed_* $key] $key]
}
set balance_order [lmap pair [lsort -integer -decreasing -index 0 $balance_order] {lindex $pair 1}]

# A clock gate's branch is the gate and the tree below it. Run TR2's fill
# repeater registers, behind one gate of the south strip, came 62 ps after
# the core mean. Gates are set last, inside their strip's setting.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set key gate_[$inst getName]
    set sinks [balance_sinks_below [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    dict set balance_chains $key [balance_tree_stages $inst GCLK]
    dict set balance_sinks $key $sinks
    dict set balance_level $key 0
    lappend balance_order $key
}

set balance_registers {}
foreach inst [$block getInsts] {
    if {[balance_is_register $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        set net [[$inst findITerm CLK] getNet]
        # registers of the core clock only: the AXI tree has its own target
        lappend balance_registers [$inst findITerm CLK]
    }
}
set axi_sinks [balance_sinks_below [[$block findBTerm axi_clk] getNet]]
set balance_registers [lmap pin $balance_registers {expr {$pin in $axi_sinks ? [continue] : $pin}}]

proc balance_report {label} {
    global balance_order balance_sinks balance_registers
    set means [lmap key $balance_order {balance_mean [dict get $balance_sinks $key]}]
    utl::info FLW 113 [format "%s: core register mean %.1f ps at SS, chain means %.1f to %.1f ps" \
        $label [balance_mean $balance_registers] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# One swap moves a BUFx12f stage by about 3 to 4 ps at SS, but a repeater
# on a long feed wire moves more, so a chain can overshoot and swing back:
# on run TR2 the fourth and last pass left u_lane_7's feed at +1 of 8 stages
# with its registers 23 ps early. From the third pass the correction is
# halved, up to eight passes run, and the levels of the pass whose registers
# lay closest to the target, summed over every chain's registers, are kept.
# The target is held fixed: chasing the moving mean would let the whole
# tree drift later.
set balance_step 3.5
set balance_tolerance 4.0
balance_report "before balancing"
set core_mean [balance_mean $balance_registers]

# The lane feeds' reach. On run TR5 the feeds came out of routing 13 to 33
# ps slower than the clock tree stage's estimate, and seven of the eight
# stayed late with every buffer in SL (flat timing: group means 35.3 ps
# apart). Each lane feed is measured at its fastest and its slowest level,
# and the target is the core registers' mean, moved into the range that
# every lane feed can reach: the top's strip chains, which run through
# their whole trees, have the wider reach.
set lane_keys {}
foreach key $balance_order {
    if {[string match clkfeed_u_lane_* $key]} {
        lappend lane_keys $key
    }
}
set reach [dict create]
foreach end {fast slow} {
    foreach key $lane_keys {
        set chain [dict get $balance_chains $key]
        balance_set_level $chain [expr {$end eq "fast" ? -[llength $chain] : [llength $chain]}]
    }
    foreach key $lane_keys {
        dict set reach $key $end [balance_mean [dict get $balance_sinks $key]]
    }
}
foreach key $lane_keys {
    balance_set_level [dict get $balance_chains $key] 0
}
set target $core_mean
if {[llength $lane_keys]} {
    set earliest [tcl::mathfunc::max {*}[lmap key $lane_keys {dict get $reach $key fast}]]
    set latest   [tcl::mathfunc::min {*}[lmap key $lane_keys {dict get $reach $key slow}]]
    if {$earliest > $latest} {
        set target [expr {($earliest + $latest) / 2.0}]
    } else {
        set target [expr {min(max($core_mean, $earliest), $latest)}]
    }
    utl::info FLW 118 [format "lane feeds reach %.1f to %.1f ps at SS; core register mean %.1f ps, target %.1f ps" \
        $earliest $latest $core_mean $target]
}

proc balance_distance {target} {
    global balance_order balance_sinks
    set total 0.0
    foreach key $balance_order {
        set sinks [dict get $balance_sinks $key]
        set weight [tcl::mathop::+ {*}[lmap pin $sinks {balance_weight $pin}]]
        set total [expr {$total + $weight * abs([balance_mean $sinks] - $target)}]
    }
    return $total
}

set best_distance [balance_distance $target]
set best_levels   $balance_level
for {set pass 0} {$pass < 8} {incr pass} {
    set gain [expr {$pass < 2 ? 1.0 : 0.5}]
    set changed 0
    foreach group {1 0} {
        foreach key $balance_order {
            if {[string match clkfeed_* $key] != $group} continue
            set chain [dict get $balance_chains $key]
            set error [expr {[balance_mean [dict get $balance_sinks $key]] - $target}]
            if {abs($error) < $balance_tolerance} continue
            set level [dict get $balance_level $key]
            set move  [expr {round($gain * $error / $balance_step)}]
            if {$move == 0} {
                set move [expr {$error > 0 ? 1 : -1}]
            }
            set next  [expr {max(-[llength $chain], min([llength $chain], $level - $move))}]
            if {$next == $level} continue
            balance_set_level $chain $next
            dict set balance_level $key $next
            set changed 1
        }
    }
    balance_report "balance pass $pass"
    set distance [balance_distance $target]
    if {$distance < $best_distance} {
        set best_distance $distance
        set best_levels   $balance_level
    }
    if {!$changed} break
}
if {$best_levels ne $balance_level} {
    dict for {key level} $best_levels {
        if {$level != [dict get $balance_level $key]} {
            balance_set_level [dict get $balance_chains $key] $level
        }
    }
    set balance_level $best_levels
    balance_report "best pass restored"
}
utl::info FLW 116 [format "registers %.1f ps from the target on average, summed over the chains" \
    [expr {$best_distance / [tcl::mathop::+ {*}[lmap key $balance_order {tcl::mathop::+ {*}[lmap pin [dict get $balance_sinks $key] {balance_weight $pin}]}]]}]]

set swapped 0
dict for {key level} $balance_level {
    if {$level != 0} {
        foreach stage [lrange [dict get $balance_chains $key] 0 [expr {abs($level) - 1}]] {
            incr swapped [llength $stage]
        }
        utl::info FLW 114 [format "%-48s level %+d of %d stages, registers at %.1f ps" $key $level \
            [llength [dict get $balance_chains $key]] [balance_mean [dict get $balance_sinks $key]]]
    }
}
utl::info FLW 115 "$swapped clock chain buffers swapped to another threshold"
