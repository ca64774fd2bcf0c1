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

# Each round repairs on the parasitics of the current global route, in
# incremental mode, so that only the nets that the repair touched are routed
# again. A fresh global route of the whole repaired design was tried after
# each round (run top_fence_grt and its rerun): it ran over 28 minutes
# without converging, against under 5 minutes for the first route, and the
# fresh routes put up to 275 ps of wire delay on flit output leaf nets, so
# the stage keeps the incremental routes. Sign-off reads slews a few ps
# above the estimate on long nets, so the design rules are repaired with a
# margin. From global route to the routed and extracted layout, worst setup
# fell by 18 ps and worst hold at FF by 3 ps (runs top_grt_fresh and
# top_route), so repair closes with 20 ps of setup and 15 ps of hold margin.
proc stamp {what} {
  puts "grt: [clock format [clock seconds] -format %H:%M:%S] $what"
  flush stdout
}

proc repair_round {round} {
  stamp "round $round: repair"
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 20
  repair_timing -hold  -hold_margin  15 -setup_margin 0 -max_buffer_percent 40
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  adopt_table_cells
  detailed_placement
  global_route -end_incremental -congestion_report_file $::reports/5_1_grt_congestion_round$round.rpt
  stamp "round $round: routed"
}

# One round only. A second round (run top_icg_grt) repaired what the first
# round's incremental route showed, setup -6.0 to +21.0 ps and hold at FF
# -38.8 to -2.1 ps, but its own incremental route then stopped with
# GRT-0183 (heap underflow during 3D maze routing) on a flit store row's
# clock net, a fault of the router's incremental mode that later releases
# recover from. What the one round leaves is repaired on the routed
# database (eco.tcl).
repair_round 1
stamp "round done"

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
