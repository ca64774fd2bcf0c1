# ============================================================================
# floorplan.tcl : orust_lane outline, pins and tap cells
# ============================================================================

source flow/common/session.tcl

set build   build/orust_lane
set reports $build/reports
file mkdir $reports

read_kit_lefs
read_corner ss
read_verilog $build/1_synth.v
link_design orust_lane

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set utilization 0.58
set aspect      2.0
set margin      1.08

# Size for the netlist as it will be placed, with every DFFHQN already
# swapped for its SDFH twin.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set core_area   [expr {$cell_area / $utilization}]
set core_width  [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set row_count   [expr {int(ceil($core_area / $core_width / $row_height))}]
set row_count   [expr {$row_count + $row_count % 2}]
set core_height [expr {$row_count * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bits of a bus in index order, scalars as they are.
proc ports_like {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend found [list $name $index]
    }
  }
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] {lindex $entry 0}]
}

# Spread the pins evenly over the core's width on M5 tracks, in list order.
proc place_edge {names edge} {
  global margin core_width die_height
  set track_pitch  0.048
  set track_offset 0.012
  set pin_length   0.2
  set count [llength $names]
  set step  [expr {$core_width / $count}]
  set y [expr {$edge eq "south" ? $pin_length / 2 : $die_height - $pin_length / 2}]
  set position 0
  foreach name $names {
    set x [expr {$margin + ($position + 0.5) * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length]
    incr position
  }
}

# PIPE side faces the PHY, with the lane clock in the middle of the data
set pipe_data [ports_like pipe_rx_data*]
set south [concat \
  [ports_like scan_in*] \
  [ports_like rst_rx_n] \
  [ports_like pipe_rx_elec_idle] \
  [ports_like pipe_rx_valid] \
  [lrange $pipe_data 0 31] \
  [ports_like rx_clk] \
  [lrange $pipe_data 32 end] \
  [ports_like scan_out*]]

# Core side faces the top, with core_clk in the middle of the read data
set read_data [ports_like eb_data*]
set north [concat \
  [ports_like scan_en] \
  [ports_like test_mode] \
  [ports_like rst_core_n] \
  [ports_like cfg_lane_num*] \
  [ports_like cfg_width*] \
  [ports_like dsk_flush] \
  [ports_like dsk_read] \
  [ports_like dsk_marker] \
  [ports_like eb_valid] \
  [ports_like eb_tag*] \
  [lrange $read_data 0 31] \
  [ports_like core_clk] \
  [lrange $read_data 32 end] \
  [ports_like sts_*]]

place_edge $south south
place_edge $north north

set placed [concat $south $north]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no edge"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "a port is placed twice"
}

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_spacing \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

set report [open $reports/2_floorplan.rpt w]
puts $report [format "%-24s %10.3f um2" "cell area, scan swapped" $cell_area]
puts $report [format "%-24s %10d" "flops to swap" $flop_count]
puts $report [format "%-24s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-24s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-24s %10d" "rows" $row_count]
puts $report [format "%-24s %10.1f %%" "cell utilization" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $report

write_stage $build/2_floorplan.odb
