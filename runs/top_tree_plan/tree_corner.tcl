# ============================================================================
# tree_corner.tcl : core_clk arrivals of a tree-stage database at one corner
# ============================================================================
#
# Analysis only, not part of the flow. Reads the tree-stage database that
# TREE_DB names with the one corner that TREE_CORNER names (ss or ff), the
# top's constraints and placement parasitics, and writes the flow's arrival
# table to TREE_REPORT. Run from the project's root.
source flow/common/session.tcl
source flow/common/report.tcl
source flow/orust_pcs/top_session.tcl
set_thread_count 1

set corner $::env(TREE_CORNER)
read_db $::env(TREE_DB)
read_corner $corner
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lane_views/orust_lane_$corner.lib
set_top_layers
set ::clock_tree_built 1
read_constraints constraints/orust_pcs.func.sdc
estimate_parasitics -placement
report_clock_arrivals $::env(TREE_REPORT) $corner
