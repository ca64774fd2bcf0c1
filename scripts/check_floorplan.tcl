# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source flow/common/session.tcl

set passed 0
set failed 0

proc report {status item text} {
  global passed failed
  if {$status eq "PASS"} {
    incr passed
  } else {
    incr failed
  }
  puts [format "%-4s  %-16s %s" $status $item $text]
}

proc finish {} {
  global passed failed level
  puts "floorplan check $level: $passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# An item whose body raises an error fails, so nothing unmeasured passes.
proc check_item {item body} {
  if {[catch {uplevel 1 $body} result]} {
    report FAIL $item "cannot evaluate: [lindex [split $result \n] 0]"
  } else {
    report [lindex $result 0] $item [lindex $result 1]
  }
}

proc verdict {good} {
  expr {$good ? "PASS" : "FAIL"}
}

proc first_few {names} {
  set shown [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append shown " and [expr {[llength $names] - 5}] more"
  }
  return $shown
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# One file a level, and CHECK_<KEY> in the environment overrides any key.
set level    unknown
set settings ""
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings $::env(CHECK_SETTINGS)
}
if {$settings eq "" || ![file readable $settings]} {
  report FAIL settings "settings file '$settings' not found (set CHECK_SETTINGS)"
  finish
}

set chains             0
set extra_liberty      {}
set partition_database ""
source $settings
foreach name [array names ::env CHECK_*] {
  if {$name ne "CHECK_SETTINGS"} {
    set [string tolower [string range $name 6 end]] $::env($name)
  }
}

set required {
  level database utilization utilization_band aspect aspect_band pin_sides
  routing_layer partition_master channel_max macro_halo_min scan_controls
  scan_chains unscanned_flops
}
set missing {}
foreach key $required {
  if {![info exists $key]} {
    lappend missing $key
  }
}
if {[llength $missing]} {
  report FAIL settings "$settings lacks [join $missing {, }]"
  finish
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![file readable $database]} {
  report FAIL database "$database not found"
  finish
}
if {[catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
  report FAIL database "$database could not be read: [lindex [split $message \n] 0]"
  finish
}
report PASS database $database

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

proc microns {value} {
  expr {$value / $::dbu}
}

# Boxes are lists of xmin ymin xmax ymax in database units.
proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap_um2 {first second} {
  lassign $first  left1 bottom1 right1 top1
  lassign $second left2 bottom2 right2 top2
  set width  [expr {min($right1, $right2) - max($left1, $left2)}]
  set height [expr {min($top1, $top2) - max($bottom1, $bottom2)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  expr {double($width) * $height / $::dbu / $::dbu}
}

# Halo widths are taken in the macro's own frame (left, bottom, right, top)
# and mirrored with the instance. dbBox_create sorts a halo's corners, so a
# halo can never be stored wider on the left than on the right in the die's
# frame, and a mirrored macro's narrow pin-side halo would land on its outer
# side.
proc halo_zone {inst} {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    error "[$inst getName] has no halo"
  }
  lassign [lmap side {xMin yMin xMax yMax} {$halo $side}] left bottom right top
  switch -- [$inst getOrient] {
    R0      { }
    MY      { lassign [list $right $left] left right }
    MX      { lassign [list $top $bottom] bottom top }
    R180    { lassign [list $right $top $left $bottom] left bottom right top }
    default { error "[$inst getName] is turned [$inst getOrient]" }
  }
  set box [$inst getBBox]
  list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
       [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]
}

set blocks      {}
set partitions  {}
set macros      {}
set cells       {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
    if {[$master getName] eq $partition_master} {
      lappend partitions $inst
    } else {
      lappend macros $inst
    }
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Rows are cut around blocks by the flow, but not always to the full halo.
# Sites under a hard blockage or inside a macro halo are taken off each row,
# so the figure holds at placement as well as later. Tap and end cells
# count, since they hold sites.
check_item utilization {
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend keepouts [box_of [$blockage getBBox]]
    }
  }
  foreach inst $macros {
    lappend keepouts [halo_zone $inst]
  }

  set placeable 0.0
  foreach row [$block getRows] {
    lassign [box_of [$row getBBox]] left bottom right top
    set covered {}
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$y0 < $top && $y1 > $bottom && $x0 < $right && $x1 > $left} {
        lappend covered [list [expr {max($x0, $left)}] [expr {min($x1, $right)}]]
      }
    }
    set free [expr {$right - $left}]
    set reach $left
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span x0 x1
      set x0 [expr {max($x0, $reach)}]
      if {$x1 > $x0} {
        set free  [expr {$free - ($x1 - $x0)}]
        set reach $x1
      }
    }
    set placeable [expr {$placeable + double($free) * ($top - $bottom) / $dbu / $dbu}]
  }
  if {$placeable <= 0.0} {
    error "no placeable rows"
  }

  set cell_area 0.0
  set tap_area  0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      set tap_area [expr {$tap_area + $area}]
    }
  }
  set measured [expr {100.0 * $cell_area / $placeable}]
  list [verdict [expr {abs($measured - $utilization) <= $utilization_band}]] \
    [format "%.1f %% (target %.1f +-%.1f), %.1f um2 of cells (%.1f in taps) over %.1f um2 placeable" \
       $measured $utilization $utilization_band $cell_area $tap_area $placeable]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# aspect names the longer side and how many times the other it should be.
check_item aspect {
  lassign $aspect long_side ratio
  set width  [microns [$die dx]]
  set height [microns [$die dy]]
  switch -- $long_side {
    height  { set measured [expr {$height / $width}] }
    width   { set measured [expr {$width / $height}] }
    default { error "aspect must name height or width, not '$long_side'" }
  }
  list [verdict [expr {abs($measured - $ratio) <= $aspect_band}]] \
    [format "%s to %s %.2f (target %.2f +-%.2f), die %.3f x %.3f um" \
       $long_side [expr {$long_side eq "height" ? "width" : "height"}] \
       $measured $ratio $aspect_band $width $height]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

# The side is the die edge that a pin touches. pin_sides pairs a regular
# expression with a side, and the first that matches a port binds.
proc pin_side {bterm} {
  global die
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
    }
  }
  set sides [lsort -unique $sides]
  if {![llength $sides]} {
    return inside
  }
  join $sides +
}

check_item "pin sides" {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $pin_sides {
      if {[regexp -- $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend wrong "$name unplaced"
    } elseif {$wanted eq ""} {
      lappend wrong "$name has no side in the settings"
    } elseif {[set found [pin_side $bterm]] ne $wanted} {
      lappend wrong "$name $found, wants $wanted"
    }
  }
  if {![llength $wrong]} {
    list PASS "$count of $count signal pins on their side"
  } else {
    list FAIL "[llength $wrong] of $count signal pins off their side: [first_few $wrong]"
  }
}

# The input port that drives a net through buffers, inverters and clock
# gates, or nothing where logic drives it
proc driving_port {net} {
  set seen {}
  while {$net ne "NULL" && $net ni $seen} {
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV|ICG)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net NULL
    foreach pin {A CLK} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return ""
}

# A port of lane N must lie within the x span of the partition that its
# rx_clkN port clocks, through the clock's port buffers.
if {[info exists pin_under_lane]} {
  check_item "pins under lane" {
    set spans {}
    set untraced {}
    foreach inst $partitions {
      set port [driving_port [[$inst findITerm rx_clk] getNet]]
      if {[regexp {^rx_clk(\d)$} $port -> number]} {
        dict set spans $number [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
      } else {
        lappend untraced [$inst getName]
      }
    }
    if {[llength $untraced]} {
      error "no rx_clkN port drives the rx_clk pin of [join $untraced {, }]"
    }
    if {![dict size $spans]} {
      error "no partition is clocked by an rx_clkN port"
    }
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![regexp -- $pin_under_lane $name -> number]} continue
      incr count
      if {![dict exists $spans $number]} {
        lappend wrong "$name: no lane $number"
        continue
      }
      lassign [dict get $spans $number] left right
      set box [$bterm getBBox]
      if {[$box xMin] < $left || [$box xMax] > $right} {
        lappend wrong "$name at x [format %.2f [microns [$box xMin]]]"
      }
    }
    if {!$count} {
      error "no port matches $pin_under_lane"
    }
    if {![llength $wrong]} {
      list PASS "$count of $count lane pins under their partition"
    } else {
      list FAIL "[llength $wrong] of $count lane pins outside their partition's span: [first_few $wrong]"
    }
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Each macro needs a halo at least macro_halo_min wide on every side, and no
# standard cell may sit in it. Intruders are counted by the macro side that
# they face, so a halo on the wrong side shows as such.
check_item "macro halos" {
  if {![llength $macros]} {
    list PASS "no macros"
  } else {
    set narrow    {}
    set intruded  {}
    set narrowest ""
    foreach inst $macros {
      set zone [halo_zone $inst]
      set box  [box_of [$inst getBBox]]
      lassign $box left bottom right top
      set widths [list [expr {$left - [lindex $zone 0]}] [expr {$bottom - [lindex $zone 1]}] \
                       [expr {[lindex $zone 2] - $right}] [expr {[lindex $zone 3] - $top}]]
      set width [microns [tcl::mathfunc::min {*}$widths]]
      if {$narrowest eq "" || $width < $narrowest} {
        set narrowest $width
      }
      if {$width < $macro_halo_min} {
        lappend narrow "[$inst getName] [format %.2f $width] um"
      }

      set sides {}
      foreach cell $cells {
        set cell_box [box_of [$cell getBBox]]
        if {[overlap_um2 $zone $cell_box] <= 0.0} continue
        lassign $cell_box x0 y0 x1 y1
        if {$y1 <= $bottom} {
          dict incr sides south
        } elseif {$y0 >= $top} {
          dict incr sides north
        } elseif {$x1 <= $left} {
          dict incr sides west
        } else {
          dict incr sides east
        }
      }
      if {[dict size $sides]} {
        set counts [join [lmap {side count} $sides {list $side $count}] ", "]
        lappend intruded "[$inst getName] [$inst getOrient] ($counts)"
      }
    }
    set text [format "%d macros, narrowest halo %.2f um (at least %.2f)" \
                [llength $macros] $narrowest $macro_halo_min]
    if {[llength $narrow]} {
      append text ", too narrow: [join $narrow {, }]"
    }
    if {[llength $intruded]} {
      append text ", cells in the halo of [join $intruded {, }]"
    } else {
      append text ", no cell in any halo"
    }
    list [verdict [expr {![llength $narrow] && ![llength $intruded]}]] $text
  }
}

# Channels are the gaps between neighbouring partitions in one row.
check_item channels {
  if {[llength $partitions] < 2} {
    list PASS "[llength $partitions] partitions, no channel"
  } else {
    set spans {}
    foreach inst $partitions {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set spans [lsort -integer -index 0 $spans]
    set widths {}
    foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
      if {[lindex $right 2] < [lindex $left 3] && [lindex $right 3] > [lindex $left 2]} {
        lappend widths [microns [expr {[lindex $right 0] - [lindex $left 1]}]]
      }
    }
    if {![llength $widths]} {
      error "no two partitions share a row"
    }
    set widest [tcl::mathfunc::max {*}$widths]
    list [verdict [expr {$widest <= $channel_max}]] \
      [format "widest %.3f um (at most %.1f), channels %s um" $widest $channel_max \
         [join [lmap width $widths {format %.3f $width}] " "]]
  }
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# A turned FinFET macro would run its gates across the standard cells'.
check_item orientation {
  set turned {}
  foreach inst $blocks {
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  if {![llength $turned]} {
    list PASS "[llength $blocks] blocks, all upright (R0, MY, MX, R180)"
  } else {
    list FAIL "[llength $turned] of [llength $blocks] blocks turned: [first_few $turned]"
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

check_item "routing layer" {
  set limit [$tech findLayer $routing_layer]
  if {$limit eq "NULL"} {
    error "no layer $routing_layer"
  }
  set limit_level [$limit getRoutingLevel]
  set flow_level  [$block getMaxRoutingLayer]
  set flow_name   "unset"
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == $flow_level && $flow_level > 0} {
      set flow_name [$layer getName]
    }
  }
  set above {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
          lappend above "pin [$bterm getName] [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$step == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
      } else {
        continue
      }
      if {[$layer getRoutingLevel] > $limit_level} {
        lappend above "net [$net getName] [$layer getName]"
        break
      }
    }
  }
  set good [expr {$flow_level == $limit_level && ![llength $above]}]
  set text "flow routes to $flow_name (target $routing_layer)"
  if {[llength $above]} {
    append text ", above it: [first_few $above]"
  } else {
    append text ", no signal pin or wire above it"
  }
  list [verdict $good] $text
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Flops are what the timer calls edge-triggered registers, so the Liberty of
# the slow corner is read for them.
read_corner ss
foreach lib $extra_liberty {
  read_liberty $lib
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

check_item "scan ports" {
  set wanted $scan_controls
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend wanted "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set absent {}
  foreach name $wanted {
    if {[$block findBTerm $name] eq "NULL"} {
      lappend absent $name
    }
  }
  if {![llength $absent]} {
    list PASS "[join $scan_controls {, }] and $scan_chains chains of scan_in and scan_out"
  } else {
    list FAIL "missing [first_few $absent]"
  }
}

# Nets that scan_en reaches through buffers and inverters alone
proc buffered_nets {net} {
  set reached [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $reached} {
          lappend reached [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $reached
}

check_item "scan flops" {
  set flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    error "the timer finds no flip-flops"
  }
  set enable_term [$block findBTerm scan_en]
  if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    error "no scan_en net"
  }
  set enable_nets [buffered_nets [$enable_term getNet]]
  set plain   {}
  set exempt  0
  set unwired {}
  foreach inst $flops {
    if {[is_scan_flop $inst]} {
      set enable [[$inst findITerm SE] getNet]
      if {$enable eq "NULL" || $enable ni $enable_nets} {
        lappend unwired [$inst getName]
      }
    } elseif {[regexp -- $unscanned_flops [$inst getName]]} {
      incr exempt
    } else {
      lappend plain "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  set scanned [expr {[llength $flops] - $exempt - [llength $plain]}]
  set text "$scanned of [llength $flops] flops are scan flops, $exempt exempt by name"
  if {[llength $plain]} {
    append text ", not scan: [first_few $plain]"
  }
  if {[llength $unwired]} {
    append text ", SE off scan_en: [first_few $unwired]"
  }
  list [verdict [expr {![llength $plain] && ![llength $unwired]}]] $text
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# From a net, the scan inputs, partition scan pins and scan outputs that it
# reaches through buffers and inverters. A scan input parked on its own
# flop's output is not a link.
proc chain_sinks {net} {
  set sinks {}
  foreach current [buffered_nets $net] {
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_scan_flop $inst]} {
        lappend sinks [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend sinks [list partition $inst $index]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend sinks [list port $index]
      }
    }
  }
  return $sinks
}

proc flop_output {inst} {
  foreach term {QN Q} {
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives nothing"
}

# Walks a chain of a block from its scan_in to its scan_out and returns the
# flops on it, each as the partition instance that holds it (empty at this
# level) and the flop. A partition's part is walked in its own database.
proc walk_chain {block chain} {
  set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set seen  {}
  while 1 {
    if {$net eq "NULL"} {
      error "chain $chain breaks after [llength $flops] flops"
    }
    set sinks {}
    foreach sink [chain_sinks $net] {
      if {[lindex $sink 0] ne "flop" || [lindex $sink 1] ni $seen} {
        lappend sinks $sink
      }
    }
    if {[llength $sinks] != 1} {
      error "chain $chain forks or breaks after [llength $flops] flops"
    }
    lassign [lindex $sinks 0] kind target index
    switch -- $kind {
      port {
        if {$target != $chain} {
          error "chain $chain ends at scan_out\[$target\]"
        }
        return $flops
      }
      flop {
        lappend flops [list "" $target]
        lappend seen  $target
        set net [flop_output $target]
      }
      partition {
        foreach inner [partition_chain $index] {
          lappend flops [list $target $inner]
        }
        set net [[$target findITerm "scan_out\[$index\]"] getNet]
      }
    }
  }
}

# A partition's chain, walked once in the partition's own database and kept
# for its other instances
proc partition_chain {index} {
  global partition_block partition_chains partition_database
  if {![info exists partition_block]} {
    if {![file readable $partition_database]} {
      error "partition database '$partition_database' not found"
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $partition_database
    set partition_block [[$database getChip] getBlock]
  }
  if {![dict exists $partition_chains $index]} {
    set flops {}
    if {[catch {walk_chain $partition_block $index} inner]} {
      error "in the partition, $inner"
    }
    foreach entry $inner {
      lappend flops [lindex $entry 1]
    }
    dict set partition_chains $index $flops
  }
  dict get $partition_chains $index
}

# A partition's flop takes the clock of the top port that drives the
# partition pin behind its clock pin.
proc partition_flop_clock {partition flop} {
  global port_clocks
  set pin [driving_port [[$flop findITerm CLK] getNet]]
  if {$pin eq ""} {
    error "[$flop getName] in [$partition getName] has no clock pin behind it"
  }
  set port [driving_port [[$partition findITerm $pin] getNet]]
  if {![dict exists $port_clocks $port]} {
    error "[$partition getName]/$pin is driven by no clock port"
  }
  dict get $port_clocks $port
}

if {$chains} {
  read_constraints $sdc
  set domain {}
  set port_clocks {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      dict lappend domain [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
    foreach source [get_property $clock sources] {
      dict lappend port_clocks [get_name $source] [get_name $clock]
    }
  }
  set partition_chains {}

  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    check_item "chain $chain" {
      set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
      if {$start eq "NULL" || ![llength [chain_sinks $start]]} {
        list FAIL "not stitched yet, scan_in\[$chain\] reaches no scan input"
      } elseif {[catch {walk_chain $block $chain} flops]} {
        list FAIL $flops
      } elseif {![llength $flops]} {
        list FAIL "no flops between scan_in\[$chain\] and scan_out\[$chain\]"
      } else {
        set clocks {}
        set holders {}
        foreach entry $flops {
          lassign $entry partition inst
          if {$partition eq ""} {
            set name [$inst getName]
            if {![dict exists $domain $name]} {
              error "$name has no clock"
            }
            lappend clocks {*}[dict get $domain $name]
          } else {
            lappend clocks {*}[partition_flop_clock $partition $inst]
            dict incr holders [$partition getName]
          }
        }
        set clocks [lsort -unique $clocks]
        set text "[llength $flops] flops on [join $clocks {, }]"
        dict for {name count} $holders {
          append text ", $count inside $name"
        }
        list [verdict [expr {[llength $clocks] == 1}]] $text
      }
    }
  }
}

finish
