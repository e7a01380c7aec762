# ============================================================================
# sfb_lane_views.tcl: ECO lane abstract and timing model, one corner
# ============================================================================

# The base views stage with the ECO's build folder, period and constraints
source eco/sfb_lane_eco_setup.tcl
read_db $eco_build/6_final.odb
read_libraries

# A session holds one corner: with several loaded, every model would get the
# slow corner's clock to output. The SDC leaves out the port drivers, which
# write_timing_model would count into every arc that starts at a lane pin.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_sdc eco/sfb_lane_eco.sdc
read_spef $eco_build/6_final.spef

# ----------------------------------------------------------------------------
# Input slew
# ----------------------------------------------------------------------------

# The model's checks are scalars, taken at one slew on each input. At SS that
# is the slew that the top must deliver, and every data pin carries it as its
# max_transition: taken at no slew, the view read a fill path 68 ps better
# than flat timing did (run TR2, 480 ps at the pin). FF and TT stay at no
# slew, the safe side for hold.
set view_slew [dict get {slow 100 typical 0 fast 0} $corner]
set_input_transition $view_slew [all_inputs -no_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set views $eco_build/views
file mkdir $views
set library $views/${design}_$corner_tag.lib

write_timing_model -library_name ${design}_$corner_tag -cell_name $design $library

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# ----------------------------------------------------------------------------
# Input checks with on-chip variation
# ----------------------------------------------------------------------------

# As in flow/views.tcl, which gained this section after this script was
# written from it. Without it, run TE2's ECO top read setup +3.0 ps at SS on
# the ECO lane's views while flat timing of the same netlists read -14.2 ps
# (u_fill_demux/lane_fill_data[132] into u_lane_7).

# write_timing_model takes an input's setup and hold check at nominal delays
# on both sides, while the lane's own timing, as flat timing, takes the late
# derate on the data and the early one on the clock (for hold the other way
# round). A data input and its register's clock both run about 240 ps inside
# the lane, so the view lost about 24 ps on each side: TR8's model gave
# fill_data[12] a setup of 11.8 ps where the lane's own timing gives 35.6 ps,
# and the top's flow read its fill path into u_lane_7 at +5 ps while flat
# timing read -13.1 ps. The output arcs keep their values: the top's
# derates apply to the model's clock to output arcs as to any cell's.
#
# Each data input's checks are taken from the lane's own timing in this
# session: input delay 0 at the pin, no clock uncertainty (the top adds its
# own) and no output ends, so that for a rising or falling input the worst
# check's slack S gives a setup of (period - S) and a hold of -S.
#
# The ECO views give each check as a table over the input's own transition
# (constrained_pin_transition), taken at each of the transitions below, where
# the base views give one scalar taken at the SS pin limit of 100 ps. The
# top's wires reach the lane pins well inside that limit: on run TE3 the
# fill wire into u_lane_7 reached its pin at 24.5 ps, and the scalar read
# that path 16 ps worse than flat timing of the same netlists did. The SS
# pins keep their max_transition of 100 ps, so the top never reads the table
# beyond its last point there.
set check_transitions {5 20 40 70 100}

proc check_values {port edge period} {
    set values {}
    foreach {check delay} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths -${edge}_from $port -path_delay $delay \
                         -group_path_count 1 -endpoint_path_count 1] {
            if {![$end is_check] && ![$end is_gated_clock]} continue
            set slack [sta::time_sta_ui [$end slack]]
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
        if {$worst eq ""} {
            lappend values ""
        } else {
            lappend values [expr {$check eq "setup" ? $period - $worst : -$worst}]
        }
    }
    return $values
}

set period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold  0 [get_clocks clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# Values of each check, a list over check_transitions, keyed by pin, check
# type and edge
set tables [dict create]
foreach transition $check_transitions {
    set_input_transition $transition [all_inputs -no_clocks]
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            lassign [check_values $port $edge $period] setup hold
            foreach {type value} [list setup_rising $setup hold_rising $hold] {
                dict lappend tables [list $name $type $edge] $value
            }
        }
    }
}
set_input_transition $view_slew [all_inputs -no_clocks]

set file [open $library]
set text [read $file]
close $file

# One scalar constraint group inside a pin's block: from its name to its
# closing brace, within the pin's block and its timing group of the given
# type. Returns the first and last index of the group, or nothing.
proc constraint_place {text pin type edge} {
    set start [string first "pin(\"$pin\") \{" $text]
    if {$start < 0} { return {} }
    set next [string first "pin(\"" $text [expr {$start + 5}]]
    if {$next < 0} { set next [string length $text] }
    set at [string first "timing_type : $type;" $text $start]
    if {$at < 0 || $at > $next} { return {} }
    set open [string first "${edge}_constraint(scalar)" $text $at]
    if {$open < 0 || $open > $next} { return {} }
    set close [string first "\}" $text $open]
    if {$close < 0 || $close > $next} { return {} }
    return [list $open $close]
}

# The scalar's value, for the report
proc constraint_scalar {text place} {
    set group [string range $text {*}$place]
    if {![regexp {values\("([^"]+)"\)} $group -> value]} { return "" }
    return $value
}

set template sfb_input_transition
set index_text [join [lmap t $check_transitions {format %.5f $t}] ", "]
set replaced 0
set unmatched {}
set incomplete {}
set shift_sum 0.0
set shift_count 0
set scalar_sum 0.0
set table_sum 0.0
set low_count 0
dict for {key values} $tables {
    lassign $key name type edge
    set known [lsearch -all -inline -not -exact $values ""]
    if {![llength $known]} continue
    if {[llength $known] != [llength $check_transitions]} {
        lappend incomplete $key
        continue
    }
    set place [constraint_place $text $name $type $edge]
    if {![llength $place]} {
        lappend unmatched $key
        continue
    }
    set old [constraint_scalar $text $place]
    set value_text [join [lmap v $values {format %.5f $v}] ", "]
    set group "${edge}_constraint($template) \{\n          index_1(\"$index_text\");\n          values(\"$value_text\");\n        \}"
    set text [string replace $text {*}$place $group]
    incr replaced
    # The table's point at the view's own transition against the scalar
    # that write_timing_model gave there, and its point at 20 ps
    set at_view [lsearch -exact $check_transitions $view_slew]
    if {$old ne "" && $at_view >= 0} {
        set shift_sum [expr {$shift_sum + [lindex $values $at_view] - $old}]
        incr shift_count
    }
    if {$type eq "setup_rising"} {
        set scalar_sum [expr {$scalar_sum + [lindex $values end]}]
        set table_sum  [expr {$table_sum + [lindex $values 1]}]
        incr low_count
    }
}
if {[llength $incomplete]} {
    utl::error FLW 127 "[llength $incomplete] input checks found by timing at some transitions and not at others: [lrange $incomplete 0 4]"
}
if {[llength $unmatched]} {
    utl::error FLW 124 "[llength $unmatched] input checks found by timing have no arc in the model: [lrange $unmatched 0 4]"
}
if {$replaced == 0} {
    utl::error FLW 125 "no input check of the model was replaced"
}

# The template goes ahead of the first cell
set cell_at [string first "\n  cell (" $text]
if {$cell_at < 0} {
    set cell_at [string first "\n  cell(" $text]
}
if {$cell_at < 0} {
    utl::error FLW 128 "$library: no cell group found for the template"
}
set text [string replace $text $cell_at $cell_at \
    "\n  lu_table_template($template) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index_text\");\n  \}\n"]

utl::info FLW 126 [format "%d input checks taken from the lane's timing with its derates, as tables over %s ps of input transition" \
    $replaced [join $check_transitions ", "]]
if {$shift_count} {
    utl::info FLW 166 [format "at %s ps, the model's own transition, the tables are %.1f ps tighter than its scalars on average" \
        $view_slew [expr {$shift_sum / $shift_count}]]
}
if {$low_count} {
    utl::info FLW 129 [format "setup checks on average: %.1f ps at %s ps, %.1f ps at %s ps of input transition" \
        [expr {$scalar_sum / $low_count}] [lindex $check_transitions end] \
        [expr {$table_sum / $low_count}] [lindex $check_transitions 1]]
}

set file [open $library w]
puts -nonewline $file $text
close $file

# ----------------------------------------------------------------------------
# Register insertion
# ----------------------------------------------------------------------------

# The top balances a lane's registers as one group against its own, so the
# view's clock tree path is the registers' mean insertion from the clk pin.
# write_timing_model gives the SRAMs' earliest and the latest register's,
# which set the lanes 31 ps early in flat timing (run TR2).
# Nominal delays, as write_timing_model gives the tree
unset_timing_derate

set insertion [dict create rise 0.0 fall 0.0]
set registers 0
foreach pin [all_registers -clock_pins] {
    if {![string match {[SD]*F*} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    foreach edge {rise fall} {
        dict set insertion $edge [expr {[dict get $insertion $edge] + [get_property $pin arrival_max_$edge]}]
    }
    incr registers
}
if {$registers == 0} {
    utl::error FLW 120 "no register clock pin found for the insertion"
}
# A fall arrival counts from the falling edge, at half the period
set fall_edge [expr {[get_property [get_clocks clk] period] / 2.0}]
dict set insertion rise [expr {[dict get $insertion rise] / $registers}]
dict set insertion fall [expr {[dict get $insertion fall] / $registers - $fall_edge}]
utl::info FLW 121 [format "register insertion at %s: %.1f ps rise, %.1f ps fall, %d registers" \
    $corner_tag [dict get $insertion rise] [dict get $insertion fall] $registers]

# ----------------------------------------------------------------------------
# Model edits
# ----------------------------------------------------------------------------

# Clock tree path and pin limits into the model
set file [open $library]
set text [read $file]
close $file

set tree_paths 0
foreach type {min_clock_tree_path max_clock_tree_path} {
    foreach edge {rise fall} {
        set pattern "(timing_type : $type;.*?cell_$edge\\(scalar\\) .\\s*values\\(\")\[-0-9.eE+\]+(\")"
        incr tree_paths [regsub $pattern $text [format {\1%.5f\2} [dict get $insertion $edge]] text]
    }
}
if {$tree_paths != 4} {
    utl::error FLW 122 "$library: $tree_paths of 4 clock tree path values replaced"
}

if {$view_slew > 0} {
    set limited [regsub -all {(pin\("[^"]+"\) \{\n(\s*)direction : input;\n)(?!\s*clock : true;)} $text \
                     "\\1\\2max_transition : $view_slew;\n" text]
    utl::info FLW 123 "$limited data pins limited to $view_slew ps"
}

set file [open $library w]
puts -nonewline $file $text
close $file

puts "\n== Clock latency in the lane, $corner_tag"
report_clock_latency -digits 1
