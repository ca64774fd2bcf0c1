# ============================================================================
# pipe_pin_table.tcl : PIPE pin slack table and verdict
# ============================================================================

set failures {}
proc failure {text} {
  lappend ::failures $text
}

# ----------------------------------------------------------------------------
# Reports, one a corner
# ----------------------------------------------------------------------------

# Each line is a key and its value, and every key below must appear once:
# the database, its extraction, the loaded nets left out of it, the corner,
# the PIPE inputs left untimed, the worst setup and hold path, and the
# closing line.
set formats {
  database    {^\S+$}
  parasitics  {^\S+$}
  unannotated {^\d+$}
  corner      {^(ss|ff)$}
  inputs      {^(\d+) untimed (\d+)$}
  setup       {^(\d+) (-?[0-9.]+) (\S+)$}
  hold        {^(\d+) (-?[0-9.]+) (\S+)$}
  end         {^$}
}

set rows {}
set layouts {}
foreach file $argv {
  if {[catch {open $file} stream]} {
    failure "report $file is missing"
    continue
  }
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream

  set report {}
  set number 0
  foreach line $lines {
    incr number
    set key [lindex [split $line] 0]
    set value [string range $line [string length "$key "] end]
    if {![dict exists $formats $key] || ![regexp [dict get $formats $key] $value]} {
      failure "$file line $number unparsed: $line"
    } elseif {[dict exists $report $key]} {
      failure "$file line $number repeats '$key'"
    } else {
      dict set report $key $value
    }
  }
  set complete 1
  foreach key [dict keys $formats] {
    if {![dict exists $report $key]} {
      failure "$file: no '$key' section"
      set complete 0
    }
  }
  if {!$complete} continue

  set corner [dict get $report corner]
  if {[dict exists $rows $corner]} {
    failure "$file: corner $corner reported twice"
  }
  lappend layouts "[dict get $report database] [dict get $report parasitics]"
  if {[dict get $report unannotated] > 0} {
    failure "$file: [dict get $report unannotated] loaded nets without parasitics"
  }
  lassign [dict get $report inputs] inputs - untimed
  if {$inputs == 0 || $untimed > 0} {
    failure "$file: $untimed of $inputs PIPE inputs untimed"
  }
  foreach check {setup hold} {
    dict set rows $corner $check [dict get $report $check]
  }
}
if {[llength [lsort -unique $layouts]] > 1} {
  failure "the corners were timed on different layouts: [join [lsort -unique $layouts] {, }]"
}
foreach corner {ss ff} {
  if {![dict exists $rows $corner]} {
    failure "no complete report of corner $corner"
  }
}

# ----------------------------------------------------------------------------
# Table and limits
# ----------------------------------------------------------------------------

puts "PIPE inputs of orust_lane against the rx_clk edge at the pin, routed extraction"
puts "layout [lindex $layouts 0]"
puts [format "%-6s %-5s %9s %10s  %s" corner check endpoints slack_ps "worst endpoint"]
set summary {}
dict for {corner checks} $rows {
  dict for {check row} $checks {
    lassign $row endpoints slack endpoint
    puts [format "%-6s %-5s %9d %+10.1f  %s" [string toupper $corner] $check $endpoints $slack $endpoint]
    if {$slack < 0} {
      failure [format "%s %+.1f ps at %s, at %s" $check $slack [string toupper $corner] $endpoint]
    }
    lappend summary [format "%s %+.1f ps at %s" $check $slack [string toupper $corner]]
  }
}

foreach text $failures {
  puts "FAIL  lane PIPE pin: $text"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS  lane PIPE pin: [join $summary {, }]"
