# ============================================================================
# finish.tcl: final database, parasitics, timing and GDS
# ============================================================================

source flow/setup.tcl
read_db $build/5_eco.odb

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# These are written ahead of extraction, which drops the router's patches
write_db  $build/6_final.odb
write_def $build/6_final.def

set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $build/6_final.v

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

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform gives no resistance to the supply layers M8 and M9, which the
# top's mesh uses. The values are those of the extraction rules.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# The kit has one set of extraction rules, so one SPEF serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

# The constraints set each port's budget from the clock arrivals that they
# read, so they are read again once the wires are loaded. Read before the
# SPEF only, run TR12's final report gave hold -6.7 ps at FF (TNS -235.5 ps)
# on the probe key input ports, where a session that read them after the
# SPEF gave -0.05 ps, and sign-off -0.055 ps.
read_sdc constraints/$design.func.sdc

# ----------------------------------------------------------------------------
# Timing, functional mode
# ----------------------------------------------------------------------------

puts "\n== Final slack, extracted parasitics, functional mode"
foreach scene {slow fast} {
    puts [format "final      %-5s setup WNS %7.1f TNS %10.1f   hold WNS %7.1f TNS %8.1f (ps)" \
              $scene \
              [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
              [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

puts "\n== Clock tree"
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold  -scenes fast -digits 1
report_clock_latency -scenes slow -digits 1

puts "\n== Electrical checks"
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $reports/final_setup_SS.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $reports/final_hold_FF.rpt
report_checks -path_delay min -scenes slow -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $reports/final_hold_SS.rpt

puts "\n== Area"
report_design_area
report_cell_usage

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The platform's layer file names its LEFs relative to its own folder, and a
# DEF streamed from elsewhere then loses its vias with warnings only. A
# run-time copy names every LEF by its full path.
set lefs [list $tech_lef {*}$cell_lefs]
set gds_files [glob $platform/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
if {$design eq "sfb_lane"} {
    lappend lefs $sram_lef
} else {
    lappend lefs $lane_build/views/sfb_lane.lef
    lappend gds_files $lane_build/6_final.gds
}

set file [open $platform/KLayout/asap7.lyt]
set layer_text [read $file]
close $file
set lef_entries [join [lmap lef $lefs {string cat "<lef-files>" [file normalize $lef] "</lef-files>"}] "\n   "]
regsub {<lef-files>[^<]*</lef-files>} $layer_text $lef_entries layer_text
regsub {<base-path>[^<]*</base-path>} $layer_text "<base-path>$platform/KLayout/</base-path>" layer_text
set file [open $build/klayout.lyt w]
puts -nonewline $file $layer_text
close $file

# The SRAM macros have no layout in the kit and stay empty cells
set ::env(GDS_ALLOW_EMPTY) fakeram_256x128
exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=$build/6_final.def \
    -rd in_files=[join $gds_files " "] \
    -rd seal_file= \
    -rd out_file=$build/6_final.gds \
    -rd tech_file=$build/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $build/logs/gds.log 2>@1

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/6_final.png
