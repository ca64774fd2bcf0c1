# ============================================================================
# scan.tcl : orust_lane scan chains by placed location
# ============================================================================

source flow/common/session.tcl
source flow/common/scan_stitch.tcl
source flow/common/report.tcl

set build   build/orust_lane
set reports $build/reports

read_db $build/4_place.odb
read_corner ss
apply_dont_use
set_layers
read_constraints constraints/orust_lane.func.sdc

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chains 0 and 1 split the rx_clk flops between the west and east halves,
# chain 2 takes every core_clk flop. SDFH has only QN, so each stage
# inverts the shifted data.
set chains {
  {rx_clk   {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}}
  {core_clk {scan_in[2]}            {scan_out[2]}}
}
set listing [stitch_scan_chains $chains BUFx2_ASAP7_75t_$vt_primary 4.0 $reports/4_1_scan_chains.rpt]
foreach chain $listing {
  lassign $chain in_port out_port clock_port names
  puts [format "%-12s %-12s %-9s %5d flops" $in_port $out_port $clock_port [llength $names]]
}

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
connect_supplies
require_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set summary $reports/4_1_scan_timing.rpt
file delete $summary
report_clock_slack $summary max
report_clock_slack $summary min

write_stage $build/4_1_scan.odb
