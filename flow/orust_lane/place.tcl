# ============================================================================
# place.tcl : orust_lane scan swap, placement and repair
# ============================================================================

source flow/common/session.tcl
source flow/common/scan_swap.tcl
source flow/common/spare_cells.tcl
source flow/common/report.tcl

set build   build/orust_lane
set reports $build/reports
set sdc     constraints/orust_lane.func.sdc
file mkdir $reports

read_db $build/3_pdn.odb
read_corner ss
apply_dont_use
set_layers

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set swapped [swap_scan_flops scan_en]
puts "swapped $swapped flops to scan flops"
connect_supplies

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_constraints $sdc
require_constrained
require_bounded_crossings {rx_clk core_clk} $reports/4_place_crossings.rpt

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$vt_primary

# buffer_ports passes over inputs held by case analysis, so the scan and test
# controls get their buffers here and repair_design builds the fan-out tree.
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$vt_primary \
    -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.66 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The clusters go in once the logic is spread, so that their flops can take
# the clock and scan enable of their neighbours. Legalization then moves the
# design's cells off them, and the repair below extends the scan_en tree.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
insert_spare_cells orust_lane [list [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  expr {$value / double($dbu)}
}]]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# repair_design leaves nets held by case analysis alone, so the scan and test
# control trees are built with it lifted for one more pass.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Scan enable groups
# The storage entries' scan enable nets of 60 to 84 loads read 330 ps of
# slew at FF once routed (limit 320 ps) where the placement estimate gave
# 130 ps, and the routed repair passes them over under case analysis. Each
# such net is therefore split by location into groups of at most 24
# loads, each behind a buffer of its own.
set scan_enable_loads 24
set scan_enable_nets [get_nets -of_objects [get_pins -hierarchical */SE]]
set split_groups 0
foreach net $scan_enable_nets {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend loads $pin
    }
  }
  set count [llength $loads]
  if {$count <= $scan_enable_loads} {
    continue
  }
  set placed {}
  foreach pin $loads {
    set location [[sta::sta_to_db_pin $pin] getAvgXY]
    lappend placed [list [lindex $location 1] [lindex $location 2] $pin]
  }
  set placed [lsort -real -index 0 $placed]
  set groups [expr {($count + $scan_enable_loads - 1) / $scan_enable_loads}]
  set size   [expr {($count + $groups - 1) / $groups}]
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set x 0.0
    set y 0.0
    foreach entry $group {
      set x [expr {$x + [lindex $entry 0]}]
      set y [expr {$y + [lindex $entry 1]}]
    }
    set scale [expr {double([llength $group]) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$vt_primary \
      -load_pins [lmap entry $group {lindex $entry 2}] \
      -location [list [expr {$x / $scale}] [expr {$y / $scale}]] \
      -buffer_name scan_enable_buffer_$split_groups -net_name scan_enable_group_$split_groups
    incr split_groups
  }
}
puts "scan enable groups inserted: $split_groups"

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement

# optimize_mirroring is left out, as at the top: the cells that it picks
# follow the nets' memory addresses, and the next legalization returns
# every cell to its row's orientation (run mirror_heap_case).
check_placement -verbose
connect_supplies
require_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set summary $reports/4_place_timing.rpt
file delete $summary
report_clock_slack $summary max
report_clock_slack $summary min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
tee -file $reports/4_place_area.rpt -quiet report_design_area
report_vt_share $reports/4_place_vt.rpt

write_stage $build/4_place.odb
