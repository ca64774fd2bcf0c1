# ============================================================================
# route.tcl : orust_lane global and detailed routing
# ============================================================================

source flow/common/session.tcl
source flow/common/report.tcl

set build   build/orust_lane
set reports $build/reports

read_db $build/4_3_pipe_hold.odb
read_corners {ss ff}
apply_dont_use
set_layers
set ::clock_tree_built 1
read_constraints constraints/orust_lane.func.sdc

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals stay on M2 to M6, the partition's share of the stack. M1 carries
# only the cells' pins and rails.
set_global_routing_layer_adjustment M2-M6 0.25

global_route \
  -congestion_report_file $reports/5_route_congestion.rpt \
  -congestion_iterations  50 \
  -verbose

# ----------------------------------------------------------------------------
# PIPE setup on routed wires
# ----------------------------------------------------------------------------

# Routed wires slow some PIPE paths beyond the floor that the delay cells
# were sized with. Where such a path still meets hold against the pin at FF
# by more than a delay cell's own FF delay plus 3 ps, that cell is taken out,
# the smallest first, one a round.
set pipe_inputs [get_ports {pipe_rx_data[*] pipe_rx_valid}]
set pipe_setup_target 15.0
set pipe_hold_margin  3.0
set trimmed {}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  set tight {}
  foreach path [find_timing_paths -from $pipe_inputs -path_delay max -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $pipe_setup_target] {
    lappend tight [get_full_name [get_property $path endpoint]]
  }
  if {![llength $tight]} break

  read_constraints constraints/orust_lane.pipe_pin.sdc
  set removable {}
  foreach endpoint $tight {
    set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
    set hold [get_property $path slack]
    set best ""
    set best_delay inf
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[string match pipe_delay* $cell] && [get_property $pin direction] eq "output" && $previous ne ""} {
        set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
        if {$delay < $best_delay} {
          set best $cell
          set best_delay $delay
        }
      }
      set previous $point
    }
    if {$best ne "" && $hold - $best_delay > $pipe_hold_margin} {
      lappend removable $best
    }
  }
  read_constraints constraints/orust_lane.func.sdc
  if {![llength $removable]} break
  puts "PIPE delay cells taken out: $removable"
  lappend trimmed {*}$removable
  remove_buffers {*}$removable
}
puts "PIPE delay cells taken out on routed wires: [llength $trimmed]"

# ----------------------------------------------------------------------------
# Design rules on routed wires
# ----------------------------------------------------------------------------

# Sign-off reads slews a few ps above the placement estimate on long nets,
# so the design rules are repaired again on routed wires with a margin.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
check_placement -verbose
connect_supplies
require_supplies

estimate_parasitics -global_routing
set summary $reports/5_route_timing.rpt
file delete $summary
report_clock_slack $summary max
report_clock_slack $summary min
report_checks -path_delay max -group_path_count 3 -digits 1 >> $summary

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules and it has no diode cell,
# so the check runs only to prove that nothing is found.
check_antennas -report_file $reports/5_route_antenna.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc      $reports/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose         1

check_antennas -report_file $reports/5_route_antenna.rpt

write_stage $build/5_route.odb
