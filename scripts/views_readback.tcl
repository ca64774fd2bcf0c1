# ============================================================================
# views_readback.tcl : one level's LEF, Liberty, netlist or SDC read back
# ============================================================================

set level   $::env(LEVEL)
set views   $::env(VIEWS)
set scratch $::env(SCRATCH)
set kind    $::env(READBACK)
set corners {ss tt ff}

proc readback_fail {text} {
  global level
  puts "FAIL  views readback $level: $text"
  exit 1
}

# Runs a command and fails on an error or on any error or warning line
# that the tool prints meanwhile.
proc read_clean {what args} {
  set openroad [expr {[info commands utl::teeStringBegin] ne ""}]
  if {$openroad} {
    utl::teeStringBegin
  } else {
    sta::redirect_string_begin
  }
  set failed [catch {uplevel 1 $args} message]
  if {$openroad} {
    set log [utl::teeStringEnd]
  } else {
    set log [sta::redirect_string_end]
    puts -nonewline $log
  }
  if {$failed} {
    readback_fail "$what: [lindex [split $message \n] 0]"
  }
  set bad [regexp -all -inline -line {^.*(\[ERROR|\[WARNING|^Error|^Warning).*$} $log]
  if {[llength $bad]} {
    readback_fail "$what: [lindex $bad 0]"
  }
}

proc write_names {file names} {
  set stream [open $file w]
  puts $stream [join [lsort $names] \n]
  close $stream
}

# ----------------------------------------------------------------------------
# LEF, in OpenROAD
# ----------------------------------------------------------------------------

if {$kind eq "lef"} {
  source flow/common/platform.tcl
  read_clean "kit LEF" read_lef $tech_lef
  foreach lef $cell_lefs {
    read_clean "kit LEF" read_lef $lef
  }
  foreach lef [split [string trim $::env(MORE_LEFS)]] {
    read_clean $lef read_lef $lef
  }
  read_clean $views/$level.lef read_lef $views/$level.lef

  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    readback_fail "$views/$level.lef has no macro $level"
  }
  if {![$master isBlock]} {
    readback_fail "$level in $views/$level.lef is not CLASS BLOCK"
  }
  set names {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies "[$mterm getName]:[$mterm getSigType]"
    }
    if {![llength [$mterm getMPins]]} {
      readback_fail "pin [$mterm getName] has no shape"
    }
  }
  if {[lsort $supplies] ne {VDD:POWER VSS:GROUND}} {
    readback_fail "supply pins are '$supplies', want VDD POWER and VSS GROUND"
  }
  set obstructions [llength [$master getObstructions]]
  if {!$obstructions} {
    readback_fail "$level has no obstruction"
  }
  write_names $scratch/ports_lef.txt $names
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stream [open $scratch/size_lef.txt w]
  puts $stream "[expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
  close $stream
  puts [format "READBACK lef %s: %d pins, VDD and VSS, %d obstructions, %.3f x %.3f um" $level \
          [llength $names] $obstructions [expr {[$master getWidth] / double($dbu)}] \
          [expr {[$master getHeight] / double($dbu)}]]
  exit 0
}

# ----------------------------------------------------------------------------
# Liberty, in OpenSTA
# ----------------------------------------------------------------------------

# Supply of each corner, SS 0.63 V, TT 0.70 V and FF 0.77 V
if {$kind eq "liberty"} {
  set supply {ss 0.63 tt 0.70 ff 0.77}
  set previous {}
  foreach corner $corners {
    set file $views/${level}_$corner.lib
    read_clean $file read_liberty $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts]
        || abs($volts - [dict get $supply $corner]) > 0.001} {
      readback_fail "$file is not at the [string toupper $corner] supply of [dict get $supply $corner] V"
    }
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
      readback_fail "$file has no cell $level in library ${level}_$corner"
    }
    set names {}
    foreach port [get_lib_pins ${level}_$corner/$level/*] {
      if {![$port is_bus]} {
        lappend names [get_name $port]
      }
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {!$arcs} {
      readback_fail "$file has no timing arc"
    }
    if {[llength $previous] && [lsort $names] ne [lsort $previous]} {
      readback_fail "$file has other pins than the corner before it"
    }
    set previous $names
    puts [format "READBACK liberty %s %s: %d pins, %d timing arc sets" $level $corner [llength $names] $arcs]
  }
  write_names $scratch/ports_liberty.txt $previous
  exit 0
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and SDC, in OpenSTA
# ----------------------------------------------------------------------------

if {$kind eq "netlist"} {
  source flow/common/platform.tcl
  source scripts/parasitic_annotation.tcl
  # The kit's own Liberty repeats a warning per cell, so only its errors
  # count.
  foreach lib [liberty_files ss $vt_all] {
    if {[catch {read_liberty $lib} message]} {
      readback_fail "kit Liberty $lib: $message"
    }
  }
  foreach lib [split [string trim $::env(MORE_LIBS)]] {
    read_clean $lib read_liberty $lib
  }
  read_clean $views/$level.v read_verilog $views/$level.v
  read_clean "link of $level" link_design $level

  set names {}
  foreach port [get_ports *] {
    if {![$port is_bus]} {
      lappend names [get_full_name $port]
    }
  }
  write_names $scratch/ports_netlist.txt $names

  # Every driver with a load must carry parasitics.
  read_clean $views/${level}_ss.spef read_spef $views/${level}_ss.spef
  if {[catch {unannotated_drivers} found]} {
    readback_fail $found
  }
  lassign $found missing unloaded
  if {[llength $missing]} {
    readback_fail "[llength $missing] loaded drivers without parasitics in $views/${level}_ss.spef, first [lindex $missing 0]"
  }

  # Every SDC on the same netlist, one after another
  set sdc_files [split [string trim $::env(SDC_FILES)]]
  foreach sdc $sdc_files {
    read_clean $sdc read_sdc $sdc
  }
  puts [format "READBACK netlist %s: %d instances, %d ports, every loaded driver annotated, %d without load, %d SDC files" \
          $level [llength [get_cells -hierarchical *]] [llength $names] $unloaded [llength $sdc_files]]
  exit 0
}

readback_fail "READBACK '$kind' is none of lef, liberty, netlist"
