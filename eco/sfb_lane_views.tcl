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
