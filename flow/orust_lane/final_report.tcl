# ============================================================================
# final_report.tcl : orust_lane routed timing and clocks, one corner
# ============================================================================

source flow/common/session.tcl
source flow/common/report.tcl

set build   build/orust_lane
set reports $build/reports
set corner  $::env(REPORT_CORNER)

read_db $build/6_final.odb
read_corner $corner
set ::clock_tree_built 1
read_constraints constraints/orust_lane.func.sdc
read_spef $build/6_final.spef

set summary $reports/6_final_$corner.rpt
file delete $summary
report_clock_slack $summary max
report_clock_slack $summary min
report_clock_arrivals $summary

set stream [open $summary a]
puts $stream ""
close $stream
tee -file $summary -append -quiet report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/6_final_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/6_final_${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_${corner}_electrical.rpt
