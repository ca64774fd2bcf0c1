# ============================================================================
# clock_paths.tcl : clock path of the earliest and latest core_clk sinks
# ============================================================================
#
# Analysis only, not part of the flow. Reads the tree-stage database that
# T14_DB names, with the top's corners and constraints and placement
# parasitics, and prints the chain of clock cells (name, cell, place in um,
# late rising arrival at SS in ps, pins on the net) from the core_clk port
# to the earliest and to the latest sink, the sinks by tree depth, and the
# number of balance buffers. Run from the project's root:
#   T14_DB=build/orust_pcs/4_2_cts.odb openroad -no_init -exit clock_paths.tcl
source flow/common/session.tcl
source flow/common/report.tcl
source flow/orust_pcs/top_session.tcl
set_thread_count 1
read_db $::env(T14_DB)
read_top_corners
set_top_layers
set ::clock_tree_built 1
read_constraints constraints/orust_pcs.func.sdc
estimate_parasitics -placement
set block [ord::get_db_block]

proc driver_input {inst} {
  foreach name {A CLK} {
    set it [$inst findITerm $name]
    if {$it ne "NULL"} { return $it }
  }
  return ""
}
proc chain {iterm} {
  set out {}
  set net [$iterm getNet]
  while {1} {
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
    if {$drv eq ""} { lappend out [list PORT [[lindex [$net getBTerms] 0] getName]]; break }
    set inst [$drv getInst]
    set pin [get_pins [$inst getName]/[[$drv getMTerm] getName]]
    lassign [$inst getLocation] x y
    lappend out [list [$inst getName] [[$inst getMaster] getName] [expr {$x/1000.0}] [expr {$y/1000.0}] \
                 [format %.1f [get_property $pin arrival_max_rise]] [llength [$net getITerms]]]
    set in [driver_input $inst]
    if {$in eq ""} break
    set net [$in getNet]
  }
  return [lreverse $out]
}
set sinks {}
foreach s [clock_sinks ss] { if {[lindex $s 2] eq "core_clk"} { lappend sinks $s } }
set sorted [lsort -real -index 3 $sinks]
puts "core_clk sinks [llength $sorted]: [format %.1f [lindex $sorted 0 3]] to [format %.1f [lindex $sorted end 3]]"
foreach {label s} [list earliest [lindex $sorted 0] latest [lindex $sorted end]] {
  lassign $s kind iterm clock arr
  puts "== $label $kind [[$iterm getInst] getName] [format %.1f $arr]"
  foreach c [chain $iterm] { puts "   $c" }
}
# depth histogram and arrival by depth for register sinks
set hist {}
foreach s $sorted {
  lassign $s kind iterm clock arr
  if {$kind ne "register"} continue
  set d [llength [chain $iterm]]
  set top [lindex [chain $iterm] 1 0]
  dict lappend hist $d $arr
}
foreach d [lsort -integer [dict keys $hist]] {
  set v [dict get $hist $d]
  puts [format "depth %2d: %5d sinks, %.1f to %.1f ps" $d [llength $v] [tcl::mathfunc::min {*}$v] [tcl::mathfunc::max {*}$v]]
}
set n 0
foreach inst [$block getInsts] { if {[string match clock_balance_* [$inst getName]]} { incr n } }
puts "balance buffers: $n"
