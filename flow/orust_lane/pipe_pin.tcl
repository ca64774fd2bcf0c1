# ============================================================================
# pipe_pin.tcl : PIPE input timing against the rx_clk pin
# ============================================================================

source flow/common/session.tcl
source scripts/parasitic_annotation.tcl

set build  build/orust_lane
set corner $::env(PIPE_PIN_CORNER)
set files [dict create \
  database $build/6_final.odb \
  spef     $build/6_final.spef \
  report   $build/reports/pipe_pin_$corner.rpt]
foreach key [dict keys $files] {
  set variable [string toupper $key]
  if {[info exists ::env($variable)]} {
    dict set files $key $::env($variable)
  }
}
set report [dict get $files report]
file delete $report

proc pipe_pin_fail {text} {
  puts "FAIL  lane PIPE pin: $text"
  exit 1
}

if {$corner ni {ss ff}} {
  pipe_pin_fail "PIPE_PIN_CORNER must be ss or ff, not '$corner'"
}
foreach key {database spef} {
  if {![file readable [dict get $files $key]]} {
    pipe_pin_fail "missing $key [dict get $files $key]"
  }
}

# ----------------------------------------------------------------------------
# Routed partition and its extraction
# ----------------------------------------------------------------------------

# The final stage writes one extraction, since the kit has one set of
# rules, and it is timed with each corner's libraries as sign-off does.
read_db [dict get $files database]
read_corner $corner
set ::clock_tree_built 1
read_constraints constraints/orust_lane.pipe_pin.sdc

utl::teeStringBegin
set failed [catch {read_spef [dict get $files spef]} message]
set log [utl::teeStringEnd]
if {$failed} {
  pipe_pin_fail "[dict get $files spef] could not be read: $message"
}
set warnings [regexp -all -inline -line {^.*\[WARNING [A-Z]+-.*$} $log]
if {[llength $warnings]} {
  pipe_pin_fail "[dict get $files spef]: [llength $warnings] warning(s), first: [lindex $warnings 0]"
}
set unannotated [llength [lindex [unannotated_drivers] 0]]

# ----------------------------------------------------------------------------
# Worst path of each side
# ----------------------------------------------------------------------------

set pipe_inputs [get_ports {pipe_rx_data[*] pipe_rx_valid}]
set lines [list "database [dict get $files database]" "parasitics [dict get $files spef]" \
  "unannotated $unannotated" "corner $corner"]

set untimed 0
foreach port $pipe_inputs {
  if {![llength [find_timing_paths -from $port -path_delay min_max]]} {
    incr untimed
  }
}
lappend lines "inputs [llength $pipe_inputs] untimed $untimed"

foreach {side kind} {max setup min hold} {
  set paths [find_timing_paths -from $pipe_inputs -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst ne ""} {
    lappend lines [format "%s %d %.1f %s" $kind [llength $paths] $worst $endpoint]
  }
}
lappend lines end

file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

set paths_report [file rootname $report]_paths.rpt
report_checks -from $pipe_inputs -path_delay min -group_path_count 3 -digits 1 > $paths_report
report_checks -from $pipe_inputs -path_delay max -group_path_count 3 -digits 1 >> $paths_report
