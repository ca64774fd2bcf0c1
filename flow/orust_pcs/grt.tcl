# ============================================================================
# grt.tcl : orust_pcs global route and post-route repair
# ============================================================================

source flow/common/session.tcl
source flow/common/report.tcl
source flow/orust_pcs/top_session.tcl
set_thread_count 8

set build   build/orust_pcs
set reports $build/reports
set sdc     constraints/orust_pcs.func.sdc

read_db $build/4_2_cts.odb
read_top_corners
apply_dont_use
set_top_layers

set ::clock_tree_built 1
read_constraints $sdc
set core_outside [at_mean_arrival core_clk]
remove_table_fence

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M8 and M9 carry the bump mesh only, so signals stop at M7. The flit store
# macros block M1 to M4, so a net that crosses a macro column horizontally
# has only M6 there. M6 holds no cell pins, so it is derated by 5% only.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6    0.05
set_routing_layers -signal M2-M7 -clock M4-M7

global_route \
  -congestion_iterations       50 \
  -congestion_report_file      $reports/5_1_grt_congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

# Each round repairs on the parasitics of the current global route, in
# incremental mode, so that only the nets that the repair touched are routed
# again. A fresh global route of the whole repaired design was tried after
# each round (run top_fence_grt and its rerun): it ran over 28 minutes
# without converging, against under 5 minutes for the first route, and the
# fresh routes put up to 275 ps of wire delay on flit output leaf nets, so
# the stage keeps the incremental routes. From global route to the routed
# and extracted layout, worst setup fell by 18 ps and worst hold at FF by
# 3 ps (runs top_grt_fresh and top_route), so repair closed with 20 ps of
# setup margin; on the repaired RTL's layout the worst setup then fell from
# +20.3 ps here to +0.8 ps at sign-off and -0.9 ps in the flat check
# (flit_ready into the flit output's port registers, run
# rel12_make_signoff), so repair now closes with 35 ps of setup margin.
# The hold passes keep 25 ps of that setup margin: with none, the input
# hold pass put a buffer on the flit_ready port net (29.5 ps) and the worst
# setup at this stage fell from +34.1 ps after the setup repair to +5.2 ps,
# on flit_ready into the flit output's clock gates (run rel13_grt, stopped
# in its detailed route).
set hold_setup_margin 25
#
# On the fenced top (run top_pull_route) the shift was larger on single
# paths: the trn_flush input's hold path at FF went from +13.1 ps
# here to -3.1 ps routed, its wires being faster than their estimate, and
# the SI pin of u_input_register3 word_data[10] slewed 236.2 ps here and
# 336.4 ps routed at SS against the 320 ps limit. The design rules are
# therefore repaired with 35% of margin. Hold stays at 15 ps: a hold repair
# at 25 ps or 20 ps found 9,272 or 6,748 endpoints under the margin and ran
# 29 and 17 minutes without finishing its first pass (runs top_grt_margin25
# and top_grt_margin20, both stopped), and a second pass at 20 ps in
# function mode only, after the pass at 15 ps, found 5,355 endpoints
# between 15 and 20 ps and was stopped after 9 minutes (run
# top_grt_twopass), against about 5 minutes for the whole repair at 15 ps.
# What detailed routing moves below zero is left to the routed repair.
#
# repair_design leaves nets that case analysis holds alone, so it runs with
# scan_en and test_mode free, like the timing repair: on the tree stage's
# placement of run top_macro_leaf, the scan enable tree of the flit store
# rows reached 349.0 ps at SS on 51 SE pins when repaired in function mode.
proc stamp {what} {
  puts "grt: [clock format [clock seconds] -format %H:%M:%S] $what"
  flush stdout
}

# The core_clk control inputs are repaired for hold with 25 ps more margin
# than the rest. An input's delay refers to the register clock pin nearest
# the clock's mean arrival, which each stage chooses again on its own
# parasitics, so these paths move more than those between registers:
# trn_flush lost 16.2 ps from here to the routed layout in run
# top_pull_route (+13.1 to -3.1 ps at FF) and ended at -1.9 ps in run
# release_make_signoff, and each time the routed repair had to route every
# net again for one buffer. Their minimum input delay is
# lowered by 25 ps for one hold pass and then set back, against the
# reference that the constraints chose when they were read. On the release's
# tree-stage database this pass added 2 buffers (run top_grt_input_margin).
# The scan inputs of the core_clk chains (0 to 7) refer to the same mean
# and take the same margin: scan_in[1] into the first SI of its chain ended
# at -6.6 ps at FF on the routed top of run clock_fix_build, the one
# endpoint left to the routed repair.
set input_hold_ports {flit_ready trn_eq_enable trn_flush}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend input_hold_ports "scan_in\[$chain\]"
}
proc repair_input_hold {} {
  set ports [get_ports $::input_hold_ports]
  if {[llength $ports] != [llength $::input_hold_ports]} {
    error "repair_input_hold: [llength $ports] ports found for [llength $::input_hold_ports] names"
  }
  set_input_delay {*}$::core_outside -min -25 $ports
  repair_timing -hold -hold_margin 15 -setup_margin $::hold_setup_margin -max_buffer_percent 40
  set_input_delay {*}$::core_outside -min 0 $ports
}

proc repair_round {round} {
  stamp "round $round: repair"
  estimate_parasitics -global_routing
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 35 -cap_margin 20
  repair_timing -setup -setup_margin 35
  repair_timing -hold  -hold_margin  15 -setup_margin $::hold_setup_margin -max_buffer_percent 40
  repair_input_hold
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  adopt_table_cells
  detailed_placement
  global_route -end_incremental -congestion_report_file $::reports/5_1_grt_congestion_round$round.rpt
  stamp "round $round: routed"
}

# One round only. A second round (run top_icg_grt) repaired what the first
# round's incremental route showed, setup -6.0 to +21.0 ps and hold at FF
# -38.8 to -2.1 ps, but its own incremental route then stopped with
# GRT-0183 (heap underflow during 3D maze routing) on a flit store row's
# clock net, a fault of the router's incremental mode that later releases
# recover from. What the one round leaves is repaired on the routed
# database (eco.tcl).
repair_round 1
stamp "round done"

check_table_placement
connect_supplies
require_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_top_timing 5_1_grt
report_vt_share $reports/5_1_grt_vt.rpt

write_stage $build/5_1_grt.odb
