# ============================================================================
# flat_timing.tcl : setup and hold across both levels
# ============================================================================

set flat_check "flat timing"
source scripts/flat_session.tcl

# Setup is judged at the slow corner and hold at the fast one.
set checks [dict get {ss {max setup} ff {min hold} tt {max setup}} $corner]
lassign $checks side kind

set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
if {![string is double -strict $worst] || ![string is double -strict $total]} {
  flat_fail "no slack for $kind at $corner (worst '$worst', total '$total')"
}

report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
  > build/own_checks/flat_${mode}_${corner}_$kind.rpt

# ----------------------------------------------------------------------------
# Registers and endpoints
# ----------------------------------------------------------------------------

# A register clock pin without an arrival is unclocked, whether no clock
# reaches it or a constant stops the clock on the way.
set registers [all_registers -clock_pins]
set unclocked {}
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
  }
}
set unconstrained {}
foreach warning [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend unconstrained {*}[lrange $warning 1 end]
}

puts [format "%-6s %-4s %-6s %10s %12s %10s %10s %14s" \
  mode corner check wns_ps tns_ps registers unclocked unconstrained]
puts [format "%-6s %-4s %-6s %10.1f %12.1f %10d %10d %14d" \
  $mode $corner $kind $worst $total [llength $registers] [llength $unclocked] [llength $unconstrained]]

# ----------------------------------------------------------------------------
# Crossings without an exception
# ----------------------------------------------------------------------------

# Every register path between an rx_clk and core_clk must be bounded by an
# exception, so a path that is still checked against its clock pair lacks
# one. In func mode its setup fails on a window of a few ps anyway, but in
# shift mode both clocks share one period and it would pass unseen.
set core_clock [get_clocks core_clk]
set rx_clocks  [get_clocks rx_clk*]
set crossings {}
foreach {launch capture} [list $rx_clocks $core_clock $core_clock $rx_clocks] {
  set path_ends [find_timing_paths -from [all_registers -clock $launch -cells] -to $capture \
    -path_delay $side -path_group [lmap clock $capture {get_name $clock}] \
    -group_path_count 1000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    lappend crossings [format "%s (%s) to %s (%s)" \
      [get_full_name [get_property $path_end startpoint]] [get_name [get_property $path_end startpoint_clock]] \
      [get_full_name [get_property $path_end endpoint]] [get_name [get_property $path_end endpoint_clock]]]
  }
}
foreach crossing $crossings {
  puts "crossing without an exception: $crossing"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed 0
if {![llength $registers]} {
  puts [format "FAIL  flat timing: %s %s at %s, no register found" $mode $kind $corner]
  set failed 1
}
if {[llength $unclocked]} {
  puts [format "FAIL  flat timing: %s %s at %s, %d of %d registers unclocked, first %s" \
    $mode $kind $corner [llength $unclocked] [llength $registers] [lindex $unclocked 0]]
  set failed 1
}
if {[llength $unconstrained]} {
  puts [format "FAIL  flat timing: %s %s at %s, %d unconstrained endpoints, first %s" \
    $mode $kind $corner [llength $unconstrained] [lindex $unconstrained 0]]
  set failed 1
}
if {[llength $crossings]} {
  puts [format "FAIL  flat timing: %s %s at %s, %d crossing(s) without an exception, first %s" \
    $mode $kind $corner [llength $crossings] [lindex $crossings 0]]
  set failed 1
}
if {$worst < 0} {
  puts [format "FAIL  flat timing: %s %s at %s, WNS %.1f ps, TNS %.1f ps" $mode $kind $corner $worst $total]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "PASS  flat timing: %s %s at %s, WNS %.1f ps, %d registers timed" \
  $mode $kind $corner $worst [llength $registers]]
