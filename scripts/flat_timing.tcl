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

puts [format "%-6s %-4s %-6s %10s %12s" mode corner check wns_ps tns_ps]
puts [format "%-6s %-4s %-6s %10.1f %12.1f" $mode $corner $kind $worst $total]

if {$worst < 0} {
  puts [format "FAIL  flat timing: %s %s at %s, WNS %.1f ps, TNS %.1f ps" $mode $kind $corner $worst $total]
  exit 1
}
puts [format "PASS  flat timing: %s %s at %s, WNS %.1f ps" $mode $kind $corner $worst]
