# ============================================================================
# gray_bus_table.tcl : Gray pointer bus table and verdict
# ============================================================================

set delay_limit_ps  600.0
set spread_limit_ps 120.0
set corners {ss ff}
set buses   {write read}
set bits    {0 1 2 3 4 5}

set failures {}
proc failure {text} {
  lappend ::failures $text
}

# ----------------------------------------------------------------------------
# Bit reports, one a corner
# ----------------------------------------------------------------------------

# Every line must parse, and every section must be there: the database, a
# routed basis, the corner, each bus with bits 0 to 5, and the closing line.
set rows {}
set databases {}
foreach file $argv {
  if {![file readable $file]} {
    failure "report $file is missing"
    continue
  }
  set stream [open $file]
  set text [read $stream]
  close $stream

  set corner ""
  set sections {}
  set number 0
  foreach line [split [string trimright $text \n] \n] {
    incr number
    if {[regexp {^database (\S+)$} $line -> database]} {
      dict set sections database 1
      lappend databases $database
    } elseif {[regexp {^basis (routed|placed)$} $line -> basis]} {
      dict set sections basis 1
      if {$basis ne "routed"} {
        failure "$file: the database is not routed, so its delays are estimates"
      }
    } elseif {[regexp {^corner (ss|tt|ff)$} $line -> corner]} {
      dict set sections corner 1
    } elseif {[regexp {^bus (write|read)$} $line -> bus]} {
      dict set sections "bus $bus" 1
    } elseif {[regexp {^bit (write|read) (\d) (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> bus bit from to delay arrival]} {
      if {$corner eq "" || ![dict exists $sections "bus $bus"]} {
        failure "$file line $number: bit before its corner or bus"
        continue
      }
      if {[dict exists $rows $corner $bus $bit]} {
        failure "$file line $number: $bus bus bit $bit repeated"
      }
      dict set rows $corner $bus $bit [list $from $to $delay $arrival]
    } elseif {$line eq "end"} {
      dict set sections end 1
    } else {
      failure "$file line $number unparsed: $line"
    }
  }
  foreach section {database basis corner "bus write" "bus read" end} {
    if {![dict exists $sections $section]} {
      failure "$file: no '$section' section"
    }
  }
}
if {[llength [lsort -unique $databases]] > 1} {
  failure "the corners were measured on different databases: [lsort -unique $databases]"
}

# ----------------------------------------------------------------------------
# Table and limits
# ----------------------------------------------------------------------------

puts "Gray pointer buses of orust_lane, datapath delay from the launch clock pin to the synchronizer D pin"
puts "database [lindex $databases 0], parasitics extracted from the routed wires"
puts ""
puts [format "%-6s %-6s %-4s %-40s %-46s %9s %11s" corner bus bit from to delay_ps arrival_ps]
set spreads {}
foreach corner $corners {
  foreach bus $buses {
    set arrivals {}
    foreach bit $bits {
      if {![dict exists $rows $corner $bus $bit]} {
        failure "[string toupper $corner] $bus bus bit $bit not measured"
        continue
      }
      lassign [dict get $rows $corner $bus $bit] from to delay arrival
      lappend arrivals $arrival
      puts [format "%-6s %-6s %-4d %-40s %-46s %9.1f %11.1f" $corner $bus $bit $from $to $delay $arrival]
      if {$delay >= $delay_limit_ps} {
        failure [format "%s bus bit %d at %s: %.1f ps, at or above %.0f ps" $bus $bit [string toupper $corner] $delay $delay_limit_ps]
      }
    }
    if {[llength $arrivals] == [llength $bits]} {
      set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      lappend spreads [list $corner $bus $spread]
      if {$spread > $spread_limit_ps} {
        failure [format "%s bus spread at %s: %.1f ps, above %.0f ps" $bus [string toupper $corner] $spread $spread_limit_ps]
      }
    }
  }
}

puts ""
puts [format "%-6s %-6s %9s %9s" corner bus spread_ps limit_ps]
foreach entry $spreads {
  lassign $entry corner bus spread
  puts [format "%-6s %-6s %9.1f %9.1f" $corner $bus $spread $spread_limit_ps]
}
puts ""

if {[llength $failures]} {
  foreach text $failures {
    puts "FAIL  $text"
  }
  puts "FAIL  Gray buses: [llength $failures] fault(s)"
  exit 1
}
puts "PASS  Gray buses: every bit under $delay_limit_ps ps at SS and FF, and each bus within $spread_limit_ps ps"
