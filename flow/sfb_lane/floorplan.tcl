# ============================================================================
# floorplan.tcl: lane outline, banks, pins and taps
# ============================================================================

source flow/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_libraries
read_verilog $build/synth.v
link_design $design

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Sized for 53% utilization with scan and a 12% repair allowance (see the
# floorplan notes). Width and height are multiples of 0.432 um (site and M5
# track) and 1.08 um (four rows), so the top can place the lane on its grid.
set lane_width   76.464
set lane_height  243.00
set core_margin  1.08

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $lane_width $lane_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$lane_width - $core_margin}] [expr {$lane_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

odb::dbStringProperty_create $block max_routing_layer $max_routing_layer

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Coordinate banks stand above the full-width region and value banks above
# them, at the lane's west and east edges. The west column is mirrored so
# every bank's pins (on its west side) face the logic column between them.
# Stacked banks stand one 1.08 um gap (four rows) apart: abutted, their M4
# pin and obstruction shapes broke the M4 spacing rule (run R1).
set sram_width   16.72
set sram_height  84.0
set bank_gap     1.08
set value_top    [expr {$lane_height - $core_margin}]
set value_y      [expr {$value_top - $sram_height}]
set coord_y      [expr {$value_y - $sram_height - $bank_gap}]
set west_x       $core_margin
set east_x       [expr {$lane_width - $core_margin - $sram_width}]

#   name pattern                 x         y         orientation
set bank_places [list \
    *coord*bank*0*/u_macro       $west_x   $coord_y  MY \
    *coord*bank*1*/u_macro       $east_x   $coord_y  R0 \
    *value*bank*0*/u_macro       $west_x   $value_y  MY \
    *value*bank*1*/u_macro       $east_x   $value_y  R0]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend banks $inst
    }
}
if {[llength $banks] != 4} {
    utl::error FLW 10 "expected 4 banks, found [llength $banks]"
}

foreach {pattern x y orientation} $bank_places {
    set matched [lsearch -all -inline -glob [lmap inst $banks {$inst getName}] $pattern]
    if {[llength $matched] != 1} {
        utl::error FLW 11 "bank pattern $pattern matches [llength $matched] banks"
    }
    place_macro -macro_name [lindex $matched 0] -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

place_edge_pins flow/pins/sfb_lane.pins

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

report_design_area
write_db $build/floorplan.odb
