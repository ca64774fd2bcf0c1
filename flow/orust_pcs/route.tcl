# ============================================================================
# route.tcl : orust_pcs detailed route and filler
# ============================================================================

source flow/common/session.tcl
source flow/common/report.tcl
source flow/orust_pcs/top_session.tcl
source flow/orust_pcs/route_checks.tcl
# The detailed route is the longest stage and runs alone, on 12 threads.
set_thread_count 12

set build   build/orust_pcs
set reports $build/reports

read_db $build/5_1_grt.odb
read_top_corners
set_top_layers

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The guides of the global route stage are kept in the database.
# The layers are those that set_top_layers gives.
detailed_route \
  -droute_end_iter      64 \
  -output_drc           $reports/5_2_route_drc.rpt \
  -verbose              1

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

set fillers {}
foreach vt $vt_flavours {
  foreach size {xp5 {}} {
    lappend fillers FILLER${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_table_placement
connect_supplies
require_supplies

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "$violations routing violations remain, see $reports/5_2_route_drc.rpt"
}

require_signal_wires [ord::get_db_block]

write_stage $build/5_2_route.odb
