# ============================================================================
# check_eco_changes.tcl: ECO instance changes within 4% of the base
# ============================================================================

source eco/sfb_lane_eco_setup.tcl

set database $eco_build/6_final.odb
set table    $eco_build/base_cells.txt
foreach path [list $database $table] {
    if {![file exists $path]} {
        puts "ECO CHANGES FAIL (sfb_lane_eco): missing $path"
        exit 1
    }
}
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# ECO_FAULT=swaps moves 1,100 more RVT cells to LVT in memory, which is over
# the limit whatever the ECO changed, so the check can be seen to fail
if {[info exists ::env(ECO_FAULT)]} {
    if {$::env(ECO_FAULT) ne "swaps"} {
        puts "ECO CHANGES FAIL (sfb_lane_eco): unknown fault $::env(ECO_FAULT)"
        exit 1
    }
    set planted 0
    foreach inst [counted_insts $block] {
        if {$planted == 1100} break
        if {[flavor_of [$inst getMaster]] ne "R"} continue
        set faster [flavor_master [$inst getMaster] L]
        if {$faster eq ""} continue
        $inst swapMaster $faster
        incr planted
    }
    puts "fault swaps: $planted cells moved to LVT"
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

file mkdir $eco_build/reports
if {[catch {count_changes $block $table $eco_build/reports/check_changes.rpt} counts]} {
    puts "ECO CHANGES FAIL (sfb_lane_eco): $counts"
    exit 1
}

# Both counts must stay within 4%: the distinct instances, and the sum of the
# kinds of change, as the sign-off goal eco_changed_cells counts them (an
# instance that is resized and moved counts twice there)
set base    [dict get $counts base]
set changed [dict get $counts changed]
set kinds   [dict get $counts kinds]
set limit   [expr {int(floor(0.04 * $base))}]
set summary [format "%d of %d instances (%.2f%%, at most %d): %d added, %d removed, %d resized, %d swapped, %d moved; %d changes as the goal counts them" \
    $changed $base [expr {100.0 * $changed / $base}] $limit \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] \
    [dict get $counts swapped] [dict get $counts moved] $kinds]

if {$changed > $limit} {
    puts "ECO CHANGES FAIL (sfb_lane_eco): changed_instances $summary"
    exit 1
}
if {$kinds > $limit} {
    puts "ECO CHANGES FAIL (sfb_lane_eco): changes_counted $summary"
    exit 1
}
puts "ECO CHANGES PASS (sfb_lane_eco): changed_instances $summary"
