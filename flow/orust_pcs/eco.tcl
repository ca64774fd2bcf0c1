# ============================================================================
# eco.tcl : orust_pcs timing repair on the routed database
# ============================================================================

# The routed database is extracted and repaired. When the repair changed
# nothing, the routed database goes on as it is. When it changed something,
# only the nets that it touched are routed again and every other net keeps
# its wires. The global route stage repairs with margins (grt.tcl) so that
# this stage has little or nothing to do.

source flow/common/session.tcl
source flow/common/report.tcl
source flow/orust_pcs/top_session.tcl
source flow/orust_pcs/route_checks.tcl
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
set stage_start [clock seconds]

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

# repair_design leaves nets that case analysis holds alone, so the scan and
# test controls are free for the whole repair (as in grt.tcl).
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold  -hold_margin  5 -setup_margin 0 -max_buffer_percent 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
adopt_table_cells
detailed_placement

# Every net of a cell that is new, changed, moved or removed, and the nets
# of a pin that moved to another net (a swap or a new buffer)
set after [cell_states]
set changed 0
set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]} {
    incr changed
    foreach net [lindex $state 3] { dict set touched $net 1 }
  } else {
    foreach old [lindex [dict get $before $name] 3] new [lindex $state 3] {
      if {$old ne $new} {
        dict set touched $old 1
        dict set touched $new 1
      }
    }
  }
}
set added 0
foreach name [dict keys $after] {
  if {![dict exists $before $name]} { incr added }
}
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
    foreach net [lindex $state 3] { dict set touched $net 1 }
  }
}
puts "eco: $changed cells new or changed ($added added), $removed removed, [dict size $touched] nets touched"

# The router's incremental mode can stop with GRT-0183 (heap underflow in
# its 3D maze routing; run top_icg_grt). Then the repaired design is routed
# globally afresh, which gives every net new guides.
if {[catch {global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt} message]} {
  puts "eco: the incremental global route stopped ($message), so the design is routed globally afresh"
  global_route -congestion_iterations 50 -congestion_report_file $reports/5_3_eco_congestion.rpt
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# tee takes the words of one command and substitutes nothing in them, so
# the route is a procedure: given as one braced word, its report path
# stayed "$reports/..." and the route stopped at its end with ODB-0269
# (run top_macro_leaf_eco).
proc eco_detailed_route {} {
  detailed_route -droute_end_iter $::eco_end_iter -output_drc $::reports/5_3_eco_drc.rpt -verbose 1
}

# Routes the nets given again along their guides, every other net keeping
# its wires. The router's output goes to a file of its own, since the Tcl
# error of a stop holds only the message id. Returns the stop, or nothing.
proc route_again {nets log} {
  set unguided {}
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "[llength $unguided] nets to route have no guide, first [lindex $unguided 0]"
  }
  if {[catch {tee -file $log eco_detailed_route} message]} {
    set pin ""
    set stream [open $log]
    regexp {Pin (\S+) does not have access point} [read $stream] -> pin
    close $stream
    return "$message $pin (router output in $log)"
  }
  return ""
}

# Each signal net's wires as the sequence of their layers, points, vias and
# rectangles. The rule marks in the wires are left out: the incremental
# route below writes the kept clock nets' wires back without them, the
# same shapes, since the rules' widths are the layers' own (run
# eco_ndr_kept: 184 such nets read as changed by wire length).
set wire_decoder [odb::dbWireDecoder]
proc wire_print {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set print {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      lappend print L [[$decoder getLayer] getName] [$decoder getWireType]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend print P {*}[$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend print E {*}[$decoder getPoint_ext]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend print V [[$decoder getTechVia] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend print B [[$decoder getVia] getName]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # A patch's offsets are not reachable from Tcl: it counts by its
      # place in the sequence, after the point that it sits on.
      lappend print R
    } elseif {$op == $odb::dbWireDecoder_ITERM || $op == $odb::dbWireDecoder_BTERM} {
      lappend print T $op
    }
  }
  return $print
}

proc wire_prints {block} {
  set prints {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set prints [$net getName] [wire_print [$net getWire]]
  }
  return $prints
}

# Only the touched nets are routed again, together with every kept net
# whose wires break inside one of its own pins (nets_split_on_pins): the
# router would take such a break for a pin connection and stop with
# DRT-1231 (run eco_incremental_repro). Should that route stop, leave
# violations or leave a net without wires, every signal net is routed
# again along fresh guides.
set route        none
set routed_again 0
set violations   0
set route_time   0
if {[dict size $touched]} {
  set nets {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  set split [nets_split_on_pins $block]
  foreach net $split {
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  puts "eco: [llength $nets] nets to route again, [llength $split] of them for wires split inside their own pins"

  # The clock nets keep the tree builder's non-default rule (double
  # spacing). Read back from the database, their kept wires are checked
  # against the rule's spacing all along, down to the M1 and M2 pieces at
  # their pins, which sit at the default spacing from the rails: in run
  # eco_incremental_top 521 of the 529 violations left after two
  # iterations were metal spacing between such a clock net and a rail, a
  # pin or another wire, where the route stage had ended clean. A net that is
  # not routed again keeps its wires as they are, so it gives up its rule
  # for this route, and takes it back after it; the nets routed again keep
  # theirs. (A wire's length as the database gives it depends on the rule,
  # so the wires are compared below with every rule back in place.) In run
  # eco_ndr_kept, on the layout of eco_incremental_top, the route then
  # ended clean after four iterations.
  set kept  [wire_prints $block]
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && $net ni $nets} {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "eco: [dict size $rules] kept nets give up their non-default rule for the incremental route"

  # The router's first two iterations sweep the whole die (about 14 min
  # each on 7 threads in run eco_ndr_kept), later ones only the places
  # with violations. A route of a few nets ends clean within a few
  # iterations; one that has not by the eighth falls back to the full route
  # below.
  set eco_end_iter 8
  set start [clock seconds]
  set stop  [route_again $nets $reports/5_3_eco_route.log]
  set incremental_time [expr {[clock seconds] - $start}]
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  if {$stop eq ""} {
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
      set stop "$violations violations remain"
    } elseif {[catch {require_signal_wires $block} message]} {
      set stop $message
    }
  }

  if {$stop eq ""} {
    set route incremental
    dict for {name print} [wire_prints $block] {
      if {![dict exists $kept $name] || [dict get $kept $name] ne $print} {
        incr routed_again
      }
    }
  } else {
    puts "eco: the incremental route failed after $incremental_time s ($stop), so every signal net is routed again"
    set route full
    set eco_end_iter 64
    set nets {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend nets $net
      }
    }
    set routed_again [llength $nets]
    set stop [route_again $nets $reports/5_3_eco_full_route.log]
    if {$stop ne ""} {
      error "eco: the detailed route stopped: $stop"
    }
    set violations [detailed_route_num_drvs]
  }
  set route_time [expr {[clock seconds] - $start}]
  puts [format "eco: %s route, %d nets routed again, %d violations, %d min %02d s" \
          $route $routed_again $violations [expr {$route_time / 60}] [expr {$route_time % 60}]]
} else {
  puts "eco: the repair changed nothing, so the routed database goes on unchanged"
}

# Every signal net with two or more pins must leave the stage with wires.
require_signal_wires [ord::get_db_block]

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
set stream [open $reports/5_3_eco_violations.rpt w]
puts $stream "detailed route: $route"
puts $stream "nets routed again: $routed_again"
puts $stream "detailed route time: $route_time s"
puts $stream "routing violations after the repair's detailed route: $violations"
close $stream
if {$violations > 0} {
  puts "WARNING: $violations routing violations remain, see $reports/5_3_eco_drc.rpt"
}

write_stage $build/5_3_eco.odb

read_routed_parasitics $build/5_3_eco.odb $build/scratch/5_3_eco_after.spef
report_top_timing 5_3_eco
puts [format "eco: stage done in %d min" [expr {([clock seconds] - $stage_start) / 60}]]
