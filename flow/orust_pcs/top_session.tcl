# ============================================================================
# top_session.tcl : orust_pcs corners, layers and timing summaries
# ============================================================================

source flow/orust_pcs/table_region.tcl

set lane_views build/orust_lane/views

# SS times setup and FF hold. The flit store macros have a typical view
# only, which both corners read.
proc read_top_corners {} {
  global lib_dir lane_views
  read_corners {ss ff}
  foreach corner {ss ff} {
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lane_views/orust_lane_$corner.lib
  }
}

proc set_top_layers {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7

  # Clock trunks run on M5, at a third of the platform's default clock wire
  # resistance.
  set_wire_rc -clock -layer M5

  # The platform gives M8 and M9 no resistance, which stops the grid checker.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Worst and total negative slack for each capture clock at one corner, with
# the set_max_delay crossings apart.
proc report_corner_slack {file corner side} {
  set worst {}
  set total {}
  foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path is_path_delay]} {
      set group crossings
    } else {
      set clock [get_property $path endpoint_clock]
      set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    }
    set slack [get_property $path slack]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
    if {![dict exists $total $group]} {
      dict set total $group 0.0
    }
    dict set total $group [expr {[dict get $total $group] + min(0.0, $slack)}]
  }
  set stream [open $file a]
  puts $stream [format "%-12s %-6s %-6s %10s %12s" group corner check wns_ps tns_ps]
  foreach group [lsort [dict keys $worst]] {
    puts $stream [format "%-12s %-6s %-6s %10.1f %12.1f" $group $corner $side \
                    [dict get $worst $group] [dict get $total $group]]
  }
  close $stream
}

proc report_top_timing {stage} {
  global build reports
  set summary $reports/${stage}_timing.rpt
  file delete $summary
  report_corner_slack $summary ss max
  report_corner_slack $summary ss min
  report_corner_slack $summary ff min
  report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_setup.rpt
  report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  tee -file $reports/${stage}_area.rpt -quiet report_design_area
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Late rising arrival at every clock sink, in a session with one corner. A
# partition's sink is its clock pin plus the insertion that its Liberty view
# gives, so skew and insertion count to the registers inside it.
proc lane_insertion {corner pin} {
  global lane_views
  set stream [open $lane_views/orust_lane_$corner.lib]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  set body  [string range $text $start end]
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $body -> value
  return $value
}

# Every clock sink as kind, pin, clock and late arrival. Two corners loaded
# give the SS arrival.
proc clock_sinks {corner} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "orust_lane"} {
      foreach pin {core_clk rx_clk} {
        lappend sinks [list partition [$inst findITerm $pin] [lane_insertion $corner $pin]]
      }
    } elseif {$master eq "fakeram_256x128"} {
      lappend sinks [list macro [$inst findITerm clk] 0.0]
    } elseif {[regexp {^(SDFH|DFFH|DFFASRHQN)} $master]} {
      lappend sinks [list register [$inst findITerm CLK] 0.0]
    }
  }

  set result {}
  foreach sink $sinks {
    lassign $sink kind iterm internal
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach clock [get_property $pin clocks] {
      lappend result [list $kind $iterm [get_name $clock] \
                        [expr {[get_property $pin arrival_max_rise] + $internal}]]
    }
  }
  return $result
}

proc report_clock_arrivals {file corner} {
  set arrivals {}
  foreach sink [clock_sinks $corner] {
    lassign $sink kind iterm clock arrival
    dict lappend arrivals $clock [list $kind $arrival]
  }

  set stream [open $file w]
  puts $stream [format "%-10s %-10s %6s %9s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps skew_ps]
  foreach clock [lsort [dict keys $arrivals]] {
    set entries [dict get $arrivals $clock]
    foreach kind {register macro partition all} {
      set values {}
      foreach entry $entries {
        if {$kind eq "all" || [lindex $entry 0] eq $kind} {
          lappend values [lindex $entry 1]
        }
      }
      if {![llength $values]} continue
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $stream [format "%-10s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $values] \
                      $low $mean $high [expr {$high - $low}]]
    }
  }
  close $stream
}

# ----------------------------------------------------------------------------
# Clock balancing
# ----------------------------------------------------------------------------

# Registers that the tree reaches more than the window ahead of the latest
# sink of the clock get a delay buffer of their own on their leaf net. Each
# round adds at most one buffer level.
# A balance buffer takes at most eight registers: the early registers of a
# leaf are cut by x into groups of that size, each with its own buffer. One
# BUFx4 that took a whole flit output entry leaf of 20 registers over 36 um
# slewed 71.7 ps at TT in sign-off against the 60 ps limit (run
# spares_make_signoff).
proc balance_clock_leaves {clock window cell rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set sinks {}
    foreach sink [clock_sinks ss] {
      if {[lindex $sink 2] eq $clock} {
        lappend sinks $sink
      }
    }
    set arrivals [lmap sink $sinks {lindex $sink 3}]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set floor    [expr {$latest - $window}]

    set early {}
    foreach sink $sinks {
      lassign $sink kind iterm name arrival
      if {$kind eq "register" && $arrival < $floor} {
        dict lappend early [[$iterm getNet] getName] [list [lindex [pin_centre $iterm] 0] [[$iterm getInst] getName]]
      }
    }
    puts [format "clock balance %s round %d: %.1f to %.1f ps, %d leaf nets with early registers" \
            $clock $round $earliest $latest [dict size $early]]
    if {![dict size $early]} {
      return
    }

    set count 0
    dict for {net registers} $early {
      set registers [lsort -integer -index 0 $registers]
      set groups [expr {([llength $registers] + 7) / 8}]
      set size   [expr {([llength $registers] + $groups - 1) / $groups}]
      for {set first 0} {$first < [llength $registers]} {incr first $size} {
        set pins [lmap entry [lrange $registers $first [expr {$first + $size - 1}]] {
          get_pins [lindex $entry 1]/CLK
        }]
        insert_buffer -buffer_cell $cell -load_pins $pins \
          -buffer_name clock_balance_${round}_$count -net_name clock_balance_net_${round}_$count
        incr count
      }
    }
    adopt_table_cells
    detailed_placement
  }
}

# Splits every clock leaf net whose registers spread wider than span um.
# The builder's clusters follow a gate's registers, and the flit output's
# entry registers line the north edge, so some leaves reach 90 um and slew
# over the 60 ps limit at TT at their far registers. The registers of such
# a leaf are cut at the widest gap in x into two groups. The leaf buffer
# keeps one group and moves to its centre; a copy of it, on the same input
# net, takes the other group at that group's centre. No stage is added, so
# the leaf keeps its place in the tree's balance.
proc split_wide_clock_leaves {span} {
  set block [ord::get_db_block]
  set um    [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks  {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(SDFH|DFFH)} [[[$iterm getInst] getMaster] getName]]} {
        set box [$iterm getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                            [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[llength $sinks] < 4 || [llength $sinks] != [llength [$net getITerms]] - 1} continue
    set xs [lmap s $sinks {lindex $s 0}]
    set ys [lmap s $sinks {lindex $s 1}]
    set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($um)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($um)}]
    if {$width + $height <= $span} continue
    set sinks [lsort -integer -index 0 $sinks]
    set cut 2
    set gap -1
    for {set i 2} {$i <= [llength $sinks] - 2} {incr i} {
      set g [expr {[lindex $sinks $i 0] - [lindex $sinks [expr {$i - 1}] 0]}]
      if {$g > $gap} {
        set gap $g
        set cut $i
      }
    }
    set kept  [lrange $sinks 0 [expr {$cut - 1}]]
    set moved [lrange $sinks $cut end]

    set copy [odb::dbInst_create $block [$driver getMaster] clock_split_$count]
    set copy_net [odb::dbNet_create $block clock_split_net_$count]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink $moved {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach inst [list $driver $copy] group [list $kept $moved] {
      set cx [expr {round([tcl::mathop::+ {*}[lmap s $group {lindex $s 0}]] / double([llength $group]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]] / double([llength $group]))}]
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
    }
    puts [format "clock leaf %s: %d registers over %.1f x %.1f um, split at x %.1f um" \
            [$net getName] [llength $sinks] $width $height [expr {[lindex $sinks $cut 0] / double($um)}]]
    incr count
  }
  return $count
}

# Bounds the wire from each clock tree cell to the tree cells that it
# drives. The builder's branch points are laid out over the sinks' box
# without the macros, and a branch point that falls on a macro is moved
# beside it, so a branch can hang leaf buffers up to 97 um away, one stage
# of about 100 ps that set the latest sink whenever the tree came out late
# (review T14). Loads farther than reach um from their driver are gathered
# around the farthest one, within reach um of each other, and each group
# gets a repeater halfway between the driver and the group's centre.
proc bound_clock_branches {reach cell} {
  set block [ord::get_db_block]
  set um    [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $um}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [pin_centre $driver] driver_x driver_y

    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [pin_centre $iterm] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $limit} {
        lappend far [list $distance $x $y $iterm]
      }
    }
    set far [lsort -integer -decreasing -index 0 $far]

    while {[llength $far]} {
      lassign [lindex $far 0] reach_out seed_x seed_y
      set group {}
      set rest  {}
      foreach load $far {
        lassign $load distance x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $limit} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set far $rest
      set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]

      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_repeater_$count]
      set repeater_net [odb::dbNet_create $block clock_repeater_net_$count]
      $repeater_net setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $repeater_net
      foreach load $group {
        set iterm [lindex $load 3]
        $iterm disconnect
        $iterm connect $repeater_net
      }
      $repeater setLocation [expr {($driver_x + $centre_x) / 2}] [expr {($driver_y + $centre_y) / 2}]
      $repeater setPlacementStatus PLACED
      puts [format "clock branch %s: %d loads around (%.1f, %.1f) um, %.1f um from %s, repeater %s" \
              [$net getName] [llength $group] [expr {$centre_x / double($um)}] [expr {$centre_y / double($um)}] \
              [expr {$reach_out / double($um)}] [[$driver getInst] getName] [$repeater getName]]
      incr count
    }
  }
  return $count
}

# The tree builder balances the free-running registers of a clock (those
# behind no clock gate) to the latest gated sink through a chain of delay
# buffers, so they arrive near the end of the tree, up to 57 ps after the
# mean of all its registers in sign-off. Among them are port registers (the
# APB response and training control registers), which the sign-off holds
# within 5% of the period of that mean (run spares_make_signoff, review
# U10). Delay buffers are taken out of the chain, last first, while the
# latest free-running register is later than margin ps after the mean at
# SS. Returns the count taken out.
proc pull_in_free_running {clock margin} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock] getNet]

  # The chain of delay buffers that starts on the port's net
  set chain {}
  foreach iterm [$net getITerms] {
    if {[string match delaybuf_* [[$iterm getInst] getName]]} {
      set next $iterm
      while {1} {
        set inst [$next getInst]
        if {[string match delaybuf_* [$inst getName]]} {
          lappend chain $inst
        } elseif {![string match clock_repeater_* [$inst getName]]} {
          break
        }
        set out [[$inst findITerm Y] getNet]
        set loads [lsearch -all -inline -not -exact [$out getITerms] [$inst findITerm Y]]
        if {[llength $loads] != 1 || [[lindex $loads 0] getInst] eq "NULL"} break
        set next [lindex $loads 0]
        if {![string match BUF* [[[$next getInst] getMaster] getName]]} break
      }
    }
  }
  if {![llength $chain]} {
    puts "free-running $clock: no delay buffer chain"
    return 0
  }

  set taken 0
  while {1} {
    estimate_parasitics -placement
    # Registers below the chain's end, through buffers only
    set free {}
    set nets [list [[[lindex $chain end] findITerm Y] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[regexp {^(SDFH|DFFH|DFFASRHQN)} $master]} {
          dict set free [[$iterm getInst] getName] 1
        }
      }
    }
    set all {}
    set latest_free -1e9
    foreach sink [clock_sinks ss] {
      lassign $sink kind iterm sink_clock arrival
      if {$kind ne "register" || $sink_clock ne $clock} continue
      lappend all $arrival
      if {[dict exists $free [[$iterm getInst] getName]]} {
        set latest_free [expr {max($latest_free, $arrival)}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts [format "free-running %s: %d registers, latest %.1f ps, mean of all %d registers %.1f ps, %d delay buffers" \
            $clock [dict size $free] $latest_free [llength $all] $mean [llength $chain]]
    if {$latest_free <= $mean + $margin || ![llength $chain]} {
      return $taken
    }
    set last [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set in_net  [[$last findITerm A] getNet]
    set out_net [[$last findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $last} continue
      $iterm disconnect
      $iterm connect $in_net
    }
    puts "free-running $clock: [$last getName] taken out"
    odb::dbInst_destroy $last
    odb::dbNet_destroy $out_net
    incr taken
  }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
