# ============================================================================
# eco.tcl : orust_pcs timing repair on the routed database
# ============================================================================

# The detailed router routes a net again only where it has no wires and
# holds a guide. A net that keeps its wires and its guides gets new track
# wires on top of the old ones, so every net that is not routed again loses
# its guides and keeps its wires.
#
# Each of the router's iterations visits every region of the die, so a
# repair of a few hundred nets costs as long as a full route (29 min for
# iteration 0 in run top_eco, against 32 min in the route stage). The stage
# therefore routes only when the repair changed something.

source flow/common/session.tcl
source flow/common/report.tcl
source flow/orust_pcs/top_session.tcl
set_thread_count 12

set build   build/orust_pcs
set reports $build/reports
set sdc     constraints/orust_pcs.func.sdc

read_db $build/5_2_route.odb
read_top_corners
apply_dont_use
set_top_layers

set ::clock_tree_built 1
read_constraints $sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# Extraction drops the detailed router's patches from the database that it
# runs on, and this stage routes again on its own database, so each
# extraction runs in a session of its own (extract.tcl) on the database as
# written to disk. A first trial extracted here, and its detailed route
# counted 614,522 violations at 30% of its first iteration.
proc read_routed_parasitics {odb spef} {
  set ::env(EXTRACT_ODB)  $odb
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit flow/orust_pcs/extract.tcl \
    > [file rootname $spef].log 2>@1
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

file mkdir $build/scratch
read_routed_parasitics $build/5_2_route.odb $build/scratch/5_3_eco_before.spef
report_top_timing 5_3_eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each cell as master and place, and each cell's nets, before the repair.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                       [$inst getOrient] $nets]
  }
  return $states
}

remove_fillers
set before [cell_states]

# The global router holds no routes after the database is read, so the
# whole design is routed globally once, with the global route stage's
# settings, before the incremental routing of the repair.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6    0.05
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 50 -congestion_report_file $reports/5_3_eco_global.rpt

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5
repair_timing -hold  -hold_margin  5 -setup_margin 0 -max_buffer_percent 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
adopt_table_cells
detailed_placement

# Every net of a cell that is new, resized, moved or removed loses its
# wires, so the detailed router routes it again in full.
set after [cell_states]
set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]} {
    foreach net [lindex $state 3] { dict set touched $net 1 }
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    foreach net [lindex $state 3] { dict set touched $net 1 }
  }
}

# A kept net whose pin stands next to a new or moved cell can lose its
# access point (DRT-1231 in run top_eco), so the nets of each cell within
# a micron of a changed one in the same row are routed again too.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$dbu}]
set changed_boxes {}
dict for {name state} $after {
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]} {
    set box [[$block findInst $name] getBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set neighbours 0
if {[llength $changed_boxes]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach changed $changed_boxes {
      lassign $changed x0 y0 x1 y1
      if {[$box yMin] == $y0 && [$box xMin] <= $x1 + $reach && [$box xMax] >= $x0 - $reach} {
        foreach net [lindex [dict get $after [$inst getName]] 3] { dict set touched $net 1 }
        incr neighbours
        break
      }
    }
  }
}
puts "eco: [llength $changed_boxes] changed cells, $neighbours cells beside them"

# Nets that the route stage's report names in a violation are routed again
# too.
set route_drc $reports/5_2_route_drc.rpt
if {![file exists $route_drc]} {
  error "the route stage's violation report $route_drc is missing"
}
set stream [open $route_drc]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach token [regexp -all -inline {net:\S+} $line] {
      dict set touched [string range $token 4 end] 1
    }
  }
}
close $stream

set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set added 0
foreach name [dict keys $after] {
  if {![dict exists $before $name]} { incr added }
}
set removed [expr {[dict size $before] + $added - [dict size $after]}]
puts "eco: $added cells added, $removed removed, $destroyed nets to route again"

# The router's incremental mode can stop with GRT-0183 (heap underflow in
# its 3D maze routing; run top_icg_grt). Then the repaired design is routed
# globally afresh, which gives every net new guides.
if {[catch {global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt} message]} {
  puts "eco: the incremental global route stopped ($message), so the design is routed globally afresh"
  global_route -congestion_iterations 50 -congestion_report_file $reports/5_3_eco_congestion.rpt
}

# Only the nets to route again keep guides; each of them must have some.
proc clear_kept_guides {touched} {
  set cleared 0
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $touched [$net getName]]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1
          && ![llength [$net getGuides]]} {
        lappend unguided [$net getName]
      }
    } else {
      $net clearGuides
      incr cleared
    }
  }
  if {[llength $unguided]} {
    error "[llength $unguided] nets to route again have no guide, first [lindex $unguided 0]"
  }
  puts "eco: guides cleared on $cleared nets that keep their wires"
}

# A pin that loses its access point stops the router (DRT-1231). The
# error that reaches Tcl holds only the message id, so each attempt's
# router output is kept in a file of its own and the pin's name is read
# from there (run top_pull_eco stopped here on a flit store row's SE pin).
# That pin's net loses its wires too, every net gets fresh guides, and the
# route starts again, at most four times.
proc eco_detailed_route {} {
  detailed_route \
    -droute_end_iter      64 \
    -output_drc           $::reports/5_3_eco_drc.rpt \
    -verbose              1
}

if {$destroyed > 0} {
  clear_kept_guides $touched
  for {set attempt 1} {1} {incr attempt} {
    set attempt_log $reports/5_3_eco_route_attempt$attempt.log
    set failed [catch {tee -file $attempt_log eco_detailed_route} message]
    if {!$failed} break
    set stream [open $attempt_log]
    set output [read $stream]
    close $stream
    if {$attempt > 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error "$message (router output in $attempt_log)"
    }
    set slash [string last / $pin_name]
    set inst  [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin_name, whose instance is not in the design"
    }
    set net   [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    set changed new
    if {[dict exists $before [$inst getName]]} {
      set changed [expr {[lrange [dict get $before [$inst getName]] 0 2] ne [lrange [dict get $after [$inst getName]] 0 2]}]
    }
    puts "eco: DRT-1231 on $pin_name (attempt $attempt), net [$net getName];\
          net routed again by the repair: [dict exists $touched [$net getName]];\
          cell changed by the repair: $changed;\
          cell at [$inst getLocation] [$inst getOrient]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] 1
    global_route -congestion_iterations 50 -congestion_report_file $reports/5_3_eco_global_retry.rpt
    clear_kept_guides $touched
  }
} else {
  puts "eco: the repair changed nothing, so nothing is routed again"
}

# The kit's technology LEF states no antenna rules and it has no diode cell,
# so the check runs only to show that nothing is found.
check_antennas -report_file $reports/5_3_eco_antenna.rpt

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

set fillers {}
foreach vt $vt_flavours {
  foreach size {xp5 {}} {
    lappend fillers FILLER${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_table_placement
connect_supplies
require_supplies

# Violations that remain are written down and left to sign-off's routing
# check, so that the routed database reaches sign-off and its GDS.
set violations [detailed_route_num_drvs]
set stream [open $reports/5_3_eco_violations.rpt w]
puts $stream "routing violations after the repair's detailed route: $violations"
close $stream
if {$violations > 0} {
  puts "WARNING: $violations routing violations remain, see $reports/5_3_eco_drc.rpt"
}

write_stage $build/5_3_eco.odb

read_routed_parasitics $build/5_3_eco.odb $build/scratch/5_3_eco_after.spef
report_top_timing 5_3_eco
