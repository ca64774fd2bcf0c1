# ============================================================================
# gray_bus_report.tcl : Gray pointer bit delays at one corner
# ============================================================================

source flow/common/session.tcl
source scripts/latest_database.tcl
set_thread_count 4

set corner  [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set scratch [expr {[info exists ::env(SCRATCH)] ? $::env(SCRATCH) : "build/own_checks/gray_bus"}]
file mkdir $scratch
set raw $scratch/gray_$corner.txt
file delete $raw

set buses {
  write {u_write.write_gray[*]*} {u_read.g_write_sync[*].u_sync.stage1*/D}
  read  {u_read.read_gray[*]*}   {u_write.g_read_sync[*].u_sync.stage1*/D}
}

proc fail {text} {
  puts "FAIL  Gray buses: $text"
  exit 1
}

if {$corner ni {ss ff tt}} {
  fail "CORNER '$corner' is none of ss, tt, ff"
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

read_corner $corner
set_layers
suppress_message STA 1010
set ::clock_tree_built 1
if {[catch {read_sdc constraints/orust_lane.func.sdc} message]} {
  fail "constraints could not be read: $message"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$routed} {
  set spef $scratch/[file rootname [file tail $database]]_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set basis routed
} else {
  estimate_parasitics -placement
  set basis placed
}

# ----------------------------------------------------------------------------
# Bits
# ----------------------------------------------------------------------------

# The datapath delay runs from the launching register's clock pin to the
# synchronizer's D pin, so clock latency drops out of it. The arrival at
# the D pin keeps the launch clock's latency, so that the spread of a bus
# includes the skew between its launching registers. Times are in ps.
proc bit_timing {sources endpoint} {
  set paths [find_timing_paths -path_delay max -from $sources -to $endpoint]
  if {![llength $paths]} {
    return {}
  }
  set path    [lindex $paths 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set start   [file dirname [get_full_name [get_property $path startpoint]]]
  set clock   [get_property [get_pins $start/CLK] arrival_max_rise]
  list $start [expr {$arrival - $clock}] $arrival
}

set lines [list "database $database" "basis $basis" "corner $corner"]
foreach {bus source_pattern sink_pattern} $buses {
  lappend lines "bus $bus"
  set sources [get_cells $source_pattern]
  foreach sink [get_pins $sink_pattern] {
    set name [get_full_name $sink]
    if {![regexp {sync\[(\d+)\]} $name -> bit]} {
      lappend lines "no bit number in $name"
      continue
    }
    set found [bit_timing $sources $sink]
    if {![llength $found]} {
      lappend lines "no path into $name"
      continue
    }
    lassign $found start delay arrival
    lappend lines [format "bit %s %d %s %s %.1f %.1f" $bus $bit $start [file dirname $name] $delay $arrival]
  }
}
lappend lines end

set stream [open $raw w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
