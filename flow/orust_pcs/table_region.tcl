# ============================================================================
# table_region.tcl : flit store correction table placement region
# ============================================================================

set table_group_name correction_table

proc table_inst_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc sequential {inst} {
  set master [[$inst getMaster] getName]
  regexp {^(SDFH|DFFH|DFFL|DHL|DLL|ICG|ASYNC)} $master
}

# Cells driven only by members of the group's load side
proc loads_of {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]]} {
      return ""
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
}

proc in_table {inst} {
  set group [$inst getGroup]
  expr {$group ne "NULL" && [$group getName] eq $::table_group_name}
}

proc drives_only_table {inst} {
  set loads [loads_of $inst]
  if {![llength $loads]} {
    return 0
  }
  foreach load $loads {
    if {![in_table $load]} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------

# The rows, their clock gates, the read registers and the cones behind
# them up to other registers, as far as a cell drives only the table.
proc table_seeds {} {
  set seeds {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [table_inst_name $inst]
    if {[regexp {^u_flit_store\.(g_row\[\d+\]\.|head_entry_q|head_gap_q|head_ready_q|entry_ready_q|gap_table)} $name]} {
      lappend seeds $inst
    }
  }
  return $seeds
}

proc add_fanin_cones {group} {
  set pending [$group getInsts]
  set added 0
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach driver [$net getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} continue
        set source [$driver getInst]
        if {[in_table $source] || [[$source getMaster] isBlock] || [sequential $source]} continue
        if {[$source getGroup] ne "NULL" || ![drives_only_table $source]} continue
        $group addInst $source
        lappend pending $source
        incr added
      }
    }
  }
  return $added
}

# Buffers, inverters and clock gates that later stages add are taken in
# when they drive the table alone, so legalization keeps them inside.
proc adopt_table_cells {} {
  set group [[ord::get_db_block] findGroup $::table_group_name]
  if {$group eq "NULL"} {
    return 0
  }
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
      if {[drives_only_table $inst]} {
        $group addInst $inst
        incr adopted
        set changed 1
      }
    }
  }
  puts "adopted $adopted cells into $::table_group_name"

  # Members that repair placed outside the fence go to its nearest point
  # inside, so that legalization only has to find them a site nearby.
  set fence [lindex [[$group getRegion] getBoundaries] 0]
  set pulled 0
  foreach inst [$group getInsts] {
    if {[$inst isFixed]} continue
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set nx [expr {min(max($x, [$fence xMin]), [$fence xMax] - [$box getDX])}]
    set ny [expr {min(max($y, [$fence yMin]), [$fence yMax] - [$box getDY])}]
    if {$nx != $x || $ny != $y} {
      $inst setLocation $nx $ny
      incr pulled
    }
  }
  puts "moved $pulled members into $::table_group_name"

  # Other cells that repair left inside the fence go to its nearest edge,
  # since legalization searches only a few rows around each cell.
  set fence [lindex [[[[ord::get_db_block] findGroup $::table_group_name] getRegion] getBoundaries] 0]
  set evicted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$fence xMin] || $x >= [$fence xMax] || $y <= [$fence yMin] || $y >= [$fence yMax]} continue
    set moves [list \
      [expr {$x - [$fence xMin]}] [list [expr {[$fence xMin] - [$box getDX]}] [$box yMin]] \
      [expr {[$fence xMax] - $x}] [list [$fence xMax] [$box yMin]] \
      [expr {$y - [$fence yMin]}] [list [$box xMin] [expr {[$fence yMin] - [$box getDY]}]] \
      [expr {[$fence yMax] - $y}] [list [$box xMin] [$fence yMax]]]
    set best [lindex [lsort -integer -stride 2 -index 0 $moves] 1]
    $inst setLocation {*}$best
    incr evicted
  }
  puts "moved $evicted other cells out of $::table_group_name"
  return $adopted
}

proc table_area {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set area  0.0
  foreach inst [[$block findGroup $::table_group_name] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Region
# ----------------------------------------------------------------------------

# The scan swap creates each flop anew, outside any group, so the table's
# flops are added again after it.
proc join_table_seeds {} {
  set group [[ord::get_db_block] findGroup $::table_group_name]
  set joined 0
  foreach inst [table_seeds] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
  puts "$::table_group_name: $joined registers joined again"
  return $joined
}

# The region is fenced, so no other cell is placed inside it. Its box is
# drawn once the members' area is known.
proc create_table_region {} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $::table_group_name]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $::table_group_name]
  foreach inst [table_seeds] {
    $group addInst $inst
  }
  set seeds [llength [$group getInsts]]
  set cones [add_fanin_cones $group]
  puts [format "%s: %d registers and gates, %d cone cells, %.1f um2" \
          $::table_group_name $seeds $cones [table_area]]
  return $region
}

# ----------------------------------------------------------------------------
# Placement check
# ----------------------------------------------------------------------------

# check_placement stops with a vector range error once the fence has
# members, so the fence is checked here and taken down around the stock
# check, then put back with the same box and members.
proc check_table_placement {} {
  set block  [ord::get_db_block]
  set group  [$block findGroup $::table_group_name]
  if {$group eq "NULL"} {
    check_placement -verbose
    return
  }
  set region [$group getRegion]
  set box    [lindex [$region getBoundaries] 0]
  set fence  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $fence x0 y0 x1 y1

  set members {}
  set misplaced {}
  foreach inst [$group getInsts] {
    lappend members [$inst getName]
    set cell [$inst getBBox]
    if {[$cell xMin] < $x0 || [$cell yMin] < $y0 || [$cell xMax] > $x1 || [$cell yMax] > $y1} {
      lappend misplaced [$inst getName]
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend intruders [$inst getName]
    }
  }
  if {[llength $misplaced] || [llength $intruders]} {
    error "$::table_group_name: [llength $misplaced] members outside the fence (first [lindex $misplaced 0]),\
           [llength $intruders] other cells inside it (first [lindex $intruders 0])"
  }

  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  check_placement -verbose

  set region [odb::dbRegion_create $block $::table_group_name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$fence
  set group [odb::dbGroup_create $region $::table_group_name]
  foreach name $members {
    $group addInst [$block findInst $name]
  }
  puts "$::table_group_name: [llength $members] cells inside the fence, none beside them"
}

# Repair at global route legalizes each buffer as it is inserted, and one
# inside the fence that does not drive the table alone cannot be placed
# (DPL-0036 in run top_fence). From global route on, the fence is taken
# down, and the table keeps the placement that it gave.
proc remove_table_fence {} {
  set block [ord::get_db_block]
  set group [$block findGroup $::table_group_name]
  if {$group eq "NULL"} {
    return
  }
  set region [$group getRegion]
  set members [llength [$group getInsts]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  puts "$::table_group_name: fence taken down, $members cells keep their places"
}
