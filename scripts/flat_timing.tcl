# ============================================================================
# flat_timing.tcl: top and lanes timed flat, one corner and mode
# ============================================================================

set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set trial    [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) eq "1"}]
set revision [expr {[info exists ::env(FLAT_REVISION)] ? $::env(FLAT_REVISION) : "base"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lane_count 8

if {![dict exists {slow SS fast FF} $corner] || $mode ni {func shift} || $revision ni {base eco}} {
    puts "FLAT TIMING FAIL: CORNER must be slow or fast, MODE func or shift and FLAT_REVISION base or eco"
    exit 1
}
# The ECO revision (FLAT_REVISION=eco) times the ECO top with its ECO lanes
# at the ECO's period
set suffix [expr {$revision eq "eco" ? "_eco" : ""}]
set tag    [dict get {slow SS fast FF} $corner]
set label  [expr {$revision eq "eco" ? "$mode $tag, ECO revision" : "$mode $tag"}]
set out    build/sfb$suffix/flat_timing
file mkdir $out

proc stop {message} {
    global label
    puts "FLAT TIMING FAIL ($label): $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# A trial (FLAT_TRIAL=1) may take netlists of earlier stages and no
# parasitics. Its figures are not sign-off figures.
set top_netlist  build/sfb$suffix/6_final.v
set lane_netlist build/sfb_lane$suffix/6_final.v
set top_spef     build/sfb$suffix/6_final.spef
set lane_spef    build/sfb_lane$suffix/6_final.spef
if {$trial} {
    foreach {name variable} {FLAT_TOP_NETLIST top_netlist FLAT_LANE_NETLIST lane_netlist
                             FLAT_TOP_SPEF top_spef FLAT_LANE_SPEF lane_spef} {
        if {[info exists ::env($name)]} {
            set $variable $::env($name)
        }
    }
    puts "TRIAL: not sign-off; top $top_netlist, lane $lane_netlist, parasitics '$top_spef' '$lane_spef'"
}

# FLAT_FAULT spoils the session, so that the check can be seen to fail:
# lane_spef leaves the last lane without parasitics, cell_delay doubles every
# late cell delay.
set fault [expr {[info exists ::env(FLAT_FAULT)] ? $::env(FLAT_FAULT) : ""}]
if {$fault ni {"" lane_spef cell_delay}} {
    stop "unknown fault $fault"
}
foreach path [list $top_netlist $lane_netlist $top_spef $lane_spef] {
    if {$trial && $path eq ""} continue
    if {![file exists $path]} {
        stop "missing $path"
    }
}

# ----------------------------------------------------------------------------
# Libraries, one corner
# ----------------------------------------------------------------------------

foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SIMPLE 211120.lib.gz SEQ 220123.lib} {
        if {[catch {read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release} message]} {
            stop "reading Liberty: $message"
        }
    }
}
if {[catch {read_liberty $platform/lib/NLDM/fakeram_256x128.lib} message]} {
    stop "reading Liberty: $message"
}

# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------

# No view of the lane is read, so sfb_lane links to the lane's netlist.
if {[catch {
    read_verilog $lane_netlist
    read_verilog $top_netlist
    link_design sfb
} message]} {
    stop "linking: $message"
}

set lanes [get_cells -filter "ref_name == sfb_lane" u_lane_*]
if {[llength $lanes] != $lane_count} {
    stop "[llength $lanes] lane instances, $lane_count expected"
}
set sram_count [llength [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]]
if {$sram_count != 4 * $lane_count} {
    stop "$sram_count SRAMs after linking, [expr {4 * $lane_count}] expected"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top's SPEF holds its own nets up to the lane pins, and each lane's nets
# are read into its instance from the lane's SPEF. Read in this order, a net
# that crosses a lane pin is timed with both parts of its wire.
proc read_parasitics {} {
    global top_spef lane_spef lane_count fault
    if {[catch {
        if {$top_spef ne ""} {
            read_spef $top_spef
        }
        if {$lane_spef ne ""} {
            for {set lane 0} {$lane < $lane_count} {incr lane} {
                if {$fault eq "lane_spef" && $lane == $lane_count - 1} continue
                read_spef -path u_lane_$lane $lane_spef
            }
        }
    } message]} {
        stop "reading parasitics: $message"
    }
}

read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's constraints of the mode on the built trees. The SRAMs have only a
# typical view, so they get the 10% derate that the lane's constraints give
# them; the top's constraints saw them only inside the lane's view.
set ::clock_tree_built 1
if {$revision eq "eco" && $mode eq "func"} {
    set ::env(CLOCK_PERIOD) 909
}
if {[catch {read_sdc constraints/sfb.$mode.sdc} message]} {
    stop "reading constraints: $message"
}
if {$revision eq "eco" && $mode eq "func" && [catch {read_sdc eco/sfb_eco.sdc} message]} {
    stop "reading constraints: $message"
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# The shift constraints hold the scan flops' SE pins, not the port, so scan_en
# still reaches the clock gates here. It holds its value for the whole shift,
# so it starts no timed path.
if {$mode eq "shift"} {
    set_false_path -from [get_ports scan_en]
}

# The port loads that the constraints set are timed only once the
# parasitics are read again. The top's SPEF alone would split the nets across
# lane pins again, so both levels are read in the same order.
read_parasitics

if {$fault eq "cell_delay"} {
    set_timing_derate -late -cell_delay 2.0
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver left without parasitics counts only when its net has a load.
# Extraction writes nothing for nets without wire, such as unused outputs of
# adders and the tree builder's dummy loads, and those time nothing. Every
# net with a load has wire, so the bound for those is zero.
proc captured {command} {
    sta::redirect_string_begin
    eval $command
    return [sta::redirect_string_end]
}

set annotation_bound 0
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_total]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_total]} {
    stop "unparsed annotation report"
}
set unannotated_loaded [dict create top 0 lanes 0]
set examples {}
foreach line [split $annotation "\n"] {
    # A driver stands one space in; the loads that a partly annotated
    # driver misses follow it two spaces in.
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        stop "unparsed line in the annotation report: $line"
    }
    if {$net eq ""} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
        dict incr unannotated_loaded [expr {[string match u_lane_* $name] ? "lanes" : "top"}]
        if {[llength $examples] < 5} {
            lappend examples $name
        }
    }
}
set loaded_total [expr {[dict get $unannotated_loaded top] + [dict get $unannotated_loaded lanes]}]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $out/${mode}_${tag}_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $out/${mode}_${tag}_hold.rpt

# ----------------------------------------------------------------------------
# Clock arrival by group
# ----------------------------------------------------------------------------

# Late arrival of the rising edge at each clock pin, by group: the top's
# registers on each clock, each lane's registers and the SRAM clock pins. A
# register that no clock reaches is untimed and fails the check.
set pins      {}
set groups    [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} continue
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[regexp {^(u_lane_\d+)/} $name -> lane]} {
        set group "$lane registers"
    } else {
        set group "top registers, [join $clocks]"
    }
    lappend pins $group $pin
}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *] {
    lappend pins "SRAM clock pins" [get_pins [get_full_name $sram]/clk]
}
foreach {group pin} $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[llength [get_property $pin clocks]] == 0 || ![string is double -strict $arrival] || abs($arrival) > 1e9} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict lappend groups $group $arrival
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set prefix [expr {$trial ? "TRIAL " : ""}]
puts ""
puts "${prefix}flat timing, mode $mode, corner $tag[expr {$revision eq "eco" ? ", ECO revision" : ""}]"
puts [format "  %-28s %10.1f ps   TNS %12.1f ps" "setup WNS" $setup_wns $setup_tns]
puts [format "  %-28s %10.1f ps   TNS %12.1f ps" "hold WNS" $hold_wns $hold_tns]
puts [format "  %-28s %10d" "clock pins without a clock" [llength $unclocked]]
puts [format "  %-28s %10d and %d partially, with a load: %d in the top, %d in the lanes (at most %d)" \
          "unannotated drivers" $unannotated_total $partial_total \
          [dict get $unannotated_loaded top] [dict get $unannotated_loaded lanes] $annotation_bound]
puts ""
puts [format "  %-28s %8s %8s %8s %8s %8s" "clock arrival (ps)" pins min mean max spread]
set core_means {}
dict for {group arrivals} $groups {
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    puts [format "  %-28s %8d %8.1f %8.1f %8.1f %8.1f" $group [llength $arrivals] $low $mean $high [expr {$high - $low}]]
    if {[string match "*registers*" $group] && $group ne "top registers, axi_clk"} {
        lappend core_means $mean
    }
}
# The SRAMs are clocked early on purpose and stay out of this figure
if {[llength $core_means]} {
    puts [format "  %-28s %8.1f ps between the core clock's register group means" "skew between groups" \
              [expr {[tcl::mathfunc::max {*}$core_means] - [tcl::mathfunc::min {*}$core_means]}]]
}
puts ""

set problems {}
if {$setup_wns < 0} {
    lappend problems [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
    lappend problems [format "hold WNS %.1f ps" $hold_wns]
}
if {[llength $unclocked]} {
    lappend problems "[llength $unclocked] clock pins without a clock, such as [lrange $unclocked 0 2]"
}
if {$loaded_total > $annotation_bound} {
    lappend problems "$loaded_total unannotated drivers with loads, such as $examples"
}
if {$trial} {
    if {[llength $problems]} {
        puts "FLAT TIMING TRIAL FAIL ($label, not sign-off): [join $problems ", "]"
        exit 1
    }
    puts "FLAT TIMING TRIAL ($label): not sign-off, no negative slack"
    exit 0
}
if {[llength $problems]} {
    stop [join $problems ", "]
}
puts "FLAT TIMING PASS ($label)"
