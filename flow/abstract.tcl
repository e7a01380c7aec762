# ============================================================================
# abstract.tcl: lane LEF abstract and Liberty model, one corner
# ============================================================================

source flow/setup.tcl
read_db $build/placed.odb
read_libraries

# write_timing_model would count an input driver into every arc, which makes
# the top read hold at the lane's pins too optimistically.
set ::env(TIMING_VIEW) 1
read_sdc constraints/$design.func.sdc
set_flow_parasitics
estimate_parasitics -placement

set model $build/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# Clock tree paths to zero
# The placed lane has no tree, so its gated clock nets are unbuffered and
# the model's clock tree path reads about 800 ps. With ideal clocks the top
# subtracts that path from every output arc, which made lane outputs look
# 640 ps early. The arcs here are the lane's own ideal-clock timing, so the
# paths are set to 0 to match them.
set file [open $model]
set text [read $file]
close $file
set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
set count [regsub -all $pattern $text {\10.0\20.0} text]
if {$count != 2} {
    utl::error FLW 80 "expected 2 clock tree paths in $model, found $count"
}
set file [open $model w]
puts -nonewline $file $text
close $file

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
