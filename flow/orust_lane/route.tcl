# ============================================================================
# route.tcl : orust_lane global and detailed routing
# ============================================================================

source flow/common/session.tcl
source flow/common/report.tcl

set build   build/orust_lane
set reports $build/reports

read_db $build/4_3_pipe_hold.odb
read_corners {ss ff}
apply_dont_use
set_layers
set ::clock_tree_built 1
read_constraints constraints/orust_lane.func.sdc

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals stay on M2 to M6, the partition's share of the stack. M1 carries
# only the cells' pins and rails.
set_global_routing_layer_adjustment M2-M6 0.25

global_route \
  -congestion_report_file $reports/5_route_congestion.rpt \
  -congestion_iterations  50 \
  -verbose

# Sign-off reads slews a few ps above the placement estimate on long nets,
# so the design rules are repaired again on routed wires with a margin.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
check_placement -verbose
connect_supplies
require_supplies

estimate_parasitics -global_routing
set summary $reports/5_route_timing.rpt
file delete $summary
report_clock_slack $summary max
report_clock_slack $summary min
report_checks -path_delay max -group_path_count 3 -digits 1 >> $summary

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules and it has no diode cell,
# so the check runs only to prove that nothing is found.
check_antennas -report_file $reports/5_route_antenna.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc      $reports/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose         1

check_antennas -report_file $reports/5_route_antenna.rpt

write_stage $build/5_route.odb
