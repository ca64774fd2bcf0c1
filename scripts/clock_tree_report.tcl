# ============================================================================
# clock_tree_report.tcl : insertion and skew across both levels
# ============================================================================

set flat_check "clock tree"
source scripts/flat_session.tcl

set rx_insertion_limit   350.0
set core_insertion_limit 595.0
set domain_skew_limit    80.0
set core_skew_limit      100.0

# Clock pin arrivals of a clock's flip-flops, macros left out, as a list
# of {pin arrival_ps}. Rising-edge arrivals at the late corner of the
# session are used for insertion and skew alike.
proc sink_arrivals {clock filter} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $filter $name]} continue
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    lappend sinks [list $name [get_property $pin arrival_max_rise]]
  }
  return $sinks
}

# The partition pin is a hierarchical pin without an arrival of its own, so
# the earliest leaf pin on its net inside the partition stands for it.
proc partition_pin_arrival {lane} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets $lane/rx_clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    flat_fail "no load on $lane/rx_clk"
  }
  tcl::mathfunc::min {*}$arrivals
}

proc spread {sinks} {
  set values [lmap sink $sinks {lindex $sink 1}]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set failures {}
puts [format "%-10s %-10s %7s %12s %12s %9s" clock region sinks min_ps max_ps skew_ps]

# ----------------------------------------------------------------------------
# Lane clocks
# ----------------------------------------------------------------------------

foreach lane $lane_instances {
  set index [string index $lane end]
  set clock rx_clk$index
  set sinks [sink_arrivals $clock $lane/*]
  if {![llength $sinks]} {
    flat_fail "no $clock flip-flops found in $lane"
  }
  set pin_arrival [partition_pin_arrival $lane]
  lassign [spread $sinks] early late
  set insertion [expr {$late - $pin_arrival}]
  set skew [expr {$late - $early}]
  puts [format "%-10s %-10s %7d %12.1f %12.1f %9.1f  insertion %.1f from the partition pin" \
          $clock $lane [llength $sinks] $early $late $skew $insertion]
  if {$insertion > $rx_insertion_limit} {
    lappend failures [format "%s insertion %.1f ps, above %.0f" $clock $insertion $rx_insertion_limit]
  }
  if {$skew > $domain_skew_limit} {
    lappend failures [format "%s skew %.1f ps, above %.0f" $clock $skew $domain_skew_limit]
  }
}

# ----------------------------------------------------------------------------
# Core clock across both levels
# ----------------------------------------------------------------------------

set core_sinks [sink_arrivals core_clk *]
if {![llength $core_sinks]} {
  flat_fail "no core_clk flip-flops found"
}
foreach lane $lane_instances {
  set lane_sinks [sink_arrivals core_clk $lane/*]
  lassign [spread $lane_sinks] early late
  puts [format "%-10s %-10s %7d %12.1f %12.1f %9.1f" core_clk $lane [llength $lane_sinks] $early $late [expr {$late - $early}]]
}
lassign [spread $core_sinks] early late
set skew [expr {$late - $early}]
puts [format "%-10s %-10s %7d %12.1f %12.1f %9.1f  insertion %.1f from the top pin" \
        core_clk all [llength $core_sinks] $early $late $skew $late]
if {$late > $core_insertion_limit} {
  lappend failures [format "core_clk insertion %.1f ps, above %.0f" $late $core_insertion_limit]
}
if {$skew > $core_skew_limit} {
  lappend failures [format "core_clk skew across top and partitions %.1f ps, above %.0f" $skew $core_skew_limit]
}

# ----------------------------------------------------------------------------
# APB clock
# ----------------------------------------------------------------------------

set apb_sinks [sink_arrivals apb_clk *]
if {[llength $apb_sinks]} {
  lassign [spread $apb_sinks] early late
  set skew [expr {$late - $early}]
  puts [format "%-10s %-10s %7d %12.1f %12.1f %9.1f" apb_clk top [llength $apb_sinks] $early $late $skew]
  if {$skew > $domain_skew_limit} {
    lappend failures [format "apb_clk skew %.1f ps, above %.0f" $skew $domain_skew_limit]
  }
} else {
  flat_fail "no apb_clk flip-flops found"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  flat_fail "[llength $failures] limit(s) missed at $corner, $mode mode"
}
puts "PASS  clock tree: insertion and skew within limits at $corner, $mode mode"
