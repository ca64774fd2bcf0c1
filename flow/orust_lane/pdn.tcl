# ============================================================================
# pdn.tcl : orust_lane power grid, rails to M6 pins
# ============================================================================

source flow/common/session.tcl

set build build/orust_lane

read_db $build/2_floorplan.odb
connect_supplies

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

set_voltage_domain -name CORE -power VDD -ground VSS

# M6 straps are the supply pins that the top joins from M7.
define_pdn_grid -name lane -voltage_domains CORE -pins M6

add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage $build/3_pdn.odb
