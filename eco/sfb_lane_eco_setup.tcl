# ============================================================================
# sfb_lane_eco_setup.tcl: corners, constraints and counts of the ECO
# ============================================================================

set ::env(DESIGN) sfb_lane
source flow/setup.tcl

set eco_build    build/sfb_lane_eco
set eco_period   909
set ::env(CLOCK_PERIOD) $eco_period

# ----------------------------------------------------------------------------
# Slow and fast corners
# ----------------------------------------------------------------------------

proc read_eco_corners {} {
    global platform lib_dir
    define_corners slow fast
    source $platform/liberty_suppressions.tcl
    foreach {scene tag} {slow SS fast FF} {
        foreach vt {L R SL} {
            foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                                     SIMPLE 211120.lib.gz SEQ 220123.lib} {
                read_liberty -corner $scene $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
            }
        }
        read_liberty -corner $scene $lib_dir/fakeram_256x128.lib
    }
}

proc read_eco_sdc {} {
    set ::clock_tree_built 1
    read_sdc constraints/sfb_lane.func.sdc
    read_sdc eco/sfb_lane_eco.sdc
}

proc report_corners {stage} {
    foreach scene {slow fast} {
        puts [format "%-10s %-5s setup WNS %7.1f TNS %10.1f   hold WNS %7.1f TNS %8.1f (ps)" \
                  $stage $scene \
                  [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                  [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# ----------------------------------------------------------------------------
# Threshold flavors
# ----------------------------------------------------------------------------

# Every flavor of a cell has the same footprint and pins. Registers and clock
# gates keep theirs, because the clock tree and its sinks are frozen.
proc flavor_master {master flavor} {
    if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base]} {
        return ""
    }
    if {[regexp {^(SDF|DFF|ICG)} $base]} {
        return ""
    }
    set found [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavor]
    return [expr {$found eq "NULL" ? "" : $found}]
}

proc flavor_of {master} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        return $flavor
    }
    return ""
}

# ----------------------------------------------------------------------------
# Changes against the base revision
# ----------------------------------------------------------------------------

# The base table holds each logic cell and macro of the frozen database with
# its master and place. Taps and fillers are not counted.
proc counted_insts {block} {
    set found {}
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL BLOCK}} {
            lappend found $inst
        }
    }
    return $found
}

proc write_base_table {block path} {
    set file [open $path w]
    foreach inst [counted_insts $block] {
        lassign [$inst getLocation] x y
        puts $file [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    close $file
}

# Returns a dict of counts: base, added, removed, resized, swapped, moved,
# changed (the instances with any of these) and kinds (the sum of the five
# kinds, as the sign-off goal eco_changed_cells counts them: an instance that
# was resized and then moved counts twice). A report lists each change.
proc count_changes {block base_path report_path} {
    set base [dict create]
    set file [open $base_path]
    foreach line [split [read $file] "\n"] {
        if {$line eq ""} continue
        if {[catch {llength $line} fields] || $fields != 5} {
            utl::error FLW 130 "$base_path: unreadable line: $line"
        }
        lassign $line name master x y orient
        dict set base $name [list $master $x $y $orient]
    }
    close $file
    if {![dict size $base]} {
        utl::error FLW 138 "$base_path holds no instance"
    }

    set counts [dict create base [dict size $base] added 0 removed 0 resized 0 swapped 0 moved 0 changed 0 kinds 0]
    set report [open $report_path w]
    set seen [dict create]
    foreach inst [counted_insts $block] {
        set name [$inst getName]
        dict set seen $name 1
        set master [[$inst getMaster] getName]
        if {![dict exists $base $name]} {
            dict incr counts added
            dict incr counts changed
            dict incr counts kinds
            puts $report [format "%-10s %-60s %s" added $name $master]
            continue
        }
        lassign [dict get $base $name] base_master x y orient
        lassign [$inst getLocation] now_x now_y
        set kinds {}
        if {$master ne $base_master} {
            regsub {_ASAP7_75t_(L|R|SL)$} $master {} cell
            regsub {_ASAP7_75t_(L|R|SL)$} $base_master {} base_cell
            lappend kinds [expr {$cell eq $base_cell ? "swapped" : "resized"}]
        }
        if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
            lappend kinds moved
        }
        foreach kind $kinds {
            dict incr counts $kind
            dict incr counts kinds
        }
        if {[llength $kinds]} {
            dict incr counts changed
            puts $report [format "%-10s %-60s %s -> %s" [join $kinds ,] $name $base_master $master]
        }
    }
    dict for {name entry} $base {
        if {![dict exists $seen $name]} {
            dict incr counts removed
            dict incr counts changed
            dict incr counts kinds
            puts $report [format "%-10s %-60s %s" removed $name [lindex $entry 0]]
        }
    }
    close $report
    return $counts
}

proc slvt_share {block} {
    set cells 0
    set slvt  0
    foreach inst [counted_insts $block] {
        if {[[$inst getMaster] getType] eq "BLOCK"} continue
        incr cells
        if {[flavor_of [$inst getMaster]] eq "SL"} {
            incr slvt
        }
    }
    return [list $slvt $cells]
}
