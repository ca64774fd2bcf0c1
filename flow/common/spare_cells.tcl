# ============================================================================
# spare_cells.tcl : spare cell clusters on a grid
# ============================================================================

# ----------------------------------------------------------------------------
# Mix and pitch by level
# ----------------------------------------------------------------------------

# Cells of each kind, in the order that they are laid along a row. ASAP7 has
# no mux cell, so an AO22 with a spare inverter on its select stands in.
set spare_kinds {
  inv         INVx2
  nand2       NAND2x1
  nor2        NOR2x1
  mux         AO22x1
  icg         ICGx1
  flop        SDFHx1
  async_flop  DFFASRHQNx1
}

# Count of each kind per cluster. A fraction is spread evenly, so 0.5 puts
# one cell in every other cluster.
set spare_levels {
  orust_lane {
    pitch 14.0
    mix   {inv 2 nand2 2 nor2 2 mux 1 icg 0.5 flop 2 async_flop 0.25}
    clock_sinks 0
  }
  orust_pcs {
    pitch 20.0
    mix   {inv 2 nand2 2 nor2 2 mux 1 icg 0.5 flop 1.5 async_flop 0.125}
    clock_sinks 300
  }
}

# Spare flops take the clock of the nearest scan flop on a clock net with at
# least clock_sinks scan flops. At the top that leaves the free-running
# core_clk net and the datapath gate's net. Spare flops that took the clock
# of a flit store row, an assembler quarter or a flit output entry gate were
# clocked only when that row or entry is written, and the equivalence check
# left 12 of them undecided; the same 12 moved onto a datapath leaf were
# proved (runs spares_make_signoff and eq_spare_clock).

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Spans of each row that a cluster may not take: fixed cells and blocks,
# hard blockages and the halos of blocks. A halo is taken at its widest on
# every side, because the database sorts its corners. Cells that are only
# placed are left to legalization, which moves them off the clusters.
proc spare_occupied_spans {rows} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
      set wide [expr {max($left, $right)}]
      set tall [expr {max($bottom, $top)}]
      lappend boxes [list [expr {[$box xMin] - $wide}] [expr {[$box yMin] - $tall}] \
                          [expr {[$box xMax] + $wide}] [expr {[$box yMax] + $tall}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set spans {}
  foreach row $rows {
    set row_box [$row getBBox]
    set taken {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin] && $x0 < [$row_box xMax] && $x1 > [$row_box xMin]} {
        lappend taken [list $x0 $x1]
      }
    }
    dict set spans $row $taken
  }
  return $spans
}

# The fenced region that holds a box whole, "" for none, or "edge" where
# the box crosses a fence.
proc spare_fence_of {x0 y0 x1 y1} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach fence [$region getBoundaries] {
      set inside [expr {$x0 >= [$fence xMin] && $x1 <= [$fence xMax] && $y0 >= [$fence yMin] && $y1 <= [$fence yMax]}]
      set apart  [expr {$x1 <= [$fence xMin] || $x0 >= [$fence xMax] || $y1 <= [$fence yMin] || $y0 >= [$fence yMax]}]
      if {$inside} {
        return $region
      }
      if {!$apart} {
        return edge
      }
    }
  }
  return ""
}

# The free place nearest a point, within a box, for a run of cells
# `width` long: {row x} or "" when none is found.
proc spare_nearest_place {rows spans point area width site} {
  lassign $point x y
  lassign $area ax0 ay0 ax1 ay1
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] < $ay0 || [$box yMax] > $ay1} continue
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} continue

    set low  [expr {max([$box xMin], $ax0)}]
    set high [expr {min([$box xMax], $ax1) - $width}]
    set origin [$box xMin]
    set start [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
    set taken [dict get $spans $row]
    for {set step 0} {$step * $site <= $high - $low} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < $low || $candidate > $high} continue
        set end [expr {$candidate + $width}]
        set clear 1
        foreach span $taken {
          if {[lindex $span 0] < $end && [lindex $span 1] > $candidate} {
            set clear 0
            break
          }
        }
        if {$clear && [spare_fence_of $candidate [$box yMin] $end [$box yMax]] ne "edge"} {
          set cost [expr {$dy + abs($candidate + $width / 2 - $x)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $row $candidate]
          }
          break
        }
      }
      if {[llength $best] && $step * $site > [lindex $best 0]} break
    }
  }
  if {![llength $best]} {
    return ""
  }
  lrange $best 1 2
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

proc spare_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The placed scan flop nearest a point
proc spare_nearest_flop {flops x y} {
  set best {}
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set gap [expr {abs($fx - $x) + abs($fy - $y)}]
    if {![llength $best] || $gap < [lindex $best 0]} {
      set best [list $gap $flop]
    }
  }
  lindex $best 1
}

# Lays clusters of the level's mix on a grid of its pitch over each region
# box (microns), each at the free place nearest its grid point, fixed, with
# a TIELO and a TIEHI of its own. Every input is tied low but these: the
# asynchronous set and reset are tied high, and the flops share the clock
# and scan enable nets of the design's nearest scan flop. Every output stays
# open. Returns the count of each kind.
proc insert_spare_cells {level regions} {
  global spare_kinds spare_levels vt_flavours vt_primary
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set pitch [dict get $spare_levels $level pitch]
  set mix   [dict get $spare_levels $level mix]

  # Flops, clock gates and ties take the flops' flavour, gates the last one
  set vt_logic [lindex $vt_flavours end]
  set masters {}
  dict for {kind cell} $spare_kinds {
    set vt [expr {$kind in {icg flop async_flop} ? $vt_primary : $vt_logic}]
    dict set masters $kind [$db findMaster ${cell}_ASAP7_75t_$vt]
  }
  dict set masters tielo [$db findMaster TIELOx1_ASAP7_75t_$vt_primary]
  dict set masters tiehi [$db findMaster TIEHIx1_ASAP7_75t_$vt_primary]
  dict for {kind master} $masters {
    if {$master eq "NULL"} {
      error "spare cells: no master for $kind"
    }
  }

  # The design's scan flops, as they are placed, on clock nets with enough
  # of them
  set clock_sinks [dict get $spare_levels $level clock_sinks]
  set candidates {}
  set sinks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [[$inst findITerm SE] getNet] ne "NULL"} {
      lappend candidates $inst
      dict incr sinks [$clock getName]
    }
  }
  set flops {}
  foreach inst $candidates {
    if {[dict get $sinks [[[$inst findITerm CLK] getNet] getName]] >= $clock_sinks} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    error "spare cells: no placed scan flop to take a clock from"
  }

  # Grid points, one per pitch in each direction of each region
  set points {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set columns [expr {max(1, int(round(($x1 - $x0) / $pitch)))}]
    set lines   [expr {max(1, int(round(($y1 - $y0) / $pitch)))}]
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
        set y [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]
        lappend points [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
                          [lmap value $region {expr {round($value * $dbu)}}]]
      }
    }
  }

  set rows  [$block getRows]
  set spans [spare_occupied_spans $rows]
  set site  [[[lindex $rows 0] getSite] getWidth]
  set counts {}
  set index  0
  foreach point $points {
    lassign $point x y area

    # Kinds of this cluster, spreading fractional counts evenly
    set members {tielo tiehi}
    foreach {kind share} $mix {
      set count [expr {int(floor(($index + 1) * $share + 1e-9)) - int(floor($index * $share + 1e-9))}]
      for {set copy 0} {$copy < $count} {incr copy} {
        lappend members $kind
      }
    }
    set width 0
    foreach kind $members {
      incr width [[dict get $masters $kind] getWidth]
    }

    set place [spare_nearest_place $rows $spans [list $x $y] $area $width $site]
    if {$place eq ""} {
      error "spare cells: no free place for cluster $index near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    }
    lassign $place row left
    set row_box [$row getBBox]
    dict lappend spans $row [list $left [expr {$left + $width}]]
    set group ""
    set fence [spare_fence_of $left [$row_box yMin] [expr {$left + $width}] [$row_box yMax]]
    foreach candidate [$block getGroups] {
      if {$fence ne "" && [$candidate getRegion] eq $fence} {
        set group $candidate
      }
    }

    set placed {}
    set cursor $left
    foreach kind $members {
      set name spare_${kind}_[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict incr counts $kind
      set inst [odb::dbInst_create $block [dict get $masters $kind] $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor [$row_box yMin]
      $inst setPlacementStatus FIRM
      if {$group ne ""} {
        $group addInst $inst
      }
      incr cursor [[$inst getMaster] getWidth]
      lappend placed $inst
    }

    # Ties last, so that a TIEHI without loads keeps its output open
    set neighbour [spare_nearest_flop $flops [expr {$left + $width / 2}] [$row_box yMin]]
    set clock  [[$neighbour findITerm CLK] getNet]
    set enable [[$neighbour findITerm SE] getNet]
    set tied {low {} high {}}
    foreach inst $placed {
      set flop [expr {[[$inst getMaster] findMTerm QN] ne "NULL"}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$flop && $pin eq "CLK"} {
          $iterm connect $clock
        } elseif {$pin eq "SE" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
          $iterm connect $enable
        } elseif {$pin in {SETN RESETN}} {
          dict lappend tied high $iterm
        } else {
          dict lappend tied low $iterm
        }
      }
    }
    foreach inst $placed {
      set master [[$inst getMaster] getName]
      foreach {side pin} {low L high H} {
        if {[string match TIE[string map {low LO high HI} $side]* $master] && [llength [dict get $tied $side]]} {
          set net [spare_net spare_${side}_$index]
          [$inst findITerm $pin] connect $net
          foreach iterm [dict get $tied $side] {
            $iterm connect $net
          }
        }
      }
    }
    incr index
  }

  dict for {kind count} $counts {
    puts [format "spare cells %-11s %4d" $kind $count]
  }
  return $counts
}
