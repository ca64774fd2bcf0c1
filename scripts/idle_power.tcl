# ============================================================================
# idle_power.tcl : standard-cell power of one activity file
# ============================================================================

source flow/common/platform.tcl

proc power_fail {text} {
  puts "FAIL  idle power: $text"
  exit 1
}

foreach variable {ACTIVITY TOP_NETLIST LANE_NETLIST} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    power_fail "$variable '[expr {[info exists ::env($variable)] ? $::env($variable) : {}}]' not readable"
  }
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

foreach lib [liberty_files tt $vt_all] {
  read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design orust_pcs]} {
  power_fail "orust_pcs could not be linked"
}

set lanes {}
foreach cell [get_cells -filter "ref_name == orust_lane" *] {
  lappend lanes [get_full_name $cell]
}
if {[info exists ::env(TOP_SPEF)] && [info exists ::env(LANE_SPEF)]} {
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}

set ::clock_tree_built [info exists ::env(TOP_SPEF)]
read_sdc constraints/orust_pcs.func.sdc

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

read_saif -scope orust_pcs_tb/dut $::env(ACTIVITY)
report_activity_annotation

set report_file [file rootname $::env(ACTIVITY)]_power.rpt
report_power -digits 6 > $report_file
set stream [open $report_file]
set report [read $stream]
close $stream
puts $report

# Rows are group, internal, switching, leakage, total and share, in watts.
set totals {}
foreach line [split $report \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set totals $group $total
  }
}
foreach group {Total Macro} {
  if {![dict exists $totals $group] || ![string is double -strict [dict get $totals $group]]} {
    power_fail "no $group row in the power report"
  }
}
set cells [expr {[dict get $totals Total] - [dict get $totals Macro]}]
puts [format "POWER cells %.6e total %.6e macro %.6e" $cells [dict get $totals Total] [dict get $totals Macro]]
