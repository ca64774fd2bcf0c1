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

# Each lane bounds every crossing between its rx_clk and core_clk to 600 ps
# in its own constraints, under names relative to the lane. The flat view
# sets the same bound from each clock's registers to the other clock, which
# covers exactly those crossings. Ports are left out, because in shift mode
# the reset ports are tester inputs on core_clk that reach the rx domains
# through the synchronizer bypass.
set core_registers [all_registers -clock core_clk -cells]
foreach index {0 1 2 3} {
  set rx [get_clocks rx_clk$index]
  set core [get_clocks core_clk]
  set rx_registers [all_registers -clock $rx -cells]
  set_max_delay 600 -ignore_clock_latency -from $rx_registers -to $core
  set_max_delay 600 -ignore_clock_latency -from $core_registers -to $rx
  set_false_path -hold -from $rx_registers -to $core
  set_false_path -hold -from $core_registers -to $rx
}

puts "flat session: corner $corner, mode $mode, lanes [join $lane_instances {, }]"
