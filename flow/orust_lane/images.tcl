# ============================================================================
# images.tcl : orust_lane placement picture
# ============================================================================

set build  build/orust_lane
set images $build/images
file mkdir $images

read_db $build/4_place.odb

set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]

# Cell boxes tagged with their unit, for the KLayout script
proc box_line {kind box} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set stream [open $images/4_place.boxes w]
puts $stream [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set kind other
  regexp {^(u_[a-z]+)\.} [$inst getName] -> kind
  puts $stream [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $stream [box_line pin $box]
    }
  }
}
close $stream
