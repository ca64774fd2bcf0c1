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
remove_table_fence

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

# One round repairs on the parasitics of the last fresh global route, in
# incremental mode, and then routes the whole design again from the
# repaired placement. After an incremental route, one flit store leaf read
# 107 ps later at FF than after a fresh global route of the same placement,
# which put it 7 ps after its placement estimate; so the guides that the
# detailed router follows, and the reports below, come from a fresh route.
# Sign-off reads slews a few ps above the estimate on long nets, so the
# design rules are repaired with a margin. From global route to the routed
# and extracted layout, worst setup fell by 18 ps and worst hold at FF by
# 3 ps (runs top_grt_fresh and top_route), so repair closes with 20 ps of
# setup and 15 ps of hold margin.
proc repair_round {round} {
  global reports
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 20
  repair_timing -hold  -hold_margin  15 -setup_margin 0 -max_buffer_percent 40
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  adopt_table_cells
  detailed_placement
  global_route -end_incremental
  global_route \
    -congestion_iterations  50 \
    -congestion_report_file $reports/5_1_grt_congestion_round$round.rpt
}

# The first round's fresh route left setup at -43.7 ps (SS) on the flit
# store's head entry read and hold at -16.5 ps (FF) on scan hops whose
# nets the incremental route had read shorter, so a second round repairs
# what the fresh route shows.
repair_round 1
repair_round 2

check_table_placement
connect_supplies
require_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_top_timing 5_1_grt
report_vt_share $reports/5_1_grt_vt.rpt

write_stage $build/5_1_grt.odb
