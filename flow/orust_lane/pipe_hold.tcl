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
# fast corner. That delay also counts at SS against the 480 ps budget, and
# LVT and RVT buffers slow down about 2.6 times from FF to SS. The PIPE paths
# are therefore built from SLVT cells, which slow down least, and the kit's
# delay cells are put in by hand, sized to what each path still lacks. This
# takes about 4% of the lane's cells to SLVT, against a limit of 35%.
read_constraints constraints/orust_lane.pipe_pin.sdc

# Buffers already on the PIPE paths, the port buffers among them
set block [ord::get_db_block]
set db    [ord::get_db]
set pipe_buffers {}
foreach port [get_ports {pipe_rx_data[*] pipe_rx_valid}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(L|R)$} $master -> cell]} break
    $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]
    lappend pipe_buffers [$inst getName]
    set net [[$inst findITerm Y] getNet]
  }
}
puts "PIPE buffers moved to SLVT: [llength $pipe_buffers]"
estimate_parasitics -placement

# Pin-referenced setup slack exceeds the mean-referenced one by the 30 ps
# between the 480 and 450 ps budgets plus the late mean insertion at SS, so
# a delay cell goes in only where that much room remains above the floor.
# The floor covers the loss from placement to sign-off's extraction, which
# reached 27.8 ps on one PIPE path of the routed lane.
source /opt/signoff/sdc.tcl
set mean_insertion [mean_clock_arrival rx_clk ss]
set frame_offset   [expr {30 + 1.05 * $mean_insertion}]
set setup_floor    32
set hold_margin    5
puts [format "rx_clk mean insertion at ss %.1f ps, frame offset %.1f ps" $mean_insertion $frame_offset]

# Delay of each cell at SS in such a chain, in ps
set delay_cells {4 70 3 58 2 48 1 36}

set pipe_inputs [get_ports {pipe_rx_data[*] pipe_rx_valid}]
set added 0
set blocked {}
for {set round 0} {$round < 10} {incr round} {
  # Paths go stale once the netlist changes, so the round is measured first
  set found {}
  foreach path [find_timing_paths -from $pipe_inputs -path_delay min -group_path_count 100 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set short {}
  foreach {endpoint slack} $found {
    set room [expr {[get_property [get_pins $endpoint] slack_max] - $frame_offset - $setup_floor}]
    lappend short [list $endpoint [expr {$hold_margin - $slack}] $room]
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
    insert_buffer -buffer_cell HB${size}xp67_ASAP7_75t_SL -load_pins $endpoint \
      -buffer_name pipe_delay -net_name pipe_delay_net
    incr added
    incr inserted
  }
  estimate_parasitics -placement
  if {!$inserted} break
}
puts "pipe delay cells added: $added in $round rounds"

# ----------------------------------------------------------------------------
# Mean-referenced repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set pipe_hold_paths {}
foreach side {min max} {
  set path [lindex [find_timing_paths -from $pipe_inputs -path_delay $side] 0]
  dict set pipe_hold_paths $side [get_property $path slack]
}

# The PIPE cells stay as they are, or setup repair would take them out again.
set pipe_cells [concat [get_cells $pipe_buffers] [get_cells pipe_delay*]]
set_dont_touch $pipe_cells
read_constraints constraints/orust_lane.func.sdc
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -hold -hold_margin 10 -setup_margin 0
set_case_analysis 0 [get_ports {scan_en test_mode}]
unset_dont_touch $pipe_cells

# Hold buffers that the repair put on a PIPE path would spend the setup
# floor, and the path already meets hold against the pin, so they go again.
set extra {}
foreach port [get_ports {pipe_rx_data[*] pipe_rx_valid}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![regexp {^(BUFx\d+f?|HB\dxp67)_} [[$inst getMaster] getName]]} continue
      if {[lsearch -exact $pipe_buffers $name] < 0 && ![string match pipe_delay* $name]} {
        lappend extra $name
      }
      set next [[$inst findITerm Y] getNet]
    }
    set net $next
  }
}
puts "hold buffers taken off PIPE paths: [llength $extra]"
if {[llength $extra]} {
  remove_buffers {*}$extra
}

detailed_placement
check_placement -verbose
connect_supplies
require_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set summary $reports/4_3_pipe_hold.rpt
set stream [open $summary w]
puts $stream [format "%-34s %8s" "check" "value"]
puts $stream [format "%-34s %8d" "delay cells added" $added]
puts $stream [format "%-34s %8d" "paths short of setup room" [dict size $blocked]]
foreach side {min max} {
  puts $stream [format "%-34s %8.1f" "pin-referenced $side, before repair" [dict get $pipe_hold_paths $side]]
}
foreach side {min max} {
  set path [lindex [find_timing_paths -from $pipe_inputs -path_delay $side] 0]
  puts $stream [format "%-34s %8.1f" "mean-referenced $side" [get_property $path slack]]
}
close $stream
report_clock_slack $summary max
report_clock_slack $summary min
report_checks -from $pipe_inputs -path_delay max -digits 1 >> $summary
report_checks -path_delay min -group_path_count 3 -digits 1 >> $summary

write_stage $build/4_3_pipe_hold.odb
