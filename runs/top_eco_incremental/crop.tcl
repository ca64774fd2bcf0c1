# ============================================================================
# crop.tcl : prepared top cut down to its north-east corner
# ============================================================================

# Every cell whose centre lies outside the window is removed, and every
# signal net left without a pin. The die, its global-routing cells and the
# kept wires stay as they are, so the detailed router tiles the die into
# the same windows as on the whole top, while the empty ones cost it little.
# A route of the whole top needs about 19 GB, over this trial's share of
# the machine. Removing a cell leaves the guides of its nets short of the
# pins that remain (DRT-0222), so the cut design is routed globally again.

source flow/common/session.tcl
set build build/orust_pcs
read_db $build/scratch/eco_incremental_prepared.odb
set block [ord::get_db_block]
set um    [$block getDbUnitsPerMicron]

set window [lmap value {176 168 203.58 186.3} {expr {round($value * $um)}}]
lassign $window x0 y0 x1 y1
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# A net that lost some of its pins loses its wires too, since they would
# end on pins that are gone, and is routed again in every trial. A net left
# with one pin keeps no guides either.
set nets 0
set cut  0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins == 0} {
    odb::dbNet_destroy $net
    incr nets
    continue
  }
  if {$pins < [dict get $pins_before [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cut
  }
  if {$pins == 1} {
    $net clearGuides
  }
}
puts "cells removed: $removed, nets removed: $nets, nets cut: $cut, cells left: [llength [$block getInsts]]"

# Global route of what is left
set_cmd_units -time ns -capacitance pF -current mA -voltage V -resistance kOhm -distance um
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6    0.05
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 50
write_db $build/scratch/eco_incremental_cropped.odb
