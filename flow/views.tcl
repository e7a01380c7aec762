# ============================================================================
# views.tcl: routed lane abstract and timing model, one corner
# ============================================================================

source flow/setup.tcl
read_db $build/6_final.odb
read_libraries

# A session holds one corner: with several loaded, every model would get the
# slow corner's clock to output. The SDC leaves out the port drivers, which
# write_timing_model would count into every arc that starts at a lane pin.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_spef $build/6_final.spef

set views $build/views
file mkdir $views

write_timing_model -library_name ${design}_$corner_tag -cell_name $design $views/${design}_$corner_tag.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

puts "\n== Clock latency in the model, $corner_tag"
report_clock_latency -digits 1
