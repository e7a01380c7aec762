# ============================================================================
# cts.tcl: clock tree, then setup and hold repair
# ============================================================================

source flow/setup.tcl
read_db $build/stitched.odb

set db    [ord::get_db]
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

read_sdc constraints/$design.func.sdc
set_flow_dont_use
set_flow_parasitics

proc report_corners {stage} {
    foreach scene {slow fast} {
        puts [format "%-10s %-5s setup WNS %7.1f TNS %10.1f   hold WNS %7.1f TNS %8.1f (ps)" \
                  $stage $scene \
                  [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                  [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# ----------------------------------------------------------------------------
# Bank clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of their registers. The bank clock pins come off the net now and go
# onto a leaf of the register tree once it is built.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set pin [$inst findITerm clk]
        lappend banks $inst
        $pin disconnect
    }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set clock_buffer BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock gates to LVT
# ----------------------------------------------------------------------------

# The wrapper instantiates an RVT gate, whose delay grows three times from FF
# to SS where the LVT tree buffers grow twice. A tree balanced at SS then left
# the gated registers 35 ps early at FF, so the gates take the LVT cell of
# twice the drive.
set gate_master [$db findMaster ICGx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

proc arrival {iterm} {
    return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The tree builder puts the clock gates on a tree of their own and delays
# the free registers' tree to match the gated branches. Its dummy loads are
# left out, because it finds no master for them with two corners loaded
# (CTS-0118). The top builds its trunk and strip trees in a script of its
# own.
if {$design eq "sfb"} {
    source flow/sfb/clock_tree.tcl
} else {
    clock_tree_synthesis \
        -root_buf $clock_buffer \
        -buf_list $clock_buffer \
        -sink_clustering_enable \
        -dont_use_dummy_load \
        -repair_clock_nets
}

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

# The nets from a clock pin up to the root buffer's output, or nothing when a
# clock gate lies on the way
proc free_path {iterm} {
    set nets {}
    set net  [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        lappend nets $net
        set source [driver $net]
        if {$source eq ""} break
        set inst [$source getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return $nets
}

estimate_parasitics -placement

set free_nets {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend free_nets {*}[free_path [$inst findITerm CLK]]
    }
}
set free_nets [lsort -unique $free_nets]

# ----------------------------------------------------------------------------
# Bank clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each bank is fed from the free register tree by a short buffer chain of its
# own: one buffer beside the tap, one at the bank's clock pin, and repeaters
# every 60 um between. The tap climbs the free tree, driver by driver, until
# the bank is clocked about 50 ps (SS) ahead of the registers that drive its
# inputs. Part of the
# 50 ps hold of the bank inputs then comes from the tree rather than from
# hold buffers, and the loop from read data to address, which runs between
# banks, is not affected. The buffer beside the tap keeps the long route off
# the tree's nets, which would otherwise delay every register behind them.
set bank_lead 50.0
set bank_span 60000
set bank_feeds [dict create]

proc feed_bank {bank tap} {
    global block db clock_buffer bank_span bank_feeds
    set pin [$bank findITerm clk]
    $pin disconnect
    if {[dict exists $bank_feeds $bank]} {
        foreach buffer [dict get $bank_feeds $bank] {
            set output [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
    }

    lassign [[driver $tap] getAvgXY] found x0 y0
    lassign [$pin getAvgXY] found x1 y1
    set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($bank_span))))}]
    set base  clkbuf_[string map {/ _} [$bank getName]]
    set net   $tap
    set feed  {}
    for {set k 0} {$k <= $steps} {incr k} {
        set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] ${base}_$k]
        set output [odb::dbNet_create $block ${base}_${k}_clk]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$x0 + ($x1 - $x0) * $k / $steps}] [expr {$y0 + ($y1 - $y0) * $k / $steps}]
        $buffer setPlacementStatus PLACED
        lappend feed $buffer
        set net $output
    }
    $pin connect $net
    dict set bank_feeds $bank $feed
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set bank_sources [dict create]
foreach bank $banks {
    set inputs [get_pins -of_objects [get_cells [$bank getName]] -filter "direction == input"]
    set sources {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[string match */CLK [get_full_name $start]]} {
            lappend sources $start
        }
    }
    dict set bank_sources $bank $sources
}

set bank_taps [dict create]
foreach bank $banks {
    lassign [[$bank findITerm clk] getAvgXY] found pin_x pin_y
    set best 1e18
    foreach net $free_nets {
        lassign [[driver $net] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            dict set bank_taps $bank $net
        }
    }
    feed_bank $bank [dict get $bank_taps $bank]
}

for {set pass 0} {$pass < 16} {incr pass} {
    estimate_parasitics -placement
    set climbed 0
    foreach bank $banks {
        set target [expr {[mean_arrival [dict get $bank_sources $bank]] - $bank_lead}]
        if {[arrival [$bank findITerm clk]] <= $target} continue
        set source [[driver [dict get $bank_taps $bank]] getInst]
        set upper  [[$source findITerm A] getNet]
        if {[driver $upper] eq ""} continue
        dict set bank_taps $bank $upper
        feed_bank $bank $upper
        set climbed 1
    }
    if {!$climbed} break
}
detailed_placement
estimate_parasitics -placement

foreach bank $banks {
    set sources [dict get $bank_sources $bank]
    utl::info FLW 70 [format "%s fed from %s by %d buffers, %.1f ps ahead of its %d source registers at SS" \
        [$bank getName] [[dict get $bank_taps $bank] getName] [llength [dict get $bank_feeds $bank]] \
        [expr {[mean_arrival $sources] - [arrival [$bank findITerm clk]]}] [llength $sources]]
}

detailed_placement
estimate_parasitics -placement
report_corners tree
write_db $build/4_1_tree.odb

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# Shift paths run from each flop's QN to the next SI, and only a free scan_en
# times them, so the repairs below cover both modes. Its setup paths are cut
# in this session alone: scan_en is static in functional mode and has the
# 10 ns shift period otherwise.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# SLVT joins from here on. The hold margin covers the few ps by which hold
# inside a lane reads worse in flat timing than alone.
estimate_parasitics -placement
repair_design

unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -verbose
repair_timing -hold -hold_margin 12 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports $build/reports
file mkdir $reports

puts "\n== Slack after repair, estimated parasitics"
report_corners repaired

puts "\n== Clock tree"
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold  -scenes fast -digits 1
report_clock_latency -scenes slow -digits 1

report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $reports/cts_hold.rpt

puts "\n== Area"
report_design_area
report_cell_usage

write_db $build/4_cts.odb
