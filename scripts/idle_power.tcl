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
if {[file size $::env(ACTIVITY)] == 0} {
  power_fail "ACTIVITY '$::env(ACTIVITY)' is empty"
}
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "[file rootname $::env(ACTIVITY)]_power.rpt"}]
file delete $report_file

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

# Standard cells, macros and the filler and tap cells, which have no
# Liberty view and draw no power here
set counts {standard 0 macro 0 physical 0}
foreach cell [get_cells -hierarchical *] {
  set reference [get_property $cell ref_name]
  if {$reference eq "orust_lane"} continue
  if {$reference eq "fakeram_256x128"} {
    dict incr counts macro
  } elseif {[get_lib_cells -quiet */$reference] eq ""} {
    dict incr counts physical
  } else {
    dict incr counts standard
  }
}
puts "CELLS standard [dict get $counts standard] macro [dict get $counts macro] physical [dict get $counts physical] lanes [llength $lanes]"

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

read_saif -scope orust_pcs_tb/dut $::env(ACTIVITY)
report_activity_annotation
report_power -digits 6 > $report_file
