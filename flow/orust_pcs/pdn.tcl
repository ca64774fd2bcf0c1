# ============================================================================
# pdn.tcl : orust_pcs power grid and bump sites
# ============================================================================

source flow/common/session.tcl
set_thread_count 8

set build   build/orust_pcs
set reports $build/reports

read_db $build/2_floorplan.odb
connect_supplies

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps as in a partition, M7 over the whole die, then the
# M8/M9 mesh that carries the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0 \
  -extend_to_boundary

# Default V6 and V8 arrays break the deck's cut spacing, so both connections
# get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# A partition brings its own grid up to M6 pins, which the M7 straps pick up.
define_pdn_grid -name lanes -macro -cells orust_lane -orient {R0 MY} -halo {0 0 0 0} \
  -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Flit store macros
# ----------------------------------------------------------------------------

# M5 straps cross the macro's M4 stripes and land on the top M6 straps.
define_pdn_grid -name rams -macro -cells fakeram_256x128 -orient {R0 MY MX R180} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------------

# Bumps of each rail stand on a 50 um pitch, shifted to fit the most pads on
# the die, centred on it, while a whole pad of each rail lies over every
# macro pair. The rails are staggered by half a pitch both ways where that
# can hold, and otherwise along the columns only, because the bank pitch of
# about 108 um can leave no checkerboard offset that serves both pairs.
set bump_pitch 50.0
set pad_size   16.0

# Macros pair up west to east, as the floorplan placed them.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set pair_boxes {}
foreach {west east} [lsort -real -index 0 $boxes] {
  lappend pair_boxes [list [lindex $west 0] [lindex $west 1] [lindex $east 2] [lindex $east 3]]
}

set die         [$block getDieArea]
set die_width   [expr {[$die xMax] / double($dbu)}]
set die_height  [expr {[$die yMax] / double($dbu)}]
set half        [expr {$pad_size / 2}]

proc bump_sites {x0 y0 pitch half width height} {
  set sites {}
  for {set x $x0} {$x <= $width - $half} {set x [expr {$x + $pitch}]} {
    for {set y $y0} {$y <= $height - $half} {set y [expr {$y + $pitch}]} {
      if {$x >= $half && $y >= $half} {
        lappend sites [list $x $y]
      }
    }
  }
  return $sites
}

# Margin of the best-placed pad of one rail inside one pair, negative when
# none fits.
proc pad_margin {sites box half} {
  lassign $box xmin ymin xmax ymax
  set best -1e9
  foreach site $sites {
    lassign $site x y
    set margin [tcl::mathfunc::min [expr {$x - $half - $xmin}] [expr {$xmax - $x - $half}] \
                                   [expr {$y - $half - $ymin}] [expr {$ymax - $y - $half}]]
    set best [expr {max($best, $margin)}]
  }
  return $best
}

set best_count  0
set best_gap    1e9
set best_margin -1e9
foreach stagger [list [list [expr {$bump_pitch / 2}] [expr {$bump_pitch / 2}]] \
                      [list 0.0 [expr {$bump_pitch / 2}]]] {
  lassign $stagger stagger_x stagger_y
  for {set dx 0.0} {$dx < $bump_pitch} {set dx [expr {$dx + 1.0}]} {
    for {set dy 0.0} {$dy < $bump_pitch} {set dy [expr {$dy + 1.0}]} {
      set vdd [bump_sites $dx $dy $bump_pitch $half $die_width $die_height]
      set vss [bump_sites [expr {$dx + $stagger_x}] [expr {$dy + $stagger_y}] \
                 $bump_pitch $half $die_width $die_height]
      set margin 1e9
      foreach box $pair_boxes {
        set margin [expr {min($margin, [pad_margin $vdd $box $half], [pad_margin $vss $box $half])}]
      }
      if {$margin < 0} continue
      set count [expr {[llength $vdd] + [llength $vss]}]
      set xs    [lmap site [concat $vdd $vss] {lindex $site 0}]
      set ys    [lmap site [concat $vdd $vss] {lindex $site 1}]
      set gap   [tcl::mathfunc::max [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                   [expr {$die_width - [tcl::mathfunc::max {*}$xs]}] \
                   [expr {$die_height - [tcl::mathfunc::max {*}$ys]}]]
      if {$count > $best_count || ($count == $best_count && $gap < $best_gap)} {
        set best_count  $count
        set best_gap    $gap
        set best_margin $margin
        set best_stagger $stagger
        set bumps [dict create VDD $vdd VSS $vss]
      }
    }
  }
  if {$best_count > 0} break
}
if {$best_count == 0} {
  error "no bump offset puts a pad of each rail over every macro pair"
}

# Each pad feeds the grid where its rail's M9 straps pass under it.
set layer_m9 [[ord::get_db_tech] findLayer M9]
set stream [open $build/bumps.toml w]
puts $stream "\[power\]"
foreach rail {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer_m9 || [$wire isVia]} continue
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  set points {}
  foreach site [dict get $bumps $rail] {
    lassign $site x y
    foreach strap [lsort -unique -real $straps] {
      if {abs($strap - $x) > $half} continue
      foreach offset {-6.0 0.0 6.0} {
        lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
      }
    }
  }
  if {![llength $points]} {
    error "$rail: no M9 strap under any bump"
  }
  puts $stream "sources.$rail = \[\n  [join $points ",\n  "]\n\]"
}
close $stream

set stream [open $reports/3_pdn_bumps.rpt w]
puts $stream [format "%-4s %9s %9s" rail x_um y_um]
foreach rail {VDD VSS} {
  foreach site [dict get $bumps $rail] {
    puts $stream [format "%-4s %9.3f %9.3f" $rail {*}$site]
  }
}
puts $stream [format "VSS offset from VDD: %.1f, %.1f um" {*}$best_stagger]
puts $stream [format "worst pad margin inside a macro pair: %.3f um" $best_margin]
puts $stream [format "widest gap from the outer pads to the die edge: %.3f um" $best_gap]
close $stream

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

read_corner ss

# The platform gives M8 and M9 no resistance, which stops the grid checker.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage $build/3_pdn.odb
