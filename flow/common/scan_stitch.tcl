# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

# Scan flops reached by one clock port, through buffers, inverters and
# clock gates. Flops without SI (the reset synchronizers) are not returned.
proc scan_flops_of_clock {clock_port} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $clock_port] getNet]]
  set seen  {}
  set flops {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm GCLK] ne "NULL"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        if {[$master findMTerm SI] ne "NULL"} {
          lappend flops $inst
        }
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Columns up and down across the flops' extent, an even number of them so
# that the chain starts and ends on the same side.
proc snake_order {flops column_width} {
  set points [lmap inst $flops {list $inst {*}[inst_center $inst]}]
  set xs [lmap point $points {lindex $point 1}]
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * int(round(($x_high - $x_low) / (2.0 * $column_width))))}]
  set step [expr {max(1.0, double($x_high - $x_low + 1) / $columns)}]

  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach point $points {
      if {min($columns - 1, int(([lindex $point 1] - $x_low) / $step)) == $column} {
        lappend members $point
      }
    }
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer $direction -index 2 $members] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# Synchronizer stages travel as one unit, first stage ahead of the second,
# so the first stage's output stays a net to the second stage alone.
proc synchronizer_pairs {flops} {
  set stages {}
  foreach inst $flops {
    if {[regexp {^(.*)\.stage([12])(\$.*)?$} [$inst getName] -> prefix stage]} {
      dict set stages $prefix $stage $inst
    }
  }
  set pairs {}
  dict for {prefix found} $stages {
    if {[dict exists $found 1] && [dict exists $found 2]} {
      lappend pairs [list [dict get $found 1] [dict get $found 2]]
    }
  }
  return $pairs
}

proc connect_iterm {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc output_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# chains: {clock_port {scan_in ports} {scan_out ports}} for each clock.
# The flops of one clock are cut into as many strips by x as it has chains,
# equal in count, and each strip is ordered as a snake.
proc stitch_scan_chains {chains buffer_cell {column_width 4.0} {report ""}} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set listing {}

  foreach chain_group $chains {
    lassign $chain_group clock_port in_ports out_ports
    set flops [scan_flops_of_clock $clock_port]
    set count [llength $in_ports]
    if {![llength $flops]} {
      error "no scan flops on $clock_port"
    }

    # Split off synchronizer pairs
    set pairs [synchronizer_pairs $flops]
    set paired {}
    foreach pair $pairs {
      foreach inst $pair {
        dict set paired [$inst getName] 1
      }
    }
    set plain {}
    foreach inst $flops {
      if {![dict exists $paired [$inst getName]]} {
        lappend plain $inst
      }
    }

    # Strips by x, equal in flop count
    set sorted [lsort -integer -command {apply {{a b} {
      expr {[lindex [inst_center $a] 0] - [lindex [inst_center $b] 0]}
    }}} $plain]
    set size [expr {int(ceil(double([llength $sorted]) / $count))}]
    set orders {}
    for {set index 0} {$index < $count} {incr index} {
      set strip [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
      set order [snake_order $strip [expr {int($column_width * $dbu)}]]
      set in_point [bterm_center [lindex $in_ports $index]]
      if {[distance [inst_center [lindex $order end]] $in_point] < [distance [inst_center [lindex $order 0]] $in_point]} {
        set order [lreverse $order]
      }
      lappend orders $order
    }

    # Each pair goes in after its nearest plain flop, never at either end
    foreach pair $pairs {
      set point [inst_center [lindex $pair 0]]
      set best {}
      for {set index 0} {$index < $count} {incr index} {
        set order [lindex $orders $index]
        set last [expr {[llength $order] - 1}]
        for {set position 0} {$position <= $last} {incr position} {
          set inst [lindex $order $position]
          if {[dict exists $paired [$inst getName]]} continue
          set gap [distance $point [inst_center $inst]]
          if {![llength $best] || $gap < [lindex $best 0]} {
            set best [list $gap $index [expr {$position == $last ? $position : $position + 1}]]
          }
        }
      }
      lassign $best gap index position
      lset orders $index [linsert [lindex $orders $index] $position {*}$pair]
    }

    # Wire SI from the previous stage, and the ports at both ends
    for {set index 0} {$index < $count} {incr index} {
      set order    [lindex $orders $index]
      set in_port  [lindex $in_ports $index]
      set out_port [lindex $out_ports $index]

      set previous [[$block findBTerm $in_port] getNet]
      foreach inst $order {
        connect_iterm [$inst findITerm SI] $previous
        set previous [output_net $inst]
      }
      regsub {\[(\d+)\]$} $in_port {_\1} plain_name
      insert_buffer -buffer_cell $buffer_cell -net $in_port \
        -buffer_name ${plain_name}_buffer -net_name ${plain_name}_buffered

      # The output port keeps its buffer, which synthesis tied low
      set out_net [[$block findBTerm $out_port] getNet]
      set driver {}
      foreach iterm [$out_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        error "$out_port is not driven by a buffer"
      }
      connect_iterm [$driver findITerm A] $previous

      lappend listing [list $in_port $out_port $clock_port [lmap inst $order {$inst getName}]]
    }
  }

  if {$report ne ""} {
    set stream [open $report w]
    foreach entry $listing {
      lassign $entry in_port out_port clock_port names
      puts $stream "chain $in_port -> $out_port  clock $clock_port  length [llength $names]"
      foreach name $names {
        puts $stream "  $name"
      }
    }
    close $stream
  }
  return $listing
}
