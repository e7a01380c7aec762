# ============================================================================
# route_eco.tcl: threshold swaps on the routed database
# ============================================================================

source flow/setup.tcl

# The lane's input is its detailed route; the top's is the slew repair of
# flow/route_repair.tcl on its detailed route, which has also taken off the
# route stage's guards in the end lanes' margins
set eco_input [dict get {sfb_lane 5_route sfb 5_repair} $design]
read_db $build/$eco_input.odb

# ----------------------------------------------------------------------------
# Extraction, in a session of its own
# ----------------------------------------------------------------------------

# extract_parasitics drops the router's patches from the database, which
# this stage writes. So a first session only extracts, and the second reads
# its SPEF. The swaps below change no net, so the SPEF stays true.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$eco_input.spef
    exit
}

set block [ord::get_db_block]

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
    if {$design eq "sfb_lane"} {
        read_liberty -corner $scene $lib_dir/fakeram_256x128.lib
    } else {
        read_liberty -corner $scene $lane_build/views/sfb_lane_$tag.lib
    }
}

set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# As in the clock tree stage: scan_en free for hold, its setup paths cut in
# this session alone
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

proc report_corners {stage} {
    foreach scene {slow fast} {
        puts [format "%-10s %-5s setup WNS %7.1f TNS %10.1f   hold WNS %7.1f TNS %8.1f (ps)" \
                  $stage $scene \
                  [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                  [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

set reports $build/reports
file mkdir $reports

read_spef -corner slow $build/$eco_input.spef
read_spef -corner fast $build/$eco_input.spef

puts "\n== Slack before the swaps, extracted parasitics"
report_corners routed

# ----------------------------------------------------------------------------
# Clock balance at the top
# ----------------------------------------------------------------------------

if {$design eq "sfb"} {
    source flow/sfb/clock_balance.tcl

    # The port budgets were measured on the tree before the balance moved it:
    # read the constraints again, so that they count from the new mean
    # arrival. Run TR2d, read once, held scan_in[32] at 9.8 ps of hold where
    # a fresh session on its final database read 6.6 ps.
    read_sdc constraints/$design.func.sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]

    puts "\n== Slack after the clock balance, extracted parasitics"
    report_corners balanced
}

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------

# Cells of one function share their footprint and pins in every threshold
# flavor, so a swap leaves every wire in place and needs no new routing.
# repair_timing can't be used here: its swaps call into the global router,
# which holds no routes in this session and crashes (signal 11 in
# GlobalRouter::addDirtyNet). Each pass takes the paths below the margin and
# moves the slowest cell of each to the next faster flavor. The margin covers
# the difference between this extraction and sign-off's.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc faster_master {master} {
    set name [$master getName]
    if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} $name -> base flavor]} {
        return ""
    }
    if {[string match {SDF*} $base] || [string match {DFF*} $base] || [string match {ICG*} $base]} {
        return ""
    }
    set next [dict get {R L L SL} $flavor]
    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
    return [expr {$faster eq "NULL" ? "" : $faster}]
}

set setup_margin 5.0
for {set pass 0} {$pass < 20} {incr pass} {
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $setup_margin]
    set moves {}
    foreach end $ends {
        set slowest ""
        set longest 0.0
        set previous_pin ""
        set previous_time 0.0
        foreach point [get_property $end points] {
            set pin  [get_property $point pin]
            set time [get_property $point arrival]
            set inst [expr {[$pin is_top_level_port] ? "NULL" : [sta::sta_to_db_inst [$pin instance]]}]
            if {$previous_pin ne "" && $inst ne "NULL"
                && [$previous_pin instance] eq [$pin instance]
                && [faster_master [$inst getMaster]] ne ""} {
                set delay [expr {$time - $previous_time}]
                if {$delay > $longest} {
                    set longest $delay
                    set slowest $inst
                }
            }
            set previous_pin  $pin
            set previous_time $time
        }
        if {$slowest ne "" && $slowest ni $moves} {
            lappend moves $slowest
        }
    }
    if {![llength $moves]} break
    foreach inst $moves {
        $inst swapMaster [faster_master [$inst getMaster]]
    }
    utl::info FLW 101 [format "pass %d: %d paths below %.1f ps, %d cells swapped, WNS %.1f ps" \
        $pass [llength $ends] $setup_margin [llength $moves] [worst_slack -max -scene slow]]
}

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------

# Hold is repaired before this stage on estimated parasitics, which read the
# register tree about 11 ps slower at FF than extraction does but the banks'
# own clock feeds about right. Each bank's lead over its write data registers
# therefore shrinks once routed, and the write data pins were left with under
# 1 ps. The target covers the 4 to 6 ps by which hold inside the lane reads
# worse in flat timing, with 2 ps to spare.
set hold_target 10.0

proc slower_master {master} {
    set name [$master getName]
    if {![regexp {^(\w+)_ASAP7_75t_(SL|L)$} $name -> base flavor]} {
        return ""
    }
    if {[string match {ICG*} $base]} {
        return ""
    }
    set next [dict get {SL L L R} $flavor]
    set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
    return [expr {$slower eq "NULL" ? "" : $slower}]
}

proc worst_of {paths} {
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# Worst setup slack at SS of the paths that a cell launches, passes or captures
proc setup_through {inst} {
    set cell    [get_cells [$inst getName]]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs  [get_pins -of_objects $cell -filter "direction == input"]
    set through [worst_of [find_timing_paths -path_delay max -scenes slow -through $outputs]]
    set into    [worst_of [find_timing_paths -path_delay max -scenes slow -to $inputs]]
    return [expr {min($through, $into)}]
}

proc bank_slack {bank delay scene} {
    set inputs [get_pins -of_objects [get_cells [$bank getName]] -filter "direction == input"]
    return [worst_of [find_timing_paths -path_delay $delay -scenes $scene -to $inputs]]
}

# Bank feeds
# A bank whose input hold is short takes the faster flavor on its own feed
# buffers (clkbuf_BANK_k from the clock tree stage), which clocks it about 8 ps
# earlier at FF. The coordinate banks' address pins close the window loop at
# SS with a few ps, so a bank whose inputs then fall below the setup margin
# keeps its feed.
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "fakeram_256x128"} continue
    if {[bank_slack $bank min fast] >= $hold_target} continue

    set base clkbuf_[string map {/ _} [$bank getName]]_
    set feed {}
    set net [[$bank findITerm clk] getNet]
    while {1} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "" || ![string match $base* [$source getName]]} break
        lappend feed $source
        set net [[$source findITerm A] getNet]
    }

    set moved {}
    foreach buffer $feed {
        set faster [faster_master [$buffer getMaster]]
        if {$faster ne ""} {
            lappend moved [list $buffer [$buffer getMaster]]
            $buffer swapMaster $faster
        }
    }
    if {[bank_slack $bank max slow] < $setup_margin} {
        foreach move $moved {
            [lindex $move 0] swapMaster [lindex $move 1]
        }
        set moved {}
    }
    utl::info FLW 102 [format "%s: %d of %d feed buffers swapped, input hold %.1f ps at FF, setup %.1f ps at SS" \
        [$bank getName] [llength $moved] [llength $feed] [bank_slack $bank min fast] [bank_slack $bank max slow]]
}

# Input ports at the top
# The port budgets count from the mean clock arrival of the block's
# registers. This session sees only the top's registers, since each lane is a
# timing view; flat timing sees the lanes' too, whose own trees come out
# earlier at FF than the top's strips once the clock balance has aligned the
# two at SS. On run TR2d flat timing took the input delays at FF from a lane
# register 9.7 ps earlier than this session did (304.1 against 313.8 ps), so
# scan_in[32] held 6.6 ps here and -3.1 ps flat. A path from an input port
# therefore takes 10 ps on top of the hold target.
set input_extra [expr {$design eq "sfb" ? 10.0 : 0.0}]

proc hold_short {end} {
    global hold_target input_extra
    set start [get_property $end startpoint]
    set target $hold_target
    if {[$start is_top_level_port]} {
        set target [expr {$hold_target + $input_extra}]
    }
    return [expr {[get_property $end slack] < $target}]
}

# Hold paths
# Each pass takes the paths below the target and moves the first cell of
# each data path, the launching register included, to the next slower
# flavor. A swap that leaves a setup path through the cell under the setup
# margin is undone, and the cell is not tried again.
set refused {}
for {set pass 0} {$pass < 10} {incr pass} {
    set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max [expr {$hold_target + $input_extra}]]
    set ends [lmap end $ends {expr {[hold_short $end] ? $end : [continue]}}]
    set moves {}
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set on_data 0
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {!$on_data && [get_full_name $pin] ne $start} continue
            set on_data 1
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst in $refused} continue
            if {[slower_master [$inst getMaster]] eq ""} continue
            if {$inst ni $moves} {
                lappend moves $inst
            }
            break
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
        }
    }
    utl::info FLW 103 [format "pass %d: %d paths below %.1f ps at FF, %d cells swapped, %d undone, hold WNS %.1f ps" \
        $pass [llength $ends] $hold_target [llength $moves] $undone [worst_slack -min -scene fast]]
}
set short [find_timing_paths -path_delay min -scenes fast -group_path_count 2000 \
               -endpoint_path_count 1 -slack_max [expr {$hold_target + $input_extra}]]
set short [lmap end $short {expr {[hold_short $end] ? $end : [continue]}}]
if {[llength $short]} {
    utl::warn FLW 104 "[llength $short] endpoints stay below their hold target at FF"
}

# Slew limits
# The route stage repairs slew on the global route's estimate, with 10% of
# each limit in hand. Run TR7 read 30 pins over a limit once extracted, up
# to 1.4 times its estimate: 23 lane inputs over the SS view's 100 ps and 7
# top pins over 320 ps, and this stage cannot buffer. Each pass takes the
# pins over a slew limit and moves the driver of each pin's net to the next
# faster flavor, which drives the same wire with a sharper edge. A swap that
# leaves a hold path through the cell under its target at FF, or further
# under it than before, is undone, and the cell is not tried again.
proc slew_misses {path} {
    report_check_types -max_slew -violators > $path
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set pins {}
    foreach line $lines {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            utl::error FLW 105 "$path: unparsed line: $line"
        }
    }
    return $pins
}

proc hold_through {inst} {
    global hold_target input_extra
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set worst 1e9
    foreach end [find_timing_paths -path_delay min -scenes fast -through $outputs -group_path_count 20 \
                     -endpoint_path_count 1] {
        set target $hold_target
        if {[[get_property $end startpoint] is_top_level_port]} {
            set target [expr {$hold_target + $input_extra}]
        }
        set worst [expr {min($worst, [get_property $end slack] - $target)}]
    }
    return $worst
}

set slew_refused {}
set slew_pins [slew_misses $reports/route_eco_slew_before.rpt]
utl::info FLW 106 "[llength $slew_pins] pins over a slew limit before the slew swaps"
for {set pass 0} {$pass < 3 && [llength $slew_pins]} {incr pass} {
    set moves {}
    foreach name $slew_pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [$driver instance]]
            if {$inst in $slew_refused || $inst in $moves} continue
            if {[faster_master [$inst getMaster]] eq ""} continue
            lappend moves $inst
        }
    }
    if {![llength $moves]} break
    set masters_before [dict create]
    set hold_before [dict create]
    foreach inst $moves {
        dict set hold_before $inst [hold_through $inst]
    }
    foreach inst $moves {
        dict set masters_before $inst [$inst getMaster]
        $inst swapMaster [faster_master [$inst getMaster]]
    }
    set undone 0
    foreach inst $moves {
        if {[hold_through $inst] < min(0.0, [dict get $hold_before $inst])} {
            $inst swapMaster [dict get $masters_before $inst]
            lappend slew_refused $inst
            incr undone
        }
    }
    set slew_pins [slew_misses $reports/route_eco_slew_after.rpt]
    utl::info FLW 107 [format "slew pass %d: %d drivers swapped, %d undone, %d pins over a slew limit" \
        $pass [llength $moves] $undone [llength $slew_pins]]
}

# Last endpoints by their clocks
# A setup path whose every cell is already SLVT, or a hold path from an input
# port whose every cell is already RVT, cannot be helped on its data path.
# Run TR12 ended so with one endpoint each, by under a picosecond in
# sign-off: u_probe_broadcast/lane_probe_tag[13] to u_lane_7/probe_tag[13]
# (setup -0.9 ps at SS; its 20 repeaters all SLVT), and probe_key[40] to
# u_probe_broadcast/lane_probe_key[40] (hold -0.05 ps at FF; six BUFx2 RVT).
# For each endpoint below its target, the buffers on its capture clock's
# chain (from its clock pin upwards, up to ten buffers) and on its launch
# clock's chain are tried one flavor at a time: the capture clock later for
# setup and earlier for hold, the launch clock the other way. A swap stays
# only if the worse of (setup WNS at SS - setup target) and (hold WNS at FF -
# hold target) rises; every path that the buffer clocks is in those WNS, so
# no other path may fall below its target, or below where the worst one was.
# In run TR12 u_lane_7's clock stood 2.7 ps before the top's register mean
# at SS after the clock balance (its flat timing: lane 7's registers at
# 559.2 ps, the top's at 561.9 ps), so a later lane 7 also aligns it better.
set clock_setup_target 1.0
set clock_hold_target  1.0

proc clock_score {} {
    global clock_setup_target clock_hold_target
    return [expr {min(0.0, [worst_slack -max -scene slow] - $clock_setup_target,
                      [worst_slack -min -scene fast] - $clock_hold_target)}]
}

proc clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {CLK clk}} {
            return $iterm
        }
    }
    return ""
}

# Buffers that drive a clock pin's net, nearest first: the buffer that
# drives the pin, then upwards only while a buffer drives nothing but the
# next one (a feed chain), up to ten. A buffer that drives a branch of the
# tree is left out for setup, since it moves every register below it. For
# hold the chain goes on through branches: on run TR14 the two endpoints
# left under 0 ps at FF (probe_valid into the probe broadcast's lane-valid
# register, a west_data register into a lane_fill_data register) had their
# own feed buffers at SLVT already, and the branch buffer six levels up
# clocks both 2.8 ps earlier. The score still holds every path it moves.
proc clock_chain {iterm {branches 0}} {
    set chain {}
    set net [$iterm getNet]
    while {[llength $chain] < 10} {
        set source ""
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set source [$pin getInst]
            } elseif {[$pin isInputSignal]} {
                incr loads
            }
        }
        if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} break
        if {[llength $chain] && $loads != 1 && !$branches} break
        lappend chain $source
        set net [[$source findITerm A] getNet]
    }
    return $chain
}

proc pin_inst {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    return [sta::sta_to_db_inst [$pin instance]]
}

# Each pass tries every buffer again: a swap that did not help while another
# endpoint was the worst may help once that one has moved.
proc clock_pass {} {
    global clock_moves clock_setup_target clock_hold_target
    for {set pass 0} {$pass < 4 && [clock_score] < 0.0} {incr pass} {
        set clock_tried {}
        # Endpoints and their chains are read before any swap: a swap updates
        # the timing, which the path objects do not outlive.
        set todo {}
        foreach {setup delay scene target} [list 1 max slow $clock_setup_target 0 min fast $clock_hold_target] {
            foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 20 \
                             -endpoint_path_count 1 -slack_max $target] {
                set capture [pin_inst [get_property $end endpoint]]
                set launch  [pin_inst [get_property $end startpoint]]
                # The capture clock later for setup and earlier for hold, the
                # launch clock the other way
                if {$capture ne "" && [clock_pin_of $capture] ne ""} {
                    lappend todo [list [clock_chain [clock_pin_of $capture] [expr {!$setup}]] \
                                      [expr {$setup ? "slower" : "faster"}]]
                }
                if {$launch ne "" && [clock_pin_of $launch] ne ""} {
                    lappend todo [list [clock_chain [clock_pin_of $launch] [expr {!$setup}]] \
                                      [expr {$setup ? "faster" : "slower"}]]
                }
            }
        }
        set improved 0
        foreach side $todo {
            lassign $side chain direction
            foreach buffer $chain {
                set key "[$buffer getName] $direction"
                if {$key in $clock_tried} continue
                lappend clock_tried $key
                set other [${direction}_master [$buffer getMaster]]
                if {$other eq ""} continue
                set before [clock_score]
                set master [$buffer getMaster]
                $buffer swapMaster $other
                set after [clock_score]
                if {$after > $before + 0.01} {
                    incr clock_moves
                    set improved 1
                    utl::info FLW 108 [format "clock buffer %s to %s: score %.2f to %.2f ps" \
                        [$buffer getName] [$other getName] $before $after]
                } else {
                    $buffer swapMaster $master
                }
            }
        }
        if {!$improved} break
    }
}

# The paths that the clock pass can't move past: a later capture clock
# delays every path that the same clock launches. On the rebuild of the top
# on a new machine (run TR13) the pass ended at setup -1.02 ps on
# u_probe_broadcast/lane_probe_tag[0] into u_lane_7 (every cell SLVT): one
# flavor later on u_lane_7's clock feed would have taken u_lane_7's
# credit_valid into u_credit_manager (+3.3 ps, RVT and LVT repeaters) under
# it. So between clock passes, each setup path below the margin moves its
# slowest cell one flavor faster, as the first swap pass, and a swap that
# takes a hold path through the cell below its target, or below where it
# was, is undone.
proc margin_swaps {} {
    global setup_margin
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $setup_margin]
    set moves {}
    foreach end $ends {
        set slowest ""
        set longest 0.0
        set previous_pin ""
        set previous_time 0.0
        foreach point [get_property $end points] {
            set pin  [get_property $point pin]
            set time [get_property $point arrival]
            set inst [expr {[$pin is_top_level_port] ? "NULL" : [sta::sta_to_db_inst [$pin instance]]}]
            if {$previous_pin ne "" && $inst ne "NULL"
                && [$previous_pin instance] eq [$pin instance]
                && [faster_master [$inst getMaster]] ne ""} {
                set delay [expr {$time - $previous_time}]
                if {$delay > $longest} {
                    set longest $delay
                    set slowest $inst
                }
            }
            set previous_pin  $pin
            set previous_time $time
        }
        if {$slowest ne "" && $slowest ni $moves} {
            lappend moves $slowest
        }
    }
    set kept 0
    foreach inst $moves {
        set hold_before [hold_through $inst]
        set master [$inst getMaster]
        $inst swapMaster [faster_master $master]
        if {[hold_through $inst] < min(0.0, $hold_before)} {
            $inst swapMaster $master
        } else {
            incr kept
        }
    }
    utl::info FLW 168 [format "margin swaps: %d paths below %.1f ps, %d cells swapped, %d undone for hold; setup WNS %.2f ps" \
        [llength $ends] $setup_margin $kept [expr {[llength $moves] - $kept}] [worst_slack -max -scene slow]]
    return $kept
}

set clock_moves 0
clock_pass
for {set round 0} {$round < 3 && [clock_score] < 0.0} {incr round} {
    if {[margin_swaps] == 0} break
    clock_pass
}

# A last margin swap after the last clock pass: a later lane clock delays
# the paths that the lane launches, and the lane's view reads those paths
# up to 3 ps better than flat timing does (TR13b: u_lane_7/probe_room into
# u_probe_broadcast/ready_reg at +2.3 ps on the view and -0.7 ps flat, its
# lane output driven by a BUFx2 into the top's long wire). Every path left
# under the margin gets its swap.
if {$clock_moves > 0} {
    margin_swaps
}
utl::info FLW 109 [format "%d clock buffers swapped for the last endpoints; setup WNS %.2f ps at SS, hold WNS %.2f ps at FF" \
    $clock_moves [worst_slack -max -scene slow] [worst_slack -min -scene fast]]

set changes [open $reports/route_eco_swaps.rpt w]
set swapped 0
foreach inst [$block getInsts] {
    set before [dict get $masters [$inst getName]]
    set after  [[$inst getMaster] getName]
    if {$before ne $after} {
        puts $changes [format "%-60s %-28s %s" [$inst getName] $before $after]
        incr swapped
    }
}
close $changes
utl::info FLW 100 "$swapped cells swapped to another threshold"

# A swap speeds up every path through the cell, short ones too
puts "\n== Slack after the swaps, extracted parasitics"
report_corners swapped

report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $reports/route_eco_setup_SS.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $reports/route_eco_hold_FF.rpt

write_db $build/5_eco.odb
