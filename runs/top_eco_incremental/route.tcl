# ============================================================================
# route.tcl : incremental detailed route of the prepared top
# ============================================================================

# ROUTE_TRIAL names the trial: repro routes the database as it is, split
# first removes the wires of every net that nets_split_on_pins finds.
# ROUTE_DATABASE is prepared (prepare.tcl) or cropped (crop.tcl). Run from
# the top of the worktree.

source flow/common/session.tcl
source flow/orust_pcs/top_session.tcl
source flow/orust_pcs/route_checks.tcl
set_thread_count 4

set build   build/orust_pcs
set reports $build/reports
set trial   $::env(ROUTE_TRIAL)_$::env(ROUTE_DATABASE)
read_db $build/scratch/eco_incremental_$::env(ROUTE_DATABASE).odb
read_top_corners
set_top_layers
set block [ord::get_db_block]

if {$::env(ROUTE_TRIAL) eq "split"} {
  set split [nets_split_on_pins $block]
  puts "nets split inside their own pins: [llength $split]"
  foreach net $split {
    puts "  [$net getName]"
    odb::dbWire_destroy [$net getWire]
  }
}

proc trial_route {} {
  detailed_route -droute_end_iter 64 -output_drc $::reports/eco_incremental_${::trial}_drc.rpt -verbose 1
}
set start [clock seconds]
set failed [catch {tee -file $reports/eco_incremental_${trial}_route.log trial_route} message]
puts "detailed route: [expr {[clock seconds] - $start}] s, [expr {$failed ? "stopped: $message" : "finished"}]"
if {!$failed} {
  puts "violations: [detailed_route_num_drvs]"
  require_signal_wires $block
  write_db $build/scratch/eco_incremental_$trial.odb
}
