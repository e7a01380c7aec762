# ============================================================================
# clock_spans.tcl: no long wire in the strip roots' trees
# ============================================================================

# Sourced at the end of flow/sfb/clock_tree.tcl. It stops the clock tree
# stage when a sink of a strip root's tree (the nets from a clkroot_* buffer
# down through the builder's clkbuf_* buffers and the clkleaf_* chains to the
# branch pins) stands more than span_limit (leaf_span and 15 um of
# legalization) from its net's driver. Alone, on any top database after the
# tree, it reports the same and exits with an error on a miss:
#   ODB=build/sfb/4_1_tree.odb DESIGN=sfb openroad -exit -no_init flow/sfb/clock_spans.tcl

if {![info exists leaf_span]} {
    source flow/setup.tcl
    read_db $::env(ODB)
    set block [ord::get_db_block]
    set leaf_span 60000
}

proc span_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc span_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

set span_limit [expr {$leaf_span + 15000}]
set span_misses 0
set span_worst  0
set span_count  0
foreach root [$block getInsts] {
    if {![regexp {^clkroot_(west|south|north|east)$} [$root getName]]} continue
    set pending [list [[$root findITerm Y] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set source [span_driver $net]
        if {$source eq ""} {
            utl::error FLW 152 "clock net [$net getName] below [$root getName] has no driver"
        }
        lassign [span_place $source] x0 y0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            lassign [span_place $pin] x y
            set span [expr {abs($x - $x0) + abs($y - $y0)}]
            set span_worst [expr {max($span_worst, $span)}]
            incr span_count
            if {$span > $span_limit} {
                incr span_misses
                utl::warn FLW 153 [format "%s: %s stands %.1f um from its driver %s" [$net getName] \
                    [$pin getName] [expr {$span / 1000.0}] [[$source getInst] getName]]
            }
            set inst [$pin getInst]
            if {[string match BUF* [[$inst getMaster] getName]]
                && ([string match clkbuf_* [$inst getName]] || [string match clkleaf_* [$inst getName]])} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
}
if {$span_count == 0} {
    utl::error FLW 154 "no strip root tree found"
}
if {$span_misses} {
    utl::error FLW 155 [format "%d of %d sinks of the strip root trees stand more than %.1f um from their drivers (worst %.1f um)" \
        $span_misses $span_count [expr {$span_limit / 1000.0}] [expr {$span_worst / 1000.0}]]
}
utl::info FLW 156 [format "strip root trees: %d sinks, the farthest %.1f um from its driver (limit %.1f um)" \
    $span_count [expr {$span_worst / 1000.0}] [expr {$span_limit / 1000.0}]]
