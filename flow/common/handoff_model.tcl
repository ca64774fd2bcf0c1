# ============================================================================
# handoff_model.tcl : Liberty timing model of one level, one corner
# ============================================================================

source flow/common/session.tcl
set_thread_count 4

set level  $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set build  build/$level
set views  $build/views_handoff
file mkdir $views/model

read_db $build/6_final.odb
read_corner $corner

# The top times each partition by the hand-off model of the same corner.
# The flit store macros have a typical view only.
if {$level eq "orust_pcs"} {
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty build/orust_lane/views_handoff/orust_lane_$corner.lib
}

# write_timing_model adds the driving cell of the clock port to every arc,
# so the model is written from a copy of the SDC without set_driving_cell.
set stream [open constraints/$level.func.sdc]
set text [read $stream]
close $stream
set removed [regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text]
if {$removed == 0} {
  error "constraints/$level.func.sdc has no set_driving_cell line to leave out"
}
set sdc $views/model/${level}_$corner.sdc
set stream [open $sdc w]
puts -nonewline $stream $text
close $stream

set ::clock_tree_built 1
read_constraints $sdc
read_spef $views/${level}_$corner.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
