# ============================================================================
# grt.tcl : orust_pcs global route and post-route repair
# ============================================================================

source flow/common/session.tcl
source flow/common/report.tcl
source flow/orust_pcs/top_session.tcl
set_thread_count 8

set build   build/orust_pcs
set reports $build/reports
set sdc     constraints/orust_pcs.func.sdc

read_db $build/4_2_cts.odb
read_top_corners
apply_dont_use
set_top_layers

set ::clock_tree_built 1
read_constraints $sdc

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M8 and M9 carry the bump mesh only, so signals stop at M7. The flit store
# macros block M1 to M4, so a net that crosses a macro column horizontally
# has only M6 there. M6 holds no cell pins, so it is derated by 5% only.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6    0.05
set_routing_layers -signal M2-M7 -clock M4-M7

global_route \
  -congestion_iterations       50 \
  -congestion_report_file      $reports/5_1_grt_congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

# Sign-off reads slews a few ps above the estimate on long nets, so the
# design rules are repaired with a margin.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5
repair_timing -hold  -hold_margin  10 -setup_margin 0 -max_buffer_percent 40
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair.rpt

check_placement -verbose
connect_supplies
require_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_top_timing 5_1_grt
report_vt_share $reports/5_1_grt_vt.rpt

write_stage $build/5_1_grt.odb
