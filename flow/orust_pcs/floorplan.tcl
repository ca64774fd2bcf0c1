# ============================================================================
# floorplan.tcl : orust_pcs die, partitions, macros and pins
# ============================================================================

source flow/common/session.tcl
set_thread_count 8

set build   build/orust_pcs
set reports $build/reports
file mkdir $reports

read_kit_lefs
read_lef $lef_dir/fakeram_256x128.lef
read_lef build/orust_lane/views/orust_lane.lef

read_verilog $build/1_synth.v
link_design orust_pcs

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value pitch {origin 0.0}} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

# ----------------------------------------------------------------------------
# Blocks by query
# ----------------------------------------------------------------------------

# The physical lane of a partition is the rx_clkN port that clocks it.
set lanes {}
set rams  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "orust_lane"} {
    set net [[$inst findITerm rx_clk] getNet]
    set number ""
    foreach bterm [$net getBTerms] {
      regexp {^rx_clk(\d)$} [$bterm getName] -> number
    }
    if {$number eq ""} {
      error "[$inst getName]: rx_clk is driven by no rx_clkN port"
    }
    lappend lanes [list $number $inst]
  } elseif {[$master isBlock]} {
    lappend rams $inst
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
if {[llength $lanes] != 4 || [llength $rams] != 4} {
  error "expected 4 orust_lane and 4 macros, found [llength $lanes] and [llength $rams]"
}

set lane_master [[lindex $lanes 0] getMaster]
set ram_master  [[lindex $rams 0] getMaster]
set lane_width  [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set ram_width   [microns [$ram_master getWidth]]
set ram_height  [microns [$ram_master getHeight]]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# Rows go in pairs so that every block sits on the same M1 rail phase.
set row_pitch   [expr {2 * $row_height}]
set core_margin 1.08

# The channels hold no rows and carry only the vertical nets into the south
# strip: 34, 21 and 13 of them, west to east, on the routed 10 um layout,
# against about 180 M3 tracks in 6.6 um. They are as narrow as the
# 38,000 um2 die-area goal needs: with the partition of the repaired RTL
# (44.496 um wide) channels of 6.8 um gave a die of 204.66 um, 38,128 um2
# (run rel12_make_signoff), and 6.6 um gives 203.58 um, 37,927 um2.
set edge        3.0
set strip       3.0
set channel     6.6
set band        6.0
set ram_halo    3.0
set pin_channel 14.0

set lane_pitch  [snap [expr {$lane_width + $channel}] $site_width]
set die_width   [snap [expr {2 * $edge + 3 * $lane_pitch + $lane_width}] $row_pitch]
set lane_y      [snap $strip $row_pitch $core_margin]
set lane_top    [expr {$lane_y + $lane_height}]
set ram_y       [snap [expr {$lane_top + $band + $ram_halo}] $row_pitch $core_margin]
set die_height  [snap [expr {$ram_y + $ram_height + $edge}] $row_pitch]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
               [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Core-side pins are the partition's signal pins in its upper half.
set north_x {}
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
  set box [$mterm getBBox]
  if {[$box yMin] + [$box yMax] > [$lane_master getHeight]} {
    lappend north_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set north_centroid [expr {[tcl::mathop::+ {*}$north_x] / [llength $north_x]}]

# A copy is mirrored only when that brings its core-side pins more than a
# micron nearer the deskew controller at the die centre.
set die_centre [expr {$die_width / 2.0}]
set lane_x     [snap [expr {($die_width - 3 * $lane_pitch - $lane_width) / 2}] \
                  $site_width $core_margin]
foreach inst $lanes {
  set upright  [expr {abs($lane_x + $north_centroid - $die_centre)}]
  set mirrored [expr {abs($lane_x + $lane_width - $north_centroid - $die_centre)}]
  set orient   [expr {$mirrored < $upright - 1.0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $lane_x $lane_y] \
    -orientation $orient
  set lane_x [expr {$lane_x + $lane_pitch}]
}

# ----------------------------------------------------------------------------
# Flit store macros
# ----------------------------------------------------------------------------

# The two macros of a bank share its address, which pairs them.
set banks {}
foreach name [lsort -dictionary [lmap inst $rams {$inst getName}]] {
  set inst [$block findInst $name]
  dict lappend banks [[[$inst findITerm addr_in\[0\]] getNet] getName] $inst
}
set banks [dict values $banks]
if {[llength $banks] != 2 || [llength [lindex $banks 0]] != 2} {
  error "flit store: expected two banks of two macros sharing an address"
}

# Each bank's pin channel stands over a partition channel, bank 0 between
# lanes 0 and 1 and bank 1 between lanes 2 and 3.
set bank_centres {}
foreach bank $banks west_lane [list [lindex $lanes 0] [lindex $lanes 2]] {
  set west_edge [microns [[$west_lane getBBox] xMax]]
  set centre    [expr {$west_edge + ($lane_pitch - $lane_width) / 2}]
  lappend bank_centres $centre
  lassign $bank west_ram east_ram
  place_macro -macro_name [$west_ram getName] -orientation MY -location \
    [list [snap [expr {$centre - $pin_channel / 2 - $ram_width}] $site_width $core_margin] $ram_y]
  place_macro -macro_name [$east_ram getName] -orientation R0 -location \
    [list [snap [expr {$centre + $pin_channel / 2}] $site_width $core_margin] $ram_y]
}

# ----------------------------------------------------------------------------
# Correction table region
# ----------------------------------------------------------------------------

# The 64 gated rows of the flit store's correction table and their read
# cones are fenced between the banks, above the band, so that each row's
# clock subtree and the 64:1 read stay within one compact block. The fence
# is sized at 58% of the members' area here. The scan swap adds about
# 240 um2, which takes it to 66%. A fence at 50% pushed the flit output
# east of the banks, and flit_ready missed by 84.5 ps at placement.
source flow/orust_pcs/table_region.tcl
set table_fill 0.58
set bank0_east_edge [microns [[[lindex $banks 0 1] getBBox] xMax]]
set bank1_west_edge [microns [[[lindex $banks 1 0] getBBox] xMin]]
set table_x0 [snap [expr {$bank0_east_edge + $ram_halo}] $site_width $core_margin]
set table_x1 [snap [expr {$bank1_west_edge - $ram_halo}] $site_width $core_margin]
set table_y0 $ram_y

set table_region [create_table_region]
set table_height [expr {[table_area] / $table_fill / ($table_x1 - $table_x0)}]
set table_y1     [snap [expr {$table_y0 + $table_height}] $row_pitch $core_margin]
odb::dbBox_create $table_region {*}[lmap value [list $table_x0 $table_y0 $table_x1 $table_y1] {
  expr {round($value * $dbu)}
}]

# ----------------------------------------------------------------------------
# Halos, rows and taps
# ----------------------------------------------------------------------------

# A macro keeps its pin side open for the bank registers and is kept clear
# below and on its outer side, up to the die's north edge.
foreach inst $rams {
  set halo   [expr {round($ram_halo * $dbu)}]
  set narrow [expr {round(1.0 * $dbu)}]
  set top    [expr {[[$block getDieArea] yMax] - [[$inst getBBox] yMax]}]
  if {[$inst getOrient] eq "MY"} {
    odb::dbBox_create $inst $halo $halo $narrow $top
  } else {
    odb::dbBox_create $inst $narrow $halo $halo $top
  }
}

set row_halo_x 1.0
set row_halo_y $row_pitch
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# The partitions' abstracts block every horizontal signal layer, so a net
# between two channels beside them cannot cross, and a channel reaches 80 um
# below the band. The rows in the channels and in the edge strips beside the
# partitions are removed, which leaves their tracks to the vertical wires
# into the south strip.
set lane_boxes  [lmap inst $lanes {$inst getBBox}]
set lane_bottom [[lindex $lane_boxes 0] yMin]
set lane_upper  [[lindex $lane_boxes 0] yMax]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $lane_bottom || [$box yMax] > $lane_upper} continue
  set beside 1
  foreach lane_box $lane_boxes {
    if {[$box xMax] > [$lane_box xMin] && [$box xMin] < [$lane_box xMax]} {
      set beside 0
    }
  }
  if {$beside} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "removed $removed row segments beside the partitions"

tapcell \
  -distance       $tap_spacing \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $row_halo_x \
  -halo_width_y   $row_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A port wired straight to a partition's south-edge pin is placed right under
# that pin, so the PIPE buffers in the strip need no jog.
set pin_layer_h M4
set pin_layer_v M5
set placed_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne $lane_master} continue
    set box      [$iterm getBBox]
    set lane_box [[$iterm getInst] getBBox]
    if {[$box yMax] > [$lane_box yMin] + [$lane_box getDY] / 2} continue
    set x [snap [microns [expr {([$box xMin] + [$box xMax]) / 2}]] 0.048 0.012]
    place_pin -pin_name [$bterm getName] -layer $pin_layer_v \
      -location [list $x 0.25] -pin_size {0.024 0.5} -force_to_die_boundary
    lappend placed_ports [$bterm getName]
    break
  }
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in $::placed_ports} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Anything of lane N left unplaced goes under lane N, chains 9+3N to 11+3N
# included.
foreach inst $lanes number {0 1 2 3} {
  set box      [$inst getBBox]
  set patterns [list pipe${number}_* rx_clk$number rst_rx${number}_n]
  for {set chain [expr {9 + 3 * $number}]} {$chain <= 11 + 3 * $number} {incr chain} {
    lappend patterns "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
  }
  set ports [ports_matching $patterns]
  if {[llength $ports]} {
    set_io_pin_constraint -pin_names $ports \
      -region bottom:[microns [$box xMin]]-[microns [$box xMax]]
  }
}

set centre_channel [expr {[microns [[[lindex $lanes 1] getBBox] xMax]] + \
                          ($lane_pitch - $lane_width) / 2}]
set_io_pin_constraint -pin_names [ports_matching {core_clk rst_core_n}] \
  -region bottom:[expr {$centre_channel - 3}]-[expr {$centre_channel + 3}]

# Flit stream and flags between the banks, training over the west end
set bank0_west [expr {[lindex $bank_centres 0] - $pin_channel / 2 - $ram_width}]
set bank0_east [expr {[lindex $bank_centres 0] + $pin_channel / 2 + $ram_width}]
set bank1_west [expr {[lindex $bank_centres 1] - $pin_channel / 2 - $ram_width}]
set_io_pin_constraint -pin_names [ports_matching {flit_* err_*}] \
  -region top:$bank0_east-$bank1_west
set_io_pin_constraint -pin_names [ports_matching {trn_*}] \
  -region top:$edge-$bank0_west

set_io_pin_constraint -pin_names [ports_matching {apb_* rst_apb_n scan_* test_mode}] \
  -region left:$lane_top-[expr {$die_height - $edge}]

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 0.192

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is not placed"
  }
}

foreach inst [concat $lanes $rams] {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    error "[$inst getName] is turned ([$inst getOrient])"
  }
}

if {$lane_pitch - $lane_width > 12.0} {
  error "partition channel [expr {$lane_pitch - $lane_width}] um exceeds 12 um"
}

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

set report [open $reports/2_floorplan.rpt w]
puts $report [format "%-24s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-24s %10.3f x %.3f um" "partition" $lane_width $lane_height]
puts $report [format "%-24s %10.3f um" "partition channel" [expr {$lane_pitch - $lane_width}]]
puts $report [format "%-24s %10.3f um" "bank pin channel" $pin_channel]
puts $report [format "%-24s %10.3f %10.3f %10.3f %10.3f um  %.1f um2 of cells" "correction table" \
                $table_x0 $table_y0 $table_x1 $table_y1 [table_area]]
foreach inst [concat $lanes $rams] {
  set box [$inst getBBox]
  puts $report [format "%-36s %10.3f %10.3f  %s" [$inst getName] \
                  [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
close $report

write_stage $build/2_floorplan.odb
