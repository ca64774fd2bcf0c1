# ============================================================================
# views.tcl : orust_lane abstract and timing model, one corner
# ============================================================================

source flow/common/session.tcl

set build  build/orust_lane
set views  $build/views
set corner $::env(VIEW_CORNER)
file mkdir $views

read_db $build/6_final.odb
read_corner $corner

# write_timing_model folds the clock port's driving cell into every arc, so
# the model is written from a copy of the SDC without set_driving_cell.
set stream [open constraints/orust_lane.func.sdc]
set text [read $stream]
close $stream
regsub -all -line {^set_driving_cell.*$} $text {} text
set sdc $views/orust_lane_$corner.sdc
set stream [open $sdc w]
puts -nonewline $stream $text
close $stream

# Routed parasitics and the built tree, so that the model carries the real
# insertion delay of both clocks.
set ::clock_tree_built 1
read_constraints $sdc
read_spef $build/6_final.spef

write_timing_model -library_name orust_lane_$corner -cell_name orust_lane $views/orust_lane_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/orust_lane.lef
}
