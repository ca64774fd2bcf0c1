# ============================================================================
# latest_database.tcl : newest stage database of a level
# ============================================================================

# Stages are ordered by the numbers that lead their names, so 4_1_scan
# follows 4_place and 6_final follows 5_route. A name without a number
# after the stage, such as 4_place, counts as step 0.
proc stage_key {path} {
  set key {}
  foreach field [split [file rootname [file tail $path]] _] {
    if {![string is digit -strict $field]} break
    lappend key [scan $field %d]
  }
  while {[llength $key] < 3} {
    lappend key 0
  }
  return $key
}

proc compare_stages {first second} {
  foreach a [stage_key $first] b [stage_key $second] {
    if {$a != $b} {
      return [expr {$a < $b ? -1 : 1}]
    }
  }
  return 0
}

proc latest_database {level} {
  set found [glob -nocomplain build/$level/\[0-9\]*.odb]
  if {![llength $found]} {
    return ""
  }
  lindex [lsort -command compare_stages $found] end
}
