# ============================================================================
# floorplan.tcl: top outline, lane row, keep-out, pins and taps
# ============================================================================

source flow/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $lane_lef
read_libraries
read_verilog $build/synth.v
link_design $design

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# One row of eight lanes between the south strip (fill and probe buses) and
# the north strip (results, AXI slave, counters). The lane gap is chosen so
# that the outline is 2:1. All sizes are multiples of 0.432 um in x and
# 0.54 um in y, the site, M5 track and row-pair grids.
set lane_master  [$db findMaster sfb_lane]
set lane_width   [expr {[$lane_master getWidth]  / 1000.0}]
set lane_height  [expr {[$lane_master getHeight] / 1000.0}]

set west_strip   14.256
set east_strip   31.968
set south_strip  36.18
set north_strip  56.16
set lane_gap     1.728

set die_height   [expr {$south_strip + $lane_height + $north_strip}]
set die_width    [expr {$west_strip + 8 * $lane_width + 7 * $lane_gap + $east_strip}]
set core_margin  1.08

utl::info FLW 30 [format "outline %.3f x %.3f um, aspect %.3f" \
    $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

odb::dbStringProperty_create $block max_routing_layer $max_routing_layer

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# u_lane_0 at the west end to u_lane_7 at the east end, all unmirrored, so
# every copy sees the same pins on the same tracks.
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $lane_master} continue
    if {![regexp {^u_lane_(\d)$} [$inst getName] -> index]} {
        utl::error FLW 31 "lane instance [$inst getName] is not named u_lane_N"
    }
    set x [expr {$west_strip + $index * ($lane_width + $lane_gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $south_strip] -orientation R0
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The core's thermal and process monitor sits here: no cells, and no routing
# on M1 to M5.
set keepout {194.5 5.5 219.5 30.5}
lassign [lmap value $keepout {expr {round($value * $micron)}}] x1 y1 x2 y2

odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $x1 $y1 $x2 $y2
}

# The rows are cut around it as well, 1.08 um wider on each side, because tap
# and endcap cells follow rows and not blockages, and pdngen cuts the rails
# next to the routing blockage.
set row_halo [expr {round(1.08 * $micron)}]
set x1 [expr {$x1 - $row_halo}]
set y1 [expr {$y1 - $row_halo}]
set x2 [expr {$x2 + $row_halo}]
set y2 [expr {$y2 + $row_halo}]

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2} continue

    set site   [$row getSite]
    set width  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set west_sites [expr {($x1 - $x) / $width}]
    set east_x     [expr {$x + (($x2 - $x + $width - 1) / $width) * $width}]
    set east_sites [expr {([$box xMax] - $east_x) / $width}]
    odb::dbRow_destroy $row

    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $width
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $width
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

place_edge_pins flow/pins/sfb.pins

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

report_design_area
write_db $build/floorplan.odb
