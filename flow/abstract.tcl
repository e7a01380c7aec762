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

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
