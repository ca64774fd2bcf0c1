# ============================================================================
# flat_session.tcl : whole hierarchy in one sta session
# ============================================================================

source flow/common/platform.tcl

proc flat_fail {text} {
  puts "FAIL  $::flat_check: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set mode   [expr {[info exists ::env(MODE)]   ? $::env(MODE)   : "func"}]
if {$corner ni {ss ff tt}} {
  flat_fail "CORNER must be ss, ff or tt, not '$corner'"
}
if {$mode ni {func shift}} {
  flat_fail "MODE must be func or shift, not '$mode'"
}

# Routed netlists and parasitics of both levels, unless named in the
# environment
set files [dict create \
  top_netlist  build/orust_pcs/6_final.v \
  top_spef     build/orust_pcs/6_final.spef \
  lane_netlist build/orust_lane/6_final.v \
  lane_spef    build/orust_lane/6_final.spef \
  sdc          constraints/orust_pcs.$mode.sdc \
  lane_sdc     constraints/orust_lane.$mode.sdc \
  macro_lib    $platform_dir/lib/NLDM/fakeram_256x128.lib]
foreach key [dict keys $files] {
  set variable [string toupper $key]
  if {[info exists ::env($variable)]} {
    dict set files $key $::env($variable)
  }
}

set missing {}
dict for {key path} $files {
  if {![file readable $path]} {
    lappend missing "$key $path"
  }
}
if {[llength $missing]} {
  flat_fail "missing [join $missing {, }]"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib [liberty_files $corner $vt_all] {
  read_liberty $lib
}
read_liberty [dict get $files macro_lib]

read_verilog [dict get $files lane_netlist]
read_verilog [dict get $files top_netlist]
if {![link_design orust_pcs]} {
  flat_fail "orust_pcs could not be linked"
}

set lane_instances [lsort [lmap cell [get_cells -filter "ref_name == orust_lane" *] {get_full_name $cell}]]
if {[llength $lane_instances] != 4} {
  flat_fail "found [llength $lane_instances] orust_lane instances, want 4"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One routed lane stands for all four copies.
read_spef [dict get $files top_spef]
foreach lane $lane_instances {
  read_spef -path $lane [dict get $files lane_spef]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [dict get $files sdc]

# OpenSTA passes no rising clock edge through the kit's ICG while scan_en
# holds its SE pin at 1, and every register behind the gate would go
# unclocked in shift mode. Each gate's SE is held at 0 instead, which
# leaves the gate's rising clock arc as it is, so the clock reaches those
# registers as it does in sign-off.
if {$mode eq "shift"} {
  suppress_msg 1521
  set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  foreach gate $clock_gates {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "name == SE"]
  }
}

# ----------------------------------------------------------------------------
# Partition exceptions
# ----------------------------------------------------------------------------

# The partition's constraint file of the same mode is evaluated once for
# each lane, in an interpreter of its own. Clocks, budgets, derates and case
# values come from the top, so those commands are skipped, and every timing
# exception is applied with its objects found under the lane. Any other
# command stops the session, so that no exception is lost unseen.
#
# The mode's own file matters for the reset ports. In func mode they are
# asynchronous and bounded like the top's, but in shift mode they are tester
# inputs that reach the rx registers through the synchronizer bypass, so
# they get no exception and stay timed against the top's tester budget.
set lane_skipped {
  create_clock set_clock_uncertainty set_propagated_clock set_timing_derate
  set_case_analysis set_driving_cell set_load set_input_delay set_output_delay
  at_mean_arrival
}
set lane_exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path}

# A pattern that matches nothing under the lane stops the session.
proc lane_objects {lane command args} {
  if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
    error "$command $args: only a list of patterns is read here"
  }
  set query [dict get {get_cells get_cells get_pins get_pins get_ports get_pins} $command]
  set objects {}
  foreach pattern [lindex $args 0] {
    set found [$query -quiet $lane/$pattern]
    if {![llength $found]} {
      error "$command $pattern matches nothing under $lane"
    }
    lappend objects {*}$found
  }
  return $objects
}

# Clocks and port collections have no counterpart under the lane, so they
# come back as names that an exception refuses.
proc lane_unmapped {command args} {
  return [list "$command $args"]
}

# Sorts an exception's object list by whether it holds partition ports,
# which are hierarchical pins here: all, none or mixed.
proc lane_ports {lane command option objects} {
  if {![llength $objects]} {
    error "$command $option names nothing under $lane"
  }
  set ports 0
  foreach object $objects {
    if {![regexp {_p_(Pin|Instance)$} $object -> kind]} {
      error "$command $option names '$object', which has no counterpart under $lane"
    }
    if {$kind eq "Pin" && [get_property $object is_hierarchical]} {
      incr ports
    }
  }
  if {$ports == 0} {
    return none
  }
  expr {$ports == [llength $objects] ? "all" : "mixed"}
}

# A port starts or ends no path in the flat netlist, so -from or -to ports
# becomes -through the same pins.
proc lane_exception {lane command args} {
  set flags {}
  set value {}
  set points {}
  set throughs {}
  while {[llength $args]} {
    set args [lassign $args word]
    switch -- $word {
      -from - -to {
        set args [lassign $args objects]
        dict set points $word $objects
      }
      -through {
        set args [lassign $args objects]
        lane_ports $lane $command -through $objects
        lappend throughs $objects
      }
      -setup - -hold - -ignore_clock_latency - -start - -end {
        lappend flags $word
      }
      default {
        if {$command eq "set_false_path" || $value ne "" || ![string is double -strict $word]} {
          error "$command: '$word' is not read here"
        }
        set value $word
      }
    }
  }

  set line [list $command {*}$flags {*}$value]
  set to {}
  dict for {option objects} $points {
    switch -- [lane_ports $lane $command $option $objects]/$option {
      all/-from  {set throughs [linsert $throughs 0 $objects]}
      all/-to    {lappend throughs $objects}
      none/-from {lappend line -from $objects}
      none/-to   {set to $objects}
      default    {error "$command $option mixes ports with cells or pins"}
    }
  }
  foreach through $throughs {
    lappend line -through $through
  }
  if {[llength $to]} {
    lappend line -to $to
  }
  if {![dict size $points] && ![llength $throughs]} {
    error "$command names no object"
  }

  {*}$line
  incr ::lane_exception_count($lane)
}

set channel [open [dict get $files lane_sdc]]
set lane_constraints [read $channel]
close $channel

foreach lane $lane_instances {
  set ::lane_exception_count($lane) 0
  set reader [interp create]
  foreach command $lane_skipped {
    interp alias $reader $command {} list
  }
  foreach command {get_clocks all_clocks all_inputs all_outputs} {
    interp alias $reader $command {} lane_unmapped $command
  }
  foreach command {get_cells get_pins get_ports} {
    interp alias $reader $command {} lane_objects $lane $command
  }
  foreach command $lane_exceptions {
    interp alias $reader $command {} lane_exception $lane $command
  }

  # The sign-off helper only gives port arrivals, which are skipped here.
  interp alias $reader source {} apply {{file} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
      error "source $file is not read here"
    }
  }}

  if {[catch {$reader eval $lane_constraints} message]} {
    flat_fail "[dict get $files lane_sdc], $lane: $message"
  }
  interp delete $reader
}

set exception_counts [lsort -unique [lmap lane $lane_instances {set ::lane_exception_count($lane)}]]
if {[llength $exception_counts] != 1 || $exception_counts == 0} {
  flat_fail "partition exceptions applied per lane: [array get ::lane_exception_count]"
}

puts "flat session: corner $corner, mode $mode, lanes [join $lane_instances {, }]"
puts "partition exceptions: $exception_counts per lane from [dict get $files lane_sdc]"
if {$mode eq "shift"} {
  puts "clock gates with SE held at 0: [llength $clock_gates]"
}
