# ============================================================================
# gray_bus_report.tcl : Gray pointer bus delay and spread
# ============================================================================

source flow/common/session.tcl
source scripts/latest_database.tcl
set_thread_count 4

set delay_limit_ps  600.0
set spread_limit_ps 120.0

# Synthesis merges Gray bit 5 of the read pointer with binary bit 5, so
# read_pointer[5] can launch that bit.
set buses {
  write {u_write.write_gray[*]*}                     {u_read.g_write_sync[*].u_sync.stage1*/D}
  read  {u_read.read_gray[*]* u_read.read_pointer[5]*} {u_write.g_read_sync[*].u_sync.stage1*/D}
}

proc fail {text} {
  puts "FAIL  Gray buses: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

set database [latest_database orust_lane]
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
if {$database eq "" || ![file readable $database]} {
  fail "no lane database '$database'"
}
if {[catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
  fail "$database could not be read: [lindex [split $message \n] 0]"
}
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set clock_tree_built 1
    break
  }
}

read_corner ss
set_layers
suppress_message STA 1010
if {[catch {read_sdc constraints/orust_lane.func.sdc} message]} {
  fail "constraints could not be read: $message"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set scratch build/own_checks/gray_bus
file mkdir $scratch
if {$routed} {
  set spef $scratch/[file rootname [file tail $database]]_ss.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set basis "routed, extracted parasitics"
} else {
  estimate_parasitics -placement
  set basis "not routed, wires estimated from placement: an estimate"
}

# ----------------------------------------------------------------------------
# Bits
# ----------------------------------------------------------------------------

# The delay runs from the launching register's clock pin to the
# synchronizer's D pin, so clock latency drops out. Times are in ps.
proc bit_delay {sources endpoint} {
  set paths [find_timing_paths -path_delay max -from $sources -to $endpoint]
  if {![llength $paths]} {
    return {}
  }
  set path   [lindex $paths 0]
  set start  [get_full_name [get_property $path startpoint]]
  set arrive [get_property [lindex [get_property $path points] end] arrival]
  set launch [get_property [get_pins [file dirname $start]/CLK] arrival_max_rise]
  list [expr {$arrive - $launch}] [file dirname $start]
}

puts "database $database ($basis), SS corner"
puts [format "%-6s %-4s %-44s %-44s %9s" bus bit from to delay_ps]

set failures {}
foreach {bus source_pattern sink_pattern} $buses {
  set sources [get_cells $source_pattern]
  set sinks   [get_pins $sink_pattern]
  if {[llength $sources] < 6 || [llength $sinks] != 6} {
    lappend failures "$bus bus: [llength $sources] launch registers and [llength $sinks] synchronizer pins, want 6 each"
    continue
  }
  set delays {}
  foreach sink $sinks {
    set name [get_full_name $sink]
    if {![regexp {sync\[(\d+)\]} $name -> bit]} {
      lappend failures "$bus bus: no bit number in $name"
      continue
    }
    set found [bit_delay $sources $sink]
    if {![llength $found]} {
      lappend failures "$bus bus bit $bit: no path into $name"
      continue
    }
    lassign $found delay_ps start
    lappend delays $delay_ps
    puts [format "%-6s %-4d %-44s %-44s %9.1f" $bus $bit $start [file dirname $name] $delay_ps]
    if {$delay_ps >= $delay_limit_ps} {
      lappend failures [format "%s bus bit %d: %.1f ps, at or above %.0f ps" $bus $bit $delay_ps $delay_limit_ps]
    }
  }
  if {[llength $delays] == 6} {
    set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
    puts [format "%-6s spread %.1f ps" $bus $spread]
    if {$spread > $spread_limit_ps} {
      lappend failures [format "%s bus spread %.1f ps, above %.0f ps" $bus $spread $spread_limit_ps]
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  fail "[llength $failures] fault(s) on $database"
}
puts "PASS  Gray buses: every bit under $delay_limit_ps ps and each bus within $spread_limit_ps ps ($basis)"
