# ============================================================================
# scan.tcl : orust_pcs scan chains by placed location
# ============================================================================

source flow/common/session.tcl
source flow/common/scan_stitch.tcl
source flow/orust_pcs/scan_order.tcl
source flow/common/report.tcl
source flow/orust_pcs/top_session.tcl
set_thread_count 8

set build   build/orust_pcs
set reports $build/reports

read_db $build/4_place.odb
read_top_corners
apply_dont_use
set_top_layers
read_constraints constraints/orust_pcs.func.sdc

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chains 0 to 7 cut the core_clk flops into strips by x, chain 8 takes the
# apb_clk flops. The partitions' chains 9 to 20 are stitched inside them.
set core_in  {}
set core_out {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend core_in  "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
set chains [list \
  [list core_clk $core_in $core_out] \
  [list apb_clk  {scan_in[8]} {scan_out[8]}]]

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
adopt_table_cells
detailed_placement
check_table_placement
connect_supplies
require_supplies
require_constrained

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_top_timing 4_1_scan

write_stage $build/4_1_scan.odb
