# ============================================================================
# check_common.tcl: verdicts and layout queries of the checks
# ============================================================================

set failed 0

proc verdict {ok item detail} {
    global failed
    if {!$ok} {
        incr failed
    }
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {term} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] == [$die yMin]} { return south }
        if {[$box yMax] == [$die yMax]} { return north }
        if {[$box xMin] == [$die xMin]} { return west }
        if {[$box xMax] == [$die xMax]} { return east }
    }
    return none
}

# Edge, layer and span (from, to in um) of every port as a pin file of
# flow/pins places it
proc pin_file_places {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file

    set places [dict create]
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set names [lassign $line edge layer from to]
        foreach term [edge_terms [ord::get_db_block] $names] {
            dict set places [$term getName] [list $edge $layer $from $to]
        }
    }
    return $places
}
