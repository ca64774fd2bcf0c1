# ============================================================================
# handoff_sdc.tcl : hand-off SDC of one level, mode and corner
# ============================================================================

source flow/common/session.tcl
set_thread_count 4

set level  $::env(VIEW_LEVEL)
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set build  build/$level
set views  $build/views_handoff
set source_sdc  constraints/$level.$mode.sdc
set handoff_sdc $views/$level.$mode.$corner.sdc

# ----------------------------------------------------------------------------
# Routed level, one corner
# ----------------------------------------------------------------------------

read_db $build/6_final.odb
read_corner $corner
if {$level eq "orust_pcs"} {
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty build/orust_lane/views_handoff/orust_lane_$corner.lib
}
read_spef $views/${level}_$corner.spef

# OpenSTA passes no rising clock edge through a kit ICG whose SE is held at
# 1, as scan_en holds it in shift mode, while sign-off times through the
# gates. Every gate's SE is held at 0 in this session, which leaves its
# rising clock arc as it is, so the arrivals are those of the whole tree in
# both modes. The hold is not written out.
suppress_message STA 1521
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set_case_analysis 0 [get_pins -of_objects $gate -filter "name == SE"]
}

# ----------------------------------------------------------------------------
# Project SDC, one command at a time
# ----------------------------------------------------------------------------

namespace eval handoff {
  variable delays  {}
  variable current -1
}

# Every port delay is recorded with the number of the SDC command that set it.
rename ::sta::set_port_delay ::sta::recorded_port_delay
proc ::sta::set_port_delay {cmd sta_cmd cmd_args port_dirs} {
  lappend ::handoff::delays [list $::handoff::current $cmd $cmd_args]
  recorded_port_delay $cmd $sta_cmd $cmd_args $port_dirs
}

proc ::handoff::globals {} {
  set values {}
  foreach name [info globals] {
    if {![array exists ::$name] && [info exists ::$name]} {
      dict set values $name [set ::$name]
    }
  }
  return $values
}

# Comment and blank lines stay with the command that follows them.
set stream [open $source_sdc]
set units {}
set lead {}
set text ""
foreach line [split [read -nonewline $stream] \n] {
  if {$text eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend lead $line
    continue
  }
  append text [expr {$text eq "" ? "" : "\n"}] $line
  if {[info complete "$text\n"]} {
    lappend units [dict create lead $lead text $text]
    set lead {}
    set text ""
  }
}
close $stream
set trailer $lead
if {$text ne ""} {
  error "$source_sdc ends inside a command"
}

# Each command runs at global level, as in a sourced SDC, and the variables
# that it changes are noted.
proc ::handoff::evaluate {source_sdc units} {
  for {set index 0} {$index < [llength $units]} {incr index} {
    set ::handoff::current $index
    set text [dict get [lindex $units $index] text]
    set before [globals]
    if {[catch {uplevel #0 $text} message]} {
      error "$source_sdc: '[lindex [split $text \n] 0]': $message"
    }
    set written {}
    dict for {name value} [globals] {
      if {![dict exists $before $name] || [dict get $before $name] ne $value} {
        lappend written $name
      }
    }
    if {[regexp {^(?:set|lappend)\s+(\w+)} $text -> name] && $name ni $written} {
      lappend written $name
    }
    # A loop variable belongs to its loop.
    if {[regexp {^foreach\s+(\w+)\s} $text -> loop_variable]} {
      set written [lsearch -all -inline -not -exact $written $loop_variable]
    }
    lset units $index [dict replace [lindex $units $index] written $written]
  }
  return $units
}

set ::clock_tree_built 1
set units [::handoff::evaluate $source_sdc $units]

# Sign-off reads the parasitics again once the SDC has set the loads.
read_spef $views/${level}_$corner.spef

# ----------------------------------------------------------------------------
# Port delays as numbers
# ----------------------------------------------------------------------------

proc ::handoff::number {value} {
  set text [format %.3f $value]
  regsub {\.?0+$} $text {} text
  return [expr {$text in {"" "-0"} ? "0" : $text}]
}

# Port names, with a whole bus as name[*]
proc ::handoff::port_list {objects} {
  set buses {}
  foreach pin [sta::get_port_pins_error ports $objects] {
    set name [get_full_name $pin]
    if {![regexp {^(.+)\[\d+\]$} $name -> base]} {
      set base $name
    }
    dict lappend buses $base $name
  }
  set words {}
  dict for {base names} $buses {
    if {[llength $names] > 1 && [llength $names] == [llength [get_ports -quiet "$base\[*\]"]]} {
      lappend words "$base\[*\]"
    } else {
      lappend words {*}$names
    }
  }
  return "\[get_ports {[join $words]}\]"
}

# OpenSTA counts a delay with a reference pin from that register's late
# clock arrival for -max and its early one for -min, on inputs and outputs
# alike. The number written holds that arrival.
set arrivals {}
proc ::handoff::rows {call} {
  upvar #0 arrivals arrivals
  lassign [lrange $call 1 2] cmd cmd_args
  sta::parse_key_args $cmd cmd_args keys {-clock -reference_pin} \
    flags {-rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included}
  lassign $cmd_args delay objects
  set clock [get_name [sta::get_clock_warn clock $keys(-clock)]]
  set options {}
  foreach flag {-rise -fall -clock_fall -add_delay -source_latency_included -network_latency_included} {
    if {[info exists flags($flag)]} {
      lappend options $flag
    }
  }
  set sides [expr {[info exists flags(-min)] ? "-min" : [info exists flags(-max)] ? "-max" : "-min -max"}]

  set rows {}
  foreach side $sides {
    set value $delay
    if {[info exists keys(-reference_pin)]} {
      if {[info exists flags(-clock_fall)]} {
        error "$cmd -clock_fall with a reference pin is not handled"
      }
      set pin [sta::get_port_pin_error reference_pin $keys(-reference_pin)]
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "[get_full_name $pin] has no clock arrival for $clock"
      }
      if {[dict exists $arrivals $clock] && [lindex [dict get $arrivals $clock] 0] ne [get_full_name $pin]} {
        error "$clock has delays against two registers"
      }
      dict set arrivals $clock [list [get_full_name $pin] $early $late]
      set arrival [expr {$side eq "-max" ? $late : $early}]
      set value [expr {$cmd eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    } elseif {![dict exists $arrivals $clock]} {
      dict set arrivals $clock {}
    }
    lappend rows [list $cmd "-clock $clock" $side [number $value] [concat $options [port_list $objects]]]
  }
  return $rows
}

# Delay rows in columns, for a run of them without a line between
proc ::handoff::aligned {rows} {
  set widths {0 0 0 0}
  foreach row $rows {
    for {set column 0} {$column < 4} {incr column} {
      lset widths $column [expr {max([lindex $widths $column], [string length [lindex $row $column]])}]
    }
  }
  lassign $widths command clock side value
  set lines {}
  foreach row $rows {
    lappend lines [format "%-${command}s %-${clock}s %-${side}s %-${value}s %s" {*}$row]
  }
  return $lines
}

# ----------------------------------------------------------------------------
# Commands kept, rewritten or left out
# ----------------------------------------------------------------------------

# Variables that hold an answer of the arrival procedures
set helper_words {at_mean_arrival|mean_clock_arrival}
set helper_variables {}
foreach unit $units {
  if {[regexp $helper_words [dict get $unit text]]} {
    lappend helper_variables {*}[dict get $unit written]
  }
}

proc ::handoff::uses_helper {text} {
  upvar #0 helper_words words helper_variables variables
  if {[regexp $words $text]} {
    return 1
  }
  foreach name $variables {
    if {[regexp "\\\$\\\{?$name\\M" $text]} {
      return 1
    }
  }
  return 0
}

# A command that only sets variables from object queries and lists
proc ::handoff::pure {text} {
  set queries {get_ports get_pins get_cells get_clocks get_nets get_lib_cells all_inputs
               all_outputs all_clocks all_registers concat list expr get_property
               at_mean_arrival mean_clock_arrival}
  if {[regexp {^foreach\s+\w+\s+\S+\s+\{(.*)\}$} $text -> body]} {
    set commands [lsearch -all -inline -not -regexp [split $body \n] {^\s*$}]
  } else {
    set commands [list $text]
  }
  foreach command $commands {
    regsub -all {\{[^{}]*\}} $command {} command
    if {![regexp {^\s*(set|lappend)\s} $command]} {
      return 0
    }
    foreach {match word} [regexp -all -inline {\[\s*([\w:]+)} $command] {
      if {$word ni $queries} {
        return 0
      }
    }
  }
  return 1
}

proc ::handoff::referenced {text} {
  set names {}
  foreach {match name} [regexp -all -inline {\$\{?(\w+)} $text] {
    lappend names $name
  }
  foreach {match name} [regexp -all -inline {(?:lappend|append|incr)\s+(\w+)} $text] {
    lappend names $name
  }
  return $names
}

set by_command {}
foreach call $::handoff::delays {
  dict lappend by_command [lindex $call 0] $call
}

for {set index 0} {$index < [llength $units]} {incr index} {
  set unit [lindex $units $index]
  set text [dict get $unit text]
  set calls [expr {[dict exists $by_command $index] ? [dict get $by_command $index] : {}}]
  set output $text
  set rows {}
  if {[regexp {^source\s+\S*/opt/signoff/} $text]} {
    set output ""
  } elseif {[::handoff::uses_helper $text] || [lsearch -glob $calls {*-reference_pin*}] >= 0} {
    set output ""
    foreach call $calls {
      lappend rows {*}[::handoff::rows $call]
    }
    if {![llength $rows] && ![::handoff::pure $text]} {
      error "$source_sdc: '[lindex [split $text \n] 0]' uses the arrival procedures but sets no port delay"
    }
  } elseif {[regexp {^if\s+\{[^\n]*clock_tree_built[^\n]*\}\s+\{\n(.*)\n\}$} $text -> body]} {
    set output "# The port delays hold this layout's clock arrivals, so the clocks are\n"
    append output "# propagated.\n"
    append output [join [lmap line [split $body \n] {string trim $line}] \n]
  }
  lset units $index [dict replace $unit output $output rows $rows]
}

# Variables that only fed the rewritten delays are left out.
set needed {}
for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
  set unit [lindex $units $index]
  set output [dict get $unit output]
  if {$output eq ""} continue
  if {[::handoff::pure $output]} {
    set used 0
    foreach name [dict get $unit written] {
      if {$name in $needed} {
        set used 1
      }
    }
    if {!$used} {
      lset units $index [dict replace $unit output ""]
      continue
    }
  }
  lappend needed {*}[::handoff::referenced $output]
}

# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------

set corner_name [string toupper $corner]
set rule "# [string repeat = 76]"
set text "$rule\n# [file tail $handoff_sdc] : generated by flow/common/handoff_sdc.tcl, $corner_name corner\n$rule\n\n"

set note {}
lappend note "Written from $source_sdc on $build/6_final.odb"
lappend note "with the $corner_name libraries and the level's own extraction. The clocks are"
lappend note "propagated, and every port delay counts from the clock edge at the port."
lappend note "Where the project SDC takes a budget from the mean clock arrival at this"
lappend note "level's registers, the delay written here holds the arrival at the"
lappend note "register nearest that mean, listed below, late for -max and early for"
lappend note "-min. A clock that reaches no register of this level keeps its delays"
lappend note "as written."
foreach line $note {
  append text "# $line\n"
}
append text "#\n"
set table [list [list clock register "early ps" "late ps"]]
dict for {clock reference} $arrivals {
  if {[llength $reference]} {
    lassign $reference pin early late
    lappend table [list $clock $pin [format %.3f $early] [format %.3f $late]]
  } else {
    lappend table [list $clock none - -]
  }
}
set widths {0 0 0}
foreach row $table {
  for {set column 0} {$column < 3} {incr column} {
    lset widths $column [expr {max([lindex $widths $column], [string length [lindex $row $column]])}]
  }
}
lassign $widths clock_width pin_width early_width
foreach row $table {
  append text [string trimright [format "# %-${clock_width}s  %-${pin_width}s  %${early_width}s  %9s" {*}$row]] \n
}

# The source's own banner gives way to the one above.
set first [lindex $units 0]
set lead [dict get $first lead]
if {[regexp {^# =+$} [lindex $lead 0]] && [regexp {^# \S+ : } [lindex $lead 1]] && [regexp {^# =+$} [lindex $lead 2]]} {
  lset units 0 [dict replace $first lead [lrange $lead 3 end]]
}

append text \n
set block {}
foreach unit $units {
  set lines [dict get $unit lead]
  if {[llength $lines] && [llength $block]} {
    append text [join [::handoff::aligned $block] \n] \n
    set block {}
  }
  foreach line $lines {
    append text $line \n
  }
  lappend block {*}[dict get $unit rows]
  if {[dict get $unit output] ne ""} {
    if {[llength $block]} {
      append text [join [::handoff::aligned $block] \n] \n
      set block {}
    }
    append text [dict get $unit output] \n
  }
}
if {[llength $block]} {
  append text [join [::handoff::aligned $block] \n] \n
}
foreach line $trailer {
  append text $line \n
}
regsub -all {\n{3,}} $text "\n\n" text
set text "[string trimright $text \n]\n"

foreach pattern {{(?n)^\s*source\M} /opt/signoff at_mean_arrival mean_clock_arrival clock_arrival reference_pin clock_tree_built} {
  if {[regexp $pattern $text]} {
    error "$handoff_sdc would still hold '$pattern'"
  }
}

set stream [open $handoff_sdc.new w]
puts -nonewline $stream $text
close $stream
file rename -force $handoff_sdc.new $handoff_sdc
puts "wrote $handoff_sdc: [llength $::handoff::delays] port delay commands, [dict size $arrivals] clocks"
