# ============================================================================
# port_arrivals.tcl : core_clk arrival of port registers by leaf net
# ============================================================================
#
# Analysis only, not part of the flow. Reads the top database that T14_DB
# names, at SS with placement parasitics or with the SPEF that SPEF names,
# and lists, for each clock leaf net that holds core_clk port registers,
# their latest and earliest arrival and the distance of each from the mean
# of those port registers. Port registers here are the endpoints of paths
# from inputs and the startpoints of paths to outputs, as the timer finds
# them (341 on the top of run spares_make_signoff, where the sign-off counts
# 333, so the set is close to the sign-off's but not the same). Run from the
# project's root:
#   T14_DB=build/orust_pcs/4_2_cts.odb openroad -no_init -exit port_arrivals.tcl
source flow/common/session.tcl
source flow/common/report.tcl
source flow/orust_pcs/top_session.tcl
set_thread_count 4
read_db $::env(T14_DB)
read_corner ss
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lane_views/orust_lane_ss.lib
set_top_layers
set ::clock_tree_built 1
read_constraints constraints/orust_pcs.func.sdc
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }
set regs {}
foreach path [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] { set p [get_property $path endpoint]; catch { dict set regs [get_full_name [get_cells -of $p]] 1 } }
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100] { set p [get_property $path startpoint]; catch { dict set regs [get_full_name [get_cells -of $p]] 1 } }
set arr {}
foreach c [dict keys $regs] {
  set cp [get_pins -quiet $c/CLK]
  if {$cp eq ""} continue
  set clk [get_property $cp clocks]
  if {[llength $clk]==0 || [get_full_name [lindex $clk 0]] ne "core_clk"} continue
  set a [get_property $cp arrival_max_rise]
  set net [get_full_name [get_nets -of $cp]]
  lappend arr [list $a $c $net]
}
set s 0; foreach e $arr { set s [expr {$s+[lindex $e 0]}] }
set mean [expr {$s/[llength $arr]}]
puts [format "port registers %d mean %.1f" [llength $arr] $mean]
set byNet {}
foreach e $arr { dict lappend byNet [lindex $e 2] [lindex $e 0] }
set rows {}
dict for {n l} $byNet { lappend rows [list [tcl::mathfunc::max {*}$l] [tcl::mathfunc::min {*}$l] [llength $l] $n] }
foreach r [lsort -real -decreasing -index 0 $rows] { puts [format "%7.1f %7.1f %+6.1f %+6.1f %3d %s" [lindex $r 0] [lindex $r 1] [expr {[lindex $r 0]-$mean}] [expr {[lindex $r 1]-$mean}] [lindex $r 2] [lindex $r 3]] }
