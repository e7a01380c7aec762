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
# have their own M5 and M6 straps above the rails. The SRAM band draws about
# 1.5 W/mm2, which sets the mesh widths.
define_pdn_grid -name top -voltage_domains CORE -pins M9

#              grid      layer       width         spacing          pitch        offset
add_pdn_stripe -grid top -layer M1 -width 0.018                  -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018                  -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072   -pitch 5.4   -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096   -pitch 5.4   -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544   -pitch 10.8  -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6     -pitch 25.0  -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6     -pitch 25.0  -offset 5.0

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
