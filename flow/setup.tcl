# ============================================================================
# setup.tcl: libraries, names and layers shared by the stages
# ============================================================================

set design       $::env(DESIGN)
set build        build/$design
set lane_build   build/sfb_lane
set platform     $::env(FLOW_HOME)/platforms/asap7
set corner       [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

set max_routing_layer   [dict get {sfb_lane M6 sfb M7} $design]
set min_routing_layer   M2

# ----------------------------------------------------------------------------
# Physical libraries
# ----------------------------------------------------------------------------

set tech_lef     $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                       $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                       $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lef     $platform/lef/fakeram_256x128.lef
# The top is floorplanned and placed on the routed lane's abstract and
# timing views, the same views that its later stages and sign-off read.
# Only its synthesis reads the placed lane's (flow/sfb/config.mk). CI builds
# no routed lane, so it points LANE_LEF and LANE_LIB at the placed lane's.
set lane_lef     [expr {[info exists ::env(LANE_LEF)] ? $::env(LANE_LEF) : "$lane_build/views/sfb_lane.lef"}]

# ----------------------------------------------------------------------------
# Timing libraries, one corner a session
# ----------------------------------------------------------------------------

set corner_tag   [dict get {slow SS typical TT fast FF} $corner]
set lib_dir      $platform/lib/NLDM

proc read_libraries {} {
    global design lib_dir corner corner_tag lane_build platform
    source $platform/liberty_suppressions.tcl
    foreach vt {L R SL} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                                 SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$release
        }
    }
    if {$design eq "sfb_lane"} {
        read_liberty $lib_dir/fakeram_256x128.lib
    } elseif {[info exists ::env(LANE_LIB)]} {
        read_liberty $::env(LANE_LIB)
    } else {
        read_liberty $lane_build/views/sfb_lane_$corner_tag.lib
    }
}

# ----------------------------------------------------------------------------
# Cells the flow must not use
# ----------------------------------------------------------------------------

# SLVT is kept for timing repair after the clock tree and for the ECO
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
}

# ----------------------------------------------------------------------------
# Parasitics estimate
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5
proc set_flow_parasitics {} {
    global platform min_routing_layer max_routing_layer
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}

# ----------------------------------------------------------------------------
# Edge pins
# ----------------------------------------------------------------------------

# Each line of a pin file is: edge layer from to ports. Lines with the same
# edge, layer and span form one row of ports, spread evenly over [from, to] um
# along the edge (from its west or south end) in the order written, on tracks
# of the layer. A port is a name, a glob or a bus slice such as res_data[90:0].
proc edge_terms {block names} {
    set terms {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base first last]} {
            set step [expr {$first <= $last ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend terms [$block findBTerm "$base\[$bit\]"]
            }
            continue
        }
        set term [$block findBTerm $name]
        if {$term ne "NULL"} {
            lappend terms $term
            continue
        }
        set matched {}
        foreach term [$block getBTerms] {
            if {[string match $name [$term getName]]} {
                lappend matched [list [$term getName] $term]
            }
        }
        foreach pair [lsort -dictionary -index 0 $matched] {
            lappend terms [lindex $pair 1]
        }
    }
    if {"NULL" in $terms || "" in $terms} {
        utl::error FLW 1 "pin file names a port that $block lacks: $names"
    }
    return $terms
}

proc place_edge_pins {path} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set die   [$block getDieArea]
    set micron [$block getDbUnitsPerMicron]
    set placed {}

    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file

    set rows [dict create]
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set names [lassign $line edge layer_name from to]
        dict lappend rows [list $edge $layer_name $from $to] {*}$names
    }

    dict for {row names} $rows {
        lassign $row edge layer_name from to
        set terms [edge_terms $block $names]

        set layer [$tech findLayer $layer_name]
        set width [expr {[$layer getWidth] / double($micron)}]
        set depth [expr {max(4 * $width, [$layer getArea] / $width)}]
        set grid  [$block findTrackGrid $layer]
        if {$edge in {south north}} {
            lassign [$grid getGridPatternX 0] origin count step
        } else {
            lassign [$grid getGridPatternY 0] origin count step
        }
        set origin [expr {$origin / double($micron)}]
        set pitch  [expr {$step / double($micron)}]

        set spacing [expr {($to - $from) / double([llength $terms])}]
        if {$spacing < 2 * $pitch} {
            utl::error FLW 2 "$edge edge from $from to $to um is too short for [llength $terms] pins"
        }

        set index 0
        foreach term $terms {
            set along [expr {$from + ($index + 0.5) * $spacing}]
            set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
            switch $edge {
                south { set location [list $along [expr {[$die yMin] / double($micron)}]] }
                north { set location [list $along [expr {[$die yMax] / double($micron)}]] }
                west  { set location [list [expr {[$die xMin] / double($micron)}] $along] }
                east  { set location [list [expr {[$die xMax] / double($micron)}] $along] }
            }
            if {$edge in {south north}} {
                set size [list $width $depth]
            } else {
                set size [list $depth $width]
            }
            place_pin -pin_name [$term getName] -layer $layer_name -location $location \
                -pin_size $size -force_to_die_boundary
            lappend placed [$term getName]
            incr index
        }
    }

    foreach term [$block getBTerms] {
        if {[[$term getNet] getSigType] in {POWER GROUND}} continue
        if {[$term getName] ni $placed} {
            utl::error FLW 3 "port [$term getName] has no place in $path"
        }
    }
    if {[llength $placed] != [llength [lsort -unique $placed]]} {
        utl::error FLW 4 "$path places a port twice"
    }
}

# ----------------------------------------------------------------------------
# Bump lattice
# ----------------------------------------------------------------------------

# The chip's bumps stand 50 um apart for each rail, VSS offset from VDD by
# 25 um in x and y, and the lattice is centred on the top's die. The proc
# returns the centre of the south-west VDD bump, which may lie off the die.
set bump_pitch 50.0
set bump_pad   16.0

proc bump_origin {block} {
    global bump_pitch
    set micron [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set x [expr {fmod([$die xMax] / 2.0 / $micron - $bump_pitch / 4, $bump_pitch)}]
    set y [expr {fmod([$die yMax] / 2.0 / $micron, $bump_pitch)}]
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Module instances in the flat database
# ----------------------------------------------------------------------------

# The database is linked flat, so a module instance survives only as the
# prefix of its cells' names. This walks the synthesized netlist from the top
# and returns the prefixes of every instance of a module whose name starts
# with module_name (Yosys renames each copy, e.g. sfb_reset_sync$sfb_lane.u_rs).
proc module_instances {netlist top module_name} {
    set file [open $netlist]
    set text [read $file]
    close $file

    set children [dict create]
    set module ""
    foreach line [split $text "\n"] {
        if {[regexp {^module\s+\\?([^\s(]+)} $line -> name]} {
            set module $name
            dict set children $module {}
        } elseif {[regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> cell instance]} {
            dict lappend children $module [list $cell $instance]
        }
    }

    set found {}
    set pending [list [list $top ""]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item module prefix
        foreach child [dict get $children $module] {
            lassign $child cell instance
            if {![dict exists $children $cell]} continue
            set path [string map {[ \\[ ] \\]} $instance]
            if {$prefix ne ""} {
                set path $prefix/$path
            }
            if {[string match $module_name* $cell]} {
                lappend found $path
            }
            lappend pending [list $cell $path]
        }
    }
    return $found
}
