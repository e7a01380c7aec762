# ============================================================================
# route.tcl: global and detailed routing, antennas and fill
# ============================================================================

source flow/setup.tcl
# At the top the detailed route runs in a session of its own
# (ROUTE_STEP=detail), from the global route's database: the detailed router
# takes its layers when it first loads the design, and the global route
# loads it with M8 in range. Run TR5, routed in one session, laid 710 um of
# signal wire on M8 (199 nets), although the layers had been set back to
# M2-M7 before detailed_route. The lane routes in one session, as before.
set route_step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "all"}]
# A resumed global route (ROUTE_RESUME, the top only) starts from the
# database that an earlier session of the stage wrote when a repair stopped
# with GRT-0183 (see "Repair on global-route parasitics" below).
set resume_step [expr {[info exists ::env(ROUTE_RESUME)] ? $::env(ROUTE_RESUME) : 0}]
if {$route_step eq "detail"} {
    read_db $build/5_1_global.odb
} elseif {$resume_step > 0} {
    if {$design ne "sfb" || $route_step ne "global"} {
        utl::error FLW 162 "ROUTE_RESUME serves the top's global route session alone"
    }
    read_db $build/5_1_resume.odb
} else {
    read_db $build/4_cts.odb
}

# The clock tree's non-default rules come off at the top before the global
# route. With them on its 144 tree nets, the incremental global route that
# follows each repair stopped the stage with GRT-0183 (heap underflow in the
# router's 3D maze routing) in five runs: TR8a, TR9b, TR10a, probe G7, and
# run TR11, the top rebuilt from synthesis with this stage. Without them the
# same stage on TR11's tree ran its three repairs and their incremental
# routes to the end (probe N1), with the end lanes' margins obstructed as
# well (probe N2). The tree's nets then route at the default width and
# spacing, which sign-off's clock slew and skew checks judge as before.
if {$design eq "sfb" && $route_step ne "detail"} {
    set ndr_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr ndr_nets
        }
    }
    utl::info FLW 136 "non-default rules taken off $ndr_nets nets"
}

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

set_flow_dont_use
unset_dont_use *_ASAP7_75t_SL
set_flow_parasitics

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

if {$route_step ne "detail"} {
    # ----------------------------------------------------------------------------
    # Global route
    # ----------------------------------------------------------------------------

    # global_route stops the stage with GRT-0116 when overflow remains, and
    # leaves the congestion map in the report for the placement to be revisited.
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

    # The global router blocks its top layer over a macro that obstructs the
    # layer below, because a wire there could not turn. At the top that closed M7
    # over every lane (run TR2: no M7 guide over a lane, and every net between
    # the south and north strips squeezed between two lanes). M8 joins the range
    # with no capacity, so M7 stays open over the lanes, and detailed routing
    # keeps to M7.
    if {$design eq "sfb"} {
        set_routing_layers -signal $min_routing_layer-M8 -clock M4-$max_routing_layer
        set_global_routing_layer_adjustment M8 1.0
    }

    # At the top the router assigns layers by resistance. Left to fill the lowest
    # layers first, it ran run TR5's long strip nets on M2 and M3 (46 and 36
    # ohm/um against 12 on M6 and M7): 250 um of M2 and M3 between two repeaters
    # took 205 ps, and setup read -271.6 ps at global route against -1.7 ps at
    # the tree's estimate. Resistance-aware assignment of the same tree
    # database read -57.5 ps and TNS -4.8 ns against -105.2 ns, with no
    # overflow, 2.5 times the demand on M6 and M7 and a fifth less on M2 and M3
    # (probe G3). The flag is read afresh by every global_route call, the
    # incremental ones included.
    set route_flags [expr {$design eq "sfb" ? {-resistance_aware} : {}}]

    # A resumed session finds the channels' and margins' obstructions and
    # the scan_en buffers in its database.
    if {$design eq "sfb" && $resume_step == 0} {
        # Channels between the lanes
        # The lanes obstruct M1 to M6 from 1.08 um inside each edge, which
        # leaves 3.9 um between two lanes' obstructions, 243 um long, with no
        # row for a repeater. Run TR7's global route ran scan_in[34]'s link
        # from the south strip to the north strip through the channel between
        # u_lane_5 and u_lane_6, 247.6 um unbuffered (454 ps at SS against the
        # 320 ps limit), and TR6 routed four such links there on M3. The
        # Yarrow-SFB Specification keeps a net across the lane row to M7 over
        # the lanes or to the end strips: each channel gets an obstruction on
        # M2 to M6 between the two lanes' obstructions, over the height of the
        # lane row. (A global routing region adjustment of 1.0 in its place
        # stopped the incremental global route after repair_design with
        # GRT-0183, heap underflow in 3D maze routing, run TR8a.)
        set block [ord::get_db_block]
        set tech  [[ord::get_db] getTech]
        set lanes [lsort -integer -index 0 [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] getName] eq "sfb_lane"
                  ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
                  : [continue]}
        }]]
        if {[llength $lanes] != 8} {
            utl::error FLW 131 "[llength $lanes] lanes found, 8 expected"
        }
        set micron [$block getDbUnitsPerMicron]
        set edge   [expr {round(1.08 * $micron)}]
        set channels 0
        for {set index 0} {$index < 7} {incr index} {
            lassign [lindex $lanes $index] - west_x2 y1 y2
            lassign [lindex $lanes [expr {$index + 1}]] east_x1
            foreach name {M2 M3 M4 M5 M6} {
                odb::dbObstruction_create $block [$tech findLayer $name] \
                    [expr {$west_x2 - $edge}] $y1 [expr {$east_x1 + $edge}] $y2
            }
            incr channels
        }
        utl::info FLW 132 "$channels channels between lanes obstructed on M2-M6"

        # The outer margins of the end lanes
        # u_lane_0's west margin and u_lane_7's east margin, 1.08 um wide
        # inside each lane's outline, lie outside every channel. Run TR9c's
        # detailed route ended with one short there: an M6 wire of
        # u_counters/net31281 in u_lane_0's west margin, 0.067 um into the
        # lane's obstruction at (15.34, 229.12) um, which the router did not
        # clear. Those margins get the channels' obstruction, so that strip
        # nets keep west of u_lane_0 and east of u_lane_7. Set for the global
        # route, it first stopped the route with GRT-0183 (run TR10a, with the
        # tree's non-default rules on); set for the detailed route alone, the
        # global route's guides ran through the margins and the detailed
        # router did not converge (run TR10).
        lassign [lindex $lanes 0] west_x1 - y1 y2
        lassign [lindex $lanes 7] - east_x2
        foreach name {M2 M3 M4 M5 M6} {
            odb::dbObstruction_create $block [$tech findLayer $name] \
                $west_x1 $y1 [expr {$west_x1 + $edge}] $y2
            odb::dbObstruction_create $block [$tech findLayer $name] \
                [expr {$east_x2 - $edge}] $y1 $east_x2 $y2
        }
        utl::info FLW 135 "outer margins of the end lanes obstructed on M2-M6"

        # A repeater of its own at each lane's scan_en pin
        # In run TR7 the scan enable tree gave u_lane_0's scan_en pin a share
        # of a BUFx16f repeater with 39 SE pins of the fill registers beside
        # it, and the pin read 197 ps at SS on the global route estimate,
        # against the lane view's 100 ps (u_lane_1: 108 ps). repair_design
        # left both. Each lane pin gets a buffer next to it, on the strip's
        # side, and the rest of the tree keeps its own repeaters.
        set enable_buffers 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "sfb_lane"} continue
            set iterm [$inst findITerm scan_en]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 133 "[$inst getName] has no connected scan_en pin"
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
            set y [expr {[[$inst getBBox] yMin] / double($micron) - 2.0}]
            set name [$inst getName]
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $name/scan_en] \
                -location [list $x $y] -buffer_name ${name}_scan_en_buf -net_name ${name}_scan_en
            incr enable_buffers
        }
        detailed_placement
        utl::info FLW 134 "$enable_buffers lane scan_en pins given a buffer of their own"
    }

    if {$resume_step > 0} {
        # The stopped repair's cells stand where its own legalisation put
        # them; this legalises any that it had not reached.
        detailed_placement
    }
    pin_access
    set congestion_report [expr {$resume_step > 0 ? "congestion_resume$resume_step.rpt" : "congestion.rpt"}]
    global_route {*}$route_flags -congestion_report_file $reports/$congestion_report -verbose

    estimate_parasitics -global_routing
    puts "\n== Slack at global route[expr {$resume_step > 0 ? ", resumed at repair step $resume_step" : ""}]"
    report_corners [expr {$resume_step > 0 ? "resumed" : "global"}]

    # ----------------------------------------------------------------------------
    # Repair on global-route parasitics
    # ----------------------------------------------------------------------------

    # Each repair on global-route parasitics reroutes the nets that it
    # changes by the router's incremental mode, inside the repair command
    # and in the incremental route after it. At the top that rerouting can
    # stop with GRT-0183, heap underflow in the router's 3D maze routing,
    # where a changed net's region has no free edge left: run TR18's first
    # repair_design laid 824 buffers, and its closing incremental route
    # stopped on net34098 in the south strip (fill repeater wire34099 to
    # the new load_slew38320 under u_lane_1's fill pins, and wire34098), in
    # two runs and probe RG1. After such a stop the
    # router's state in that session is lost: a full global_route there
    # stops with GRT-0171 and the estimate with EST-0005 (probe RG1). So at
    # the top each repair step runs in repair_step: on GRT-0183 it writes
    # the design as it stands to 5_1_resume.odb, names the step in
    # 5_1_resume.step and ends the session with status 3; the stage's
    # recipe (flow/backend.mk) then starts a new session with ROUTE_RESUME
    # set to that step, which routes the whole design afresh (the same
    # global_route as the first) and runs the steps again from the one that
    # stopped. The same step stopping twice ends the stage (FLW-0161). The
    # lane's steps run as plain commands.
    proc repair_step {step script} {
        global design build resume_step
        if {$step < $resume_step} {
            return
        }
        if {$design ne "sfb"} {
            uplevel #0 $script
            return
        }
        if {[catch {uplevel #0 $script} message options]} {
            if {![string match *GRT-0183* $message]} {
                return -options $options $message
            }
            if {$step == $resume_step} {
                utl::error FLW 161 "repair step $step stopped with GRT-0183 again after a full global route"
            }
            write_db $build/5_1_resume.odb
            set file [open $build/5_1_resume.step w]
            puts $file $step
            close $file
            utl::warn FLW 160 "repair step $step stopped with GRT-0183; design written to 5_1_resume.odb for a new session"
            exit 3
        }
    }

    # At the top the first repair keeps 40% of each slew limit in
    # hand, ahead of the timing repair, which then times the buffered nets.
    # Extraction reads the top's strip nets 20 to 33% slower than this
    # estimate (run TR9c). With 40% there, on TR11's tree, the first repair
    # laid 1,700 buffers in 1,339 nets (368 at the default), the last one 9,
    # and the stage ended at setup -35.2 ps, TNS -109.6 ps, hold +14.8 ps at
    # FF and no pin over a limit, against -43.7 ps, -1,017.9 ps, +9.2 ps and
    # 3 pins (probes N3 and N2). The same 40% at the last repair instead,
    # after the timing repair, lost setup and hold (probe G6).
    set design_flags [expr {$design eq "sfb" ? {-slew_margin 40} : {}}]
    repair_step 1 {
        repair_design {*}$design_flags

        global_route {*}$route_flags -start_incremental
        detailed_placement
        global_route {*}$route_flags -end_incremental -congestion_report_file $reports/congestion_repair.rpt
    }

    # The hold margin covers the shift from this estimate to extraction. At the
    # top, run TR2 read hold 5.5 ps at FF here and -9.4 ps once routed and
    # extracted, a shift of 15 ps, with its clock balanced on the lane's latest
    # register rather than the mean. Its 20 ps margin laid 3,851 hold buffers
    # (12% of the top's cells). With the lanes' registers aligned to the top's,
    # the top takes the measured 15 ps.
    set hold_margin [dict get {sfb_lane 12 sfb 15} $design]

    # At the top, setup repair keeps the buffers that repair_design laid. On
    # run TR5 it removed 223 of them, and no later stage put them back: the
    # global route's estimate then had 147 pins over their slew limits, and
    # the routed top 199 lane pins over the lane view's 100 ps at SS. Kept
    # (probe G4 on TR5's tree), 8 remained, and the second repair_design
    # below left 5.
    set setup_flags [expr {$design eq "sfb" ? {-skip_buffer_removal} : {}}]

    repair_step 2 {
        estimate_parasitics -global_routing
        repair_timing -setup {*}$setup_flags -verbose
    }
    repair_step 3 {
        # A session resumed at this step estimates afresh; otherwise the
        # setup repair's estimate stands, as before.
        if {$resume_step == 3} {
            estimate_parasitics -global_routing
        }
        repair_timing -hold -hold_margin $hold_margin -verbose

        global_route {*}$route_flags -start_incremental
        detailed_placement
        global_route {*}$route_flags -end_incremental -congestion_report_file $reports/congestion_repair.rpt
    }

    # The top's slew and load limits again, after the timing repair, with a
    # share of each slew limit in hand for the shift from this estimate to
    # the extracted wires. Run TR8 kept 10%, and its routed top had 16 pins
    # over a limit at SS, extracted up to 29% over their limits, with 37 to
    # 47% more wire capacitance than the estimate on the crowded strip nets,
    # so 25% of each limit is kept. (The fitted M6 and M7 values of that run
    # in the estimate, run TR9b, stopped the first repair_design below with
    # GRT-0183, heap underflow in the 3D maze routing of its incremental
    # global route, a fault of this build of the router.)
    if {$design eq "sfb"} {
        repair_step 4 {
            estimate_parasitics -global_routing
            repair_design -slew_margin 25

            global_route {*}$route_flags -start_incremental
            detailed_placement
            global_route {*}$route_flags -end_incremental -congestion_report_file $reports/congestion_repair.rpt
        }
    }

    estimate_parasitics -global_routing
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_global.rpt
    set file [open $reports/electrical_global.rpt]
    utl::info FLW 130 "[llength [regexp -all -inline VIOLATED [read $file]]] pins over a slew, load or fanout limit at global route"
    close $file
    puts "\n== Slack after repair at global route"
    report_corners repaired

    # ----------------------------------------------------------------------------
    # Antennas
    # ----------------------------------------------------------------------------

    # The technology LEF states no antenna rules and the library has no diode,
    # so the check is expected to find nothing. It stays in the flow so that a
    # changed LEF shows up here.
    check_antennas -report_file $reports/antenna_global.rpt
    write_db $build/5_1_global.odb
    if {$route_step eq "global"} {
        exit
    }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Detailed routing keeps to the design's layers: at the top, M8 served the
# global router only as a layer without capacity. This build of the router
# takes its layers from set_routing_layers (its -bottom_routing_layer and
# -top_routing_layer options stop it with DRT-0509). The router's result
# depends on its thread count, so the count is fixed for each level: 8 for
# the lane (runs R4 to R6), 12 for the top from run TR9c (8 before; TR8 took
# 2 h 15 min at 8).
set_thread_count [dict get {sfb_lane 8 sfb 12} $design]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

check_antennas -report_file $reports/antenna.rpt
write_db $build/5_2_detailed.odb

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# Each threshold voltage's rows take fillers of their own implant
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

report_design_area
write_db $build/5_route.odb
