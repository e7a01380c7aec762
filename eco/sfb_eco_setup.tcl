# ============================================================================
# sfb_eco_setup.tcl: corners and constraints of the top's ECO
# ============================================================================

# The lane ECO's setup brings the flavor and change count procs, which the
# top shares. The top's names, corners and constraints then replace the
# lane's.
source eco/sfb_lane_eco_setup.tcl

set ::env(DESIGN) sfb
source flow/setup.tcl

set eco_build    build/sfb_eco
set eco_lane     build/sfb_lane_eco
set eco_period   909
set ::env(CLOCK_PERIOD) $eco_period

# ----------------------------------------------------------------------------
# Slow and fast corners
# ----------------------------------------------------------------------------

# The lanes are timed on the ECO lane's views (run E1)
proc read_eco_corners {} {
    global platform lib_dir eco_lane
    define_corners slow fast
    source $platform/liberty_suppressions.tcl
    foreach {scene tag} {slow SS fast FF} {
        foreach vt {L R SL} {
            foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                                     SIMPLE 211120.lib.gz SEQ 220123.lib} {
                read_liberty -corner $scene $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
            }
        }
        read_liberty -corner $scene $eco_lane/views/sfb_lane_$tag.lib
    }
}

proc read_eco_sdc {} {
    set ::clock_tree_built 1
    read_sdc constraints/sfb.func.sdc
    read_sdc eco/sfb_eco.sdc
}

# ----------------------------------------------------------------------------
# Headroom
# ----------------------------------------------------------------------------

# The figures of scripts/eco_headroom.tcl, taken in this session at SS: each
# violating endpoint counts the cells of its worst path
proc report_headroom {stage} {
    global eco_period
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max 0]
    set cells [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq ""} continue
            dict set cells [get_full_name $cell] 1
        }
    }
    set instances [llength [counted_insts [ord::get_db_block]]]
    puts [format "\neco headroom, sfb %s at %d ps, SS" $stage $eco_period]
    puts [format "  setup WNS                     %8.1f ps" [worst_slack -max -scene slow]]
    puts [format "  setup TNS                     %8.1f ps" [total_negative_slack -max -scene slow]]
    puts [format "  violating endpoints           %8d" [llength $paths]]
    puts [format "  cells on their worst paths    %8d of %d instances (%.2f%%)" \
        [dict size $cells] $instances [expr {100.0 * [dict size $cells] / $instances}]]
}
