# ============================================================================
# slvt_share.tcl : SLVT share of each level's cells
# ============================================================================

source scripts/latest_database.tcl

set limit_pct 35.0

# One level a session, since a second read_db in one session crashes.
if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {orust_lane orust_pcs}} {
  puts "FAIL  SLVT share: set LEVEL to orust_lane or orust_pcs"
  exit 1
}
set level $::env(LEVEL)

set database [latest_database $level]
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
if {$database eq "" || ![file readable $database]} {
  puts "FAIL  SLVT share $level: no stage database '$database' under build/$level"
  exit 1
}
if {[catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
  puts "FAIL  SLVT share $level: $database could not be read: [lindex [split $message \n] 0]"
  exit 1
}

# Taps, fillers and end caps are left out, and partitions count at their
# own level.
set skipped_types {CORE_SPACER CORE_WELLTAP ENDCAP}

set counts  {L 0 R 0 SL 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $skipped_types} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown [$master getName]
  }
}
if {[llength $unknown]} {
  puts "FAIL  SLVT share $level: [llength $unknown] cells of no known Vt, first [lindex $unknown 0]"
  exit 1
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "FAIL  SLVT share $level: $database holds no standard cells"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]

puts [format "%-11s %-24s %7s %7s %7s %7s %8s" level database LVT RVT SLVT cells "SLVT %"]
puts [format "%-11s %-24s %7d %7d %7d %7d %8.1f" $level [file tail $database] \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total $share]

if {$share > $limit_pct} {
  puts [format "FAIL  SLVT share %s: %.1f %% of %d cells, above %.0f %%" $level $share $total $limit_pct]
  exit 1
}
puts [format "PASS  SLVT share %s: %.1f %% of %d cells, at most %.0f %%" $level $share $total $limit_pct]
