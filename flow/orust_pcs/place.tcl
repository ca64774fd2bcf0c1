# ============================================================================
# place.tcl : orust_pcs scan swap, placement and repair
# ============================================================================

source flow/common/session.tcl
source flow/common/scan_swap.tcl
source flow/common/spare_cells.tcl
source flow/common/report.tcl
source flow/orust_pcs/table_region.tcl
set_thread_count 8

set build   build/orust_pcs
set reports $build/reports
set sdc     constraints/orust_pcs.func.sdc
file mkdir $reports

read_db $build/3_pdn.odb
read_corner ss
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty build/orust_lane/views/orust_lane_ss.lib
apply_dont_use

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform gives M8 and M9 no resistance, which stops the grid checker.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set swapped [swap_scan_flops scan_en]
puts "swapped $swapped flops to scan flops"
if {[join_table_seeds] < 3456} {
  error "correction table: fewer than 3456 registers joined its group after the swap"
}
connect_supplies

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_constraints $sdc
require_constrained
require_bounded_crossings {rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk apb_clk} \
  $reports/4_place_crossings.rpt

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

# The strip under the partitions belongs to the buffers of the ports wired
# to their south pins. Left open, it drew 20 datapath registers of the
# release run, which stretched the datapath clock gate's load box to the
# die's south edge and moved the gate (review T14). The port buffers are
# held under their pins and the rest of the strip is blocked while the
# design is spread. The blockage goes again before legalization, so that
# repair buffers on the port nets can stand next to them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set strip_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "orust_lane"} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}

proc strip_cells {strip_top} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} continue
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] < 2 * $strip_top} {
      lappend cells $inst
    }
  }
  return $cells
}

set strip_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [[$bterm getBBox] yMax] > $strip_top} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set box [$bterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]
    $inst setPlacementStatus FIRM
    lappend strip_buffers $inst
  }
}
set strip_blockage [odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $strip_top]
puts "south strip: [llength $strip_buffers] port buffers held below y [expr {double($strip_top) / $dbu}] um"

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

foreach inst $strip_buffers {
  $inst setPlacementStatus PLACED
}
odb::dbBlockage_destroy $strip_blockage
puts "south strip after global placement: [llength [strip_cells $strip_top]] cells"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters cover the band above the partitions and the strips of rows west
# of, between and east of the macro banks, the correction table's fence
# included, where they join its group. The strip under the partitions holds
# only the PIPE port buffers and gets none.
set lane_top [$core yMin]
set macros   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq "orust_lane"} {
    set lane_top [expr {max($lane_top, [$box yMax])}]
    continue
  }
  set halo  [$inst getHalo]
  set reach [expr {max([$halo xMin], [$halo xMax])}]
  set below [expr {max([$halo yMin], [$halo yMax])}]
  lappend macros [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $below}] [expr {[$box xMax] + $reach}]]
}
set macros     [lsort -integer -index 0 $macros]
set macro_base [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]]

set spare_regions [list [list [$core xMin] $lane_top [$core xMax] $macro_base]]
set west [$core xMin]
foreach macro $macros {
  lappend spare_regions [list $west $macro_base [lindex $macro 0] [$core yMax]]
  set west [lindex $macro 2]
}
lappend spare_regions [list $west $macro_base [$core xMax] [$core yMax]]
insert_spare_cells orust_pcs [lmap region $spare_regions {
  lmap value $region {expr {$value / double($dbu)}}
}]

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

# ----------------------------------------------------------------------------
# Detailed placement and setup repair
# ----------------------------------------------------------------------------

# Global placement leaves a few cells in the blocked channels beside the
# partitions, up to 85 um below the band they belong to, so the first
# legalization may move a cell that far.
adopt_table_cells
detailed_placement -max_displacement {500 400}

# flit_ready arrives 380 ps into the cycle and fans out to every port
# register of the flit output, so setup is repaired here at SS rather than
# left to the clock tree stage.
estimate_parasitics -placement
repair_timing -setup
adopt_table_cells
detailed_placement

# optimize_mirroring is left out because the cells that it picks follow the
# nets' memory addresses, so two builds from one grid database mirrored
# different cells (run repeat_place). The scan stage's legalization returns
# every cell to its row's orientation.
check_table_placement

# Registers in the strip would widen the clock gates' load boxes again
set strip_registers {}
foreach inst [strip_cells $strip_top] {
  if {[[$inst getMaster] isSequential]} {
    lappend strip_registers [$inst getName]
  }
}
puts "south strip after placement: [llength [strip_cells $strip_top]] cells"
if {[llength $strip_registers]} {
  error "registers in the south strip: [join $strip_registers {, }]"
}
connect_supplies
require_supplies

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Hard blocks
# ----------------------------------------------------------------------------

set seen {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    error "$name is turned ([$inst getOrient])"
  }
  if {![$inst isFixed]} {
    error "$name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "$name lies outside the die"
  }
  foreach other $seen {
    lassign $other other_name xmin ymin xmax ymax
    if {[$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin} {
      error "$name overlaps $other_name"
    }
  }
  lappend seen [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set summary $reports/4_place_timing.rpt
file delete $summary
report_clock_slack $summary max
report_clock_slack $summary min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
report_vt_share $reports/4_place_vt.rpt

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------

proc overlap_um2 {first second} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set width  [expr {min([$first xMax], [$second xMax]) - max([$first xMin], [$second xMin])}]
  set height [expr {min([$first yMax], [$second yMax]) - max([$first yMin], [$second yMin])}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  expr {double($width) * $height / $dbu / $dbu}
}

# Placeable area is the rows, which are already cut around every block and
# halo, less any hard blockage over them.
set placeable 0.0
foreach row [$block getRows] {
  set row_box   [$row getBBox]
  set placeable [expr {$placeable + [overlap_um2 $row_box $row_box]}]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set placeable [expr {$placeable - [overlap_um2 $row_box [$blockage getBBox]]}]
    }
  }
}

set cell_area 0.0
set tap_area  0.0
set cells     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Gaps between neighbours of one master, west to east
proc gaps {master_name} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set widths {}
  foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    lappend widths [format %.3f [expr {double([lindex $right 0] - [lindex $left 1]) / $dbu}]]
  }
  return $widths
}

set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

set report [open $reports/4_place_floorplan.rpt w]
puts $report [format "%-26s %12.3f um"  "die width"               $die_width]
puts $report [format "%-26s %12.3f um"  "die height"              $die_height]
puts $report [format "%-26s %12.1f um2" "die area"                [expr {$die_width * $die_height}]]
puts $report [format "%-26s %12.3f"     "aspect, width to height" [expr {$die_width / $die_height}]]
puts $report [format "%-26s %12s um"    "partition channels"      [join [gaps orust_lane] " "]]
puts $report [format "%-26s %12s um"    "macro gaps"              [join [gaps fakeram_256x128] " "]]
puts $report [format "%-26s %12d"       "placed cells"            $cells]
puts $report [format "%-26s %12.1f um2" "cell area"               $cell_area]
puts $report [format "%-26s %12.1f um2" "tap and endcap area"     $tap_area]
puts $report [format "%-26s %12.1f um2" "placeable area"          $placeable]
puts $report [format "%-26s %12.1f %%"  "utilization"             [expr {100 * $cell_area / $placeable}]]
puts $report [format "%-26s %12.1f %%"  "utilization with taps"   [expr {100 * ($cell_area + $tap_area) / $placeable}]]
close $report

write_stage $build/4_place.odb

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

file mkdir $build/images
save_image -area [list 0 0 $die_width $die_height] -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $build/images/4_place.png
