# ============================================================================
# route.tcl: global and detailed routing, antennas and fill
# ============================================================================

source flow/setup.tcl
read_db $build/4_cts.odb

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

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# global_route stops the stage with GRT-0116 when overflow remains, and
# leaves the congestion map in the report for the placement to be revisited.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "\n== Slack at global route"
report_corners global

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

repair_design

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# The hold margin covers the shift from this estimate to extraction. At the
# top, whose clock tree runs up to 650 um, run TR1 read hold 21.2 ps at SS
# and 11.0 ps at FF here, and -27.3 ps and -15.3 ps once routed and
# extracted: a shift of up to 49 ps, against a few ps in the lane. Most of
# it is the skew between strips that the route ECO's clock balance takes
# back (on TR1's database, hold -16.9 ps at SS and -11.8 ps at FF became
# +7.8 and -5.0 ps). A margin of 40 ps found 6,189 endpoints to repair and
# had laid 1,549 buffers when the stage was stopped after 55 minutes, so the
# top takes 20 ps (run TR2: 3,851 hold buffers on 3,482 endpoints).
set hold_margin [dict get {sfb_lane 12 sfb 20} $design]

estimate_parasitics -global_routing
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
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

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_thread_count 8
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
