# ============================================================================
# pipe_pin.tcl : PIPE input timing against the rx_clk pin
# ============================================================================

source flow/common/session.tcl

set build   build/orust_lane
set reports $build/reports
set corner  $::env(PIPE_PIN_CORNER)

# Latest stage that exists
foreach stage {6_final 4_3_pipe_hold 4_2_cts 4_1_scan 4_place} {
  if {[file exists $build/$stage.odb]} break
}
read_db $build/$stage.odb
read_corner $corner
set_layers

set ::clock_tree_built [expr {$stage ni {4_place 4_1_scan}}]
read_constraints constraints/orust_lane.pipe_pin.sdc
set spef $build/6_final_$corner.spef
if {$stage eq "6_final" && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set pipe_inputs [get_ports {pipe_rx_data[*] pipe_rx_valid}]
set report $reports/pipe_pin_$corner.rpt
set stream [open $report w]
puts $stream "stage $stage, corner $corner, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
if {!$::clock_tree_built} {
  puts $stream "rx_clk is ideal before the tree, so insertion is zero and the hold side shows only the data path."
}
foreach side {max min} {
  set worst ""
  foreach path [find_timing_paths -from $pipe_inputs -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $stream [format "worst %s slack %8.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $worst]
}
close $stream

report_checks -from $pipe_inputs -path_delay min -group_path_count 3 -digits 1 >> $report
report_checks -from $pipe_inputs -path_delay max -group_path_count 3 -digits 1 >> $report
