# ============================================================================
# cts.tcl : orust_lane clock trees and post-tree repair
# ============================================================================

source flow/common/session.tcl
source flow/common/report.tcl

set build   build/orust_lane
set reports $build/reports
set sdc     constraints/orust_lane.func.sdc

read_db $build/4_1_scan.odb
read_corners {ss ff}
apply_dont_use
set_layers
read_constraints $sdc

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um, more than twice what the
# trees see on M5, and it inflates the buffering.
set_wire_rc -clock -layer M5

set clock_buffers [lmap size {8 12 16f} {string cat BUFx${size}_ASAP7_75t_$vt_primary}]
clock_tree_synthesis \
  -buf_list                     $clock_buffers \
  -root_buf                     BUFx16f_ASAP7_75t_$vt_primary \
  -sink_clustering_size         25 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers     40 \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

report_cts -out_file $reports/4_2_cts_tree.rpt

# ----------------------------------------------------------------------------
# Free rx_clk branch
# ----------------------------------------------------------------------------

# The last two balancing buffers on the free rx_clk branch are bypassed, so
# the PIPE input registers on that branch are clocked about 30 ps before the
# domain's mean at SS, inside the 5% port window. Without that earlier edge
# their data paths cannot meet both the pin-referenced hold at FF and the
# 480 ps budget at SS.
set block [ord::get_db_block]
set balance {}
foreach inst [$block getInsts] {
  if {[regexp {^delaybuf_(\d+)_rx_clk$} [$inst getName] -> index]} {
    lappend balance [list $index $inst]
  }
}
set balance [lmap entry [lsort -integer -index 0 $balance] {lindex $entry 1}]
if {[llength $balance] < 3} {
  error "expected three or more balancing buffers on rx_clk, found [llength $balance]"
}
set bypassed [lrange $balance end-1 end]
set upstream [[[lindex $bypassed 0] findITerm A] getNet]
set tail_net [[[lindex $bypassed end] findITerm Y] getNet]
if {[[[lindex $bypassed 0] findITerm Y] getNet] ne [[[lindex $bypassed end] findITerm A] getNet]} {
  error "balancing buffers on rx_clk are not one chain"
}
foreach iterm [$tail_net getITerms] {
  if {[$iterm getInst] ni $bypassed} {
    $iterm disconnect
    $iterm connect $upstream
  }
}
foreach inst $bypassed {
  set net [[$inst findITerm Y] getNet]
  puts "bypassed [$inst getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design

# scan_en and test_mode are left free for repair, so the shift paths along
# the chains get their hold buffers too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -hold -hold_margin 15 -setup_margin 10 -max_buffer_percent 30
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement

# optimize_mirroring is left out, as at the top: the cells that it picks
# follow the nets' memory addresses, and the next legalization returns
# every cell to its row's orientation (run mirror_heap_case).
check_placement -verbose
connect_supplies
require_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set summary $reports/4_2_cts_timing.rpt
file delete $summary
report_clock_slack $summary max
report_clock_slack $summary min
report_clock_skew -setup -digits 1 > $reports/4_2_cts_clocks.rpt
report_clock_skew -hold -digits 1 >> $reports/4_2_cts_clocks.rpt
report_clock_latency -digits 1 >> $reports/4_2_cts_clocks.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_2_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_2_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_2_cts_electrical.rpt
tee -file $reports/4_2_cts_area.rpt -quiet report_design_area
report_vt_share $reports/4_2_cts_vt.rpt

write_stage $build/4_2_cts.odb
