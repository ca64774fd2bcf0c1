# ============================================================================
# prepare.tcl : routed top with the repair's hold buffer, for route trials
# ============================================================================

# The routed repair stage up to its detailed route, with the repair itself
# replaced by the one change that it made in run release_make_signoff: a
# BUFx2 hold buffer between the trn_flush port and hold6156. Only the
# buffer's two nets lose their wires. Run from the top of the worktree.

source flow/common/session.tcl
source flow/common/report.tcl
source flow/orust_pcs/top_session.tcl
source flow/orust_pcs/route_checks.tcl
set_thread_count 4

set build   build/orust_pcs
set reports $build/reports
read_db $build/5_2_route.odb
read_top_corners
apply_dont_use
set_top_layers
set ::clock_tree_built 1
read_constraints constraints/orust_pcs.func.sdc
set block [ord::get_db_block]

remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6    0.05
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 50 -congestion_report_file $reports/eco_incremental_global.rpt

# Forced change
global_route -start_incremental
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins hold6156/A] \
  -buffer_name hold7294 -net_name net7294
set buffer [[[[$block findInst hold6156] findITerm A] getNet] getFirstOutput]
set buffer [$buffer getInst]
$buffer setOrient MX
$buffer setLocation 23544 184950
$buffer setPlacementStatus PLACED
adopt_table_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/eco_incremental_congestion.rpt

foreach iterm [$buffer getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  puts "wires removed: [$net getName]"
}
write_db $build/scratch/eco_incremental_prepared.odb
