# ============================================================================
# pipe_hold.tcl : PIPE input hold against the rx_clk pin
# ============================================================================

source flow/common/session.tcl
source flow/common/report.tcl

set build   build/orust_lane
set reports $build/reports

read_db $build/4_2_cts.odb
read_corners {ss ff}
apply_dont_use
set_layers
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Pin-referenced hold repair
# ----------------------------------------------------------------------------

# The PHY may change the data right after its rx_clk edge at the pin, so
# every PIPE path must be longer than its register's clock insertion at the
# fast corner. Plain hold buffers slow down about 2.6 times from FF to SS and
# then break the mean-referenced 480 ps budget, so the kit's delay cells are
# put in by hand, sized to what each path still lacks.
read_constraints constraints/orust_lane.pipe_pin.sdc
estimate_parasitics -placement

# Pin-referenced setup slack exceeds the mean-referenced one by the 30 ps
# between the 480 and 450 ps budgets plus the late mean insertion at SS, so
# a delay cell goes in only where that much room remains above the floor.
source /opt/signoff/sdc.tcl
set mean_insertion [mean_clock_arrival rx_clk ss]
set frame_offset   [expr {30 + 1.05 * $mean_insertion}]
set setup_floor    10
set hold_margin    5
puts [format "rx_clk mean insertion at ss %.1f ps, frame offset %.1f ps" $mean_insertion $frame_offset]

# Delay of each cell at SS in such a chain, in ps
set delay_cells {4 90 3 75 2 62 1 45}

set pipe_inputs [get_ports {pipe_rx_data[*] pipe_rx_valid}]
set added 0
set blocked {}
for {set round 0} {$round < 10} {incr round} {
  # Paths go stale once the netlist changes, so the round is measured first
  set short {}
  foreach path [find_timing_paths -from $pipe_inputs -path_delay min -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    set endpoint [get_property $path endpoint]
    set setup    [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
    lappend short [list [get_full_name $endpoint] [expr {$hold_margin - [get_property $path slack]}] \
                     [expr {$setup - $frame_offset - $setup_floor}]]
  }

  set inserted 0
  foreach entry $short {
    lassign $entry endpoint lacking room
    set size [expr {$lacking > 30 ? 4 : $lacking > 20 ? 3 : $lacking > 12 ? 2 : 1}]
    while {$size > 0 && [dict get $delay_cells $size] > $room} {
      incr size -1
    }
    if {$size == 0} {
      dict set blocked $endpoint $lacking
      continue
    }
    insert_buffer -buffer_cell HB${size}xp67_ASAP7_75t_$vt_primary -load_pins $endpoint \
      -buffer_name pipe_delay -net_name pipe_delay_net
    incr added
    incr inserted
  }
  estimate_parasitics -placement
  if {!$inserted} break
}
puts "pipe delay cells added: $added in $round rounds"

detailed_placement
check_placement -verbose
connect_supplies
require_supplies

# ----------------------------------------------------------------------------
# Reports, pin-referenced then mean-referenced
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set summary $reports/4_3_pipe_hold.rpt
set stream [open $summary w]
puts $stream [format "%-34s %8s" "check" "slack_ps"]
puts $stream [format "%-34s %8d" "delay cells added" $added]
puts $stream [format "%-34s %8d" "paths short of setup room" [dict size $blocked]]
foreach side {min max} {
  set path [lindex [find_timing_paths -from $pipe_inputs -path_delay $side] 0]
  puts $stream [format "%-34s %8.1f" "pin-referenced $side" [get_property $path slack]]
}

read_constraints constraints/orust_lane.func.sdc
estimate_parasitics -placement
foreach side {min max} {
  set path [lindex [find_timing_paths -from $pipe_inputs -path_delay $side] 0]
  puts $stream [format "%-34s %8.1f" "mean-referenced $side" [get_property $path slack]]
}
close $stream
report_clock_slack $summary max
report_clock_slack $summary min
report_checks -from $pipe_inputs -path_delay max -digits 1 >> $summary

write_stage $build/4_3_pipe_hold.odb
