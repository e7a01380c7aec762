# ============================================================================
# pdn.tcl: top power mesh, M9 down to the lanes' M6 pins
# ============================================================================

source flow/setup.tcl
read_db $build/scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Mesh and strip grid
# ----------------------------------------------------------------------------

# The bumps feed M9 at a 50 um pitch for each rail. M8 and M9 spread that
# over the block, M7 carries it down onto the lanes' M6 straps, and the strips
# have their own M5 and M6 straps above the rails. M8 and M9 carry no signals,
# so their pairs stand every 12.5 um. At 25 um the mesh alone dropped up to
# 8 mV under the lanes.
define_pdn_grid -name top -voltage_domains CORE -pins M9

set block      [ord::get_db_block]
set micron     [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_x     [expr {[$core xMin] / double($micron)}]
set core_y     [expr {[$core yMin] / double($micron)}]

# Bump lines
# An M8 and an M9 pair runs along every row and column of bumps, VSS just
# below or west of the bump's centre and VDD just above or east of it, so each
# 16 um pad lies over the crossing of its own net's M8 and M9.
set mesh_width 1.6
set mesh_pitch [expr {$bump_pitch / 4}]
lassign [bump_origin $block] bump_x bump_y
set m9_offset  [expr {fmod($bump_x - $mesh_width - $core_x, $mesh_pitch)}]
set m8_offset  [expr {fmod($bump_y - $mesh_width - $core_y, $mesh_pitch)}]

# Lane centre lines
# The IR solver takes a block's current at the centre of each of its pin
# shapes, which for a lane is the middle of every M6 strap. An M7 pair
# therefore runs along each lane's centre line, VSS west and VDD east, and the
# M7 pitch is an eighth of the lane pitch so that every lane sees the same
# straps. With the centre 5 um from the nearest M7, the lane's M6 alone
# dropped up to 4.4 mV.
set lane_x     {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sfb_lane"} {
        lappend lane_x [expr {[lindex [$inst getLocation] 0] / double($micron)}]
    }
}
set lane_x     [lsort -real $lane_x]
set lane_width [expr {[[[$block findInst u_lane_0] getMaster] getWidth] / double($micron)}]
set m7_width   0.544
set m7_pitch   [expr {([lindex $lane_x 1] - [lindex $lane_x 0]) / 8}]
set m7_centre  [expr {[lindex $lane_x 0] + $lane_width / 2 - $m7_width}]
set m7_offset  [expr {fmod($m7_centre - $core_x, $m7_pitch)}]

#              grid      layer       width         spacing          pitch          offset
add_pdn_stripe -grid top -layer M1 -width 0.018                  -pitch 0.54        -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018                  -pitch 0.54        -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072   -pitch 5.4         -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096   -pitch 5.4         -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544   -pitch $m7_pitch   -offset $m7_offset -starts_with GROUND
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6     -pitch $mesh_pitch -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6     -pitch $mesh_pitch -offset $m9_offset -starts_with GROUND

# V6 and V8 arrays at pdngen's default pitch break the deck's cut spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# A lane's supply pins are its M6 straps. The top's M7 straps cross them.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells sfb_lane -halo {1 1 1 1}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/grid.odb
