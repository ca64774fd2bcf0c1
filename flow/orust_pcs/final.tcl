# ============================================================================
# final.tcl : orust_pcs extraction, final reports and views
# ============================================================================

source flow/common/session.tcl
source flow/common/report.tcl
source flow/orust_pcs/top_session.tcl
set_thread_count 8

set build   build/orust_pcs
set reports $build/reports
set sdc     constraints/orust_pcs.func.sdc

read_db $build/5_3_eco.odb
read_top_corners
set_top_layers

set ::clock_tree_built 1
read_constraints $sdc

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Database, DEF and netlist come before extraction, which drops the
# router's patches from the database.
write_stage   $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v
write_sdc     $build/6_final.sdc

# The kit has one set of extraction rules, which both corners read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_top_timing 6_final
report_vt_share $reports/6_final_vt.rpt

set stream [open $reports/6_final_clocks.rpt w]
close $stream
report_clock_latency -include_internal_latency >> $reports/6_final_clocks.rpt
report_clock_skew -setup >> $reports/6_final_clocks.rpt
report_clock_skew -hold  >> $reports/6_final_clocks.rpt

# Two corners are loaded, so the late arrivals are those of SS.
report_clock_arrivals $reports/6_final_arrivals.rpt ss

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build/images
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $build/images/6_final.png
