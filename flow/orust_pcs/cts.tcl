# ============================================================================
# cts.tcl : orust_pcs clock trees and timing repair
# ============================================================================

source flow/common/session.tcl
source flow/common/report.tcl
source flow/orust_pcs/top_session.tcl
set_thread_count 8

set build   build/orust_pcs
set reports $build/reports
set sdc     constraints/orust_pcs.func.sdc

read_db $build/4_1_scan.odb
read_top_corners
apply_dont_use
set_top_layers

set block [ord::get_db_block]

# The datapath tree's branch points fall among the correction table's rows,
# and with the fence up every one of them was legalized to the fence's edge,
# up to 72 um from where the builder put it (run tree_plan_median). The
# table keeps the placement that the fence gave it.
remove_table_fence

# ----------------------------------------------------------------------------
# Flit store clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the bank registers. Each macro's clock pin is taken off and later
# driven by a copy of the leaf buffer that clocks its nearest register.
set ram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  lassign [pin_centre $pin] x y
  set nearest  ""
  set distance inf
  foreach sink [[$pin getNet] getITerms] {
    if {![regexp {^(SDFH|DFFH)} [[[$sink getInst] getMaster] getName]]} continue
    lassign [pin_centre $sink] sink_x sink_y
    set d [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest  $sink
    }
  }
  if {$nearest eq ""} {
    error "[$inst getName]: no register shares its clock"
  }
  lappend ram_clocks [list $pin $nearest]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

read_constraints $sdc

# Synthesis maps every clock gate to the smallest ICG. The datapath gate
# drives the roots of two trees that the builder centres on its 2,775 sinks,
# about 90 um from the gate, so at x1 its output slewed 125 ps at FF on
# global-route parasitics and it put the whole datapath about 60 ps later
# than the rest of core_clk (run top_fence_grt). A gate with more than 256
# sinks is sized to x4 before the tree is built, so that the builder
# balances against its real delay.
set large_gate_cell ICGx4_ASAP7_75t_$vt_primary
# Spare clock gates have no output net and are passed over.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set sinks [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$sinks > 257} {
    $inst swapMaster [[ord::get_db] findMaster $large_gate_cell]
    puts "clock gate [$inst getName]: [expr {$sinks - 1}] sinks, now $large_gate_cell"
  }
}

# The tree builder moves a gate to the centre of its loads' box, which a
# few outlying registers decide (review T14). The gate with the most loads,
# the datapath gate, is set instead at the median of its loads, among the
# correction table's rows, and held there while the trees are built.
set datapath_gate ""
set most_loads 0
foreach inst $gates {
  set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$loads > $most_loads} {
    set most_loads    $loads
    set datapath_gate $inst
  }
}
set load_xs {}
set load_ys {}
foreach iterm [[[$datapath_gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [pin_centre $iterm] x y
  lappend load_xs $x
  lappend load_ys $y
}
set middle [expr {[llength $load_xs] / 2}]
set gate_x [lindex [lsort -integer $load_xs] $middle]
set gate_y [lindex [lsort -integer $load_ys] $middle]
$datapath_gate setLocation $gate_x $gate_y
$datapath_gate setPlacementStatus PLACED
detailed_placement
$datapath_gate setPlacementStatus FIRM
lassign [$datapath_gate getLocation] x y
set dbu [$block getDbUnitsPerMicron]
puts [format "datapath gate %s held at (%.1f, %.1f) um, %d loads" [$datapath_gate getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$most_loads - 1}]]

# The partitions' core_clk pins are sinks with the insertion delay that
# their Liberty view gives, so the tree reaches them early by that much. The
# platform's dummy load cell has no layout, so none is used.
clock_tree_synthesis \
  -root_buf               BUFx12_ASAP7_75t_$vt_primary \
  -buf_list               [list BUFx4_ASAP7_75t_$vt_primary BUFx8_ASAP7_75t_$vt_primary] \
  -sink_clustering_enable \
  -sink_clustering_size   20 \
  -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load \
  -repair_clock_nets

$datapath_gate setPlacementStatus PLACED

# Branches are measured where legalization put the tree's cells. A branch
# point that the builder laid on a macro ends up beside it.
detailed_placement
set repeaters [bound_clock_branches 60 BUFx8_ASAP7_75t_$vt_primary]
puts "clock branches: $repeaters repeaters"

# Hung on its register's leaf net, a macro's clock pin (25 fF in its model,
# 2.5 times the leaf's 20 registers) slowed that leaf to 70.4 ps at TT on
# the routed top (run top_pull_route_signoff), and the leaf splitter below
# leaves alone a leaf with a sink that is not a register. Each macro's clock
# pin therefore gets a copy of that leaf's buffer, on the same input net and
# in the same place, driving the macro pin alone: no stage is added, so the
# macro keeps the leaf's place in the tree's balance.
set ram_count 0
foreach entry $ram_clocks {
  lassign $entry pin register
  set leaf_net [$register getNet]
  set leaf_driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    error "[[$pin getInst] getName]: the leaf of its nearest register has no buffer driver"
  }
  set copy     [odb::dbInst_create $block [$leaf_driver getMaster] flit_store_clock_$ram_count]
  set copy_net [odb::dbNet_create $block flit_store_clock_net_$ram_count]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  $pin connect $copy_net
  lassign [$leaf_driver getLocation] lx ly
  $copy setLocation $lx $ly
  $copy setPlacementStatus PLACED
  puts "flit store clock: [[$pin getInst] getName] on a copy of [$leaf_driver getName] ([[$leaf_driver getMaster] getName])"
  incr ram_count
}

# Each rx_clkN drives its partition alone, through one buffer by its pin.
foreach lane {0 1 2 3} {
  set net [[$block findBTerm rx_clk$lane] getNet]
  if {[llength [$net getITerms]] == 1} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_$vt_primary -net [$net getName] \
      -buffer_name rx_clk${lane}_buffer -net_name rx_clk${lane}_buffered
  }
}

# Leaves wider than 60 um are split in two (run top_icg: the widest flit
# output leaf spanned 89 um and slewed 67.5 ps at TT).
split_wide_clock_leaves 60

detailed_placement

# ----------------------------------------------------------------------------
# Skew
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so the constraints are read again with
# propagated clocks before balancing and repair.
set ::clock_tree_built 1
read_constraints $sdc

# The free-running registers come first, since they were the latest sinks
# (541.3 ps at SS in run spares_make_signoff) and the balance below counts
# from the latest sink.
set taken [pull_in_free_running core_clk 30]
puts "free-running core_clk: $taken delay buffers taken out"
detailed_placement

# The correction table's rows and the flit output's port registers sit
# behind two gates and are then the latest sinks. The tree reaches the flit
# output's entry registers, the assembler's banks and the CRC check up to
# 118 ps ahead of them (run tree_plan). Delay buffers on those leaves bring
# every core_clk register within 70 ps of the latest sink. That leaves 30
# ps of the 100 ps skew limit to routing, and it keeps the mean of the
# clock's registers, which the port registers are held to within 47 ps,
# near where it was before the free-running registers were pulled in: with
# 85 ps the mean came out 12 ps earlier and the flit output's port
# registers 55 ps after it at the tree stage (run u10test).
set balance_cell BUFx4_ASAP7_75t_$vt_primary
balance_clock_leaves core_clk 70 $balance_cell 4

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

repair_design

# scan_en and test_mode are left free for repair, so the shift paths along
# the chains get their hold buffers too. The chains' QN to SI hops and the
# flit store pins take hold buffers for about a fifth of the cells, past the
# stock budget, so the budget is raised to 40%.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5
repair_timing -hold  -hold_margin  10 -setup_margin 0 -max_buffer_percent 40
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Legalizing the repair buffers moves some leaf buffers, so the leaves are
# balanced once more and the hold paths that this touches repaired.
balance_clock_leaves core_clk 70 $balance_cell 2
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 40
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# optimize_mirroring is left out because the cells that it picks follow the
# nets' memory addresses on any thread count, so two builds from one scan
# database mirrored different cells (run repeat_cts). The global route
# stage's legalization returns every cell to its row's orientation.
check_table_placement
connect_supplies
require_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_top_timing 4_2_cts
report_clock_skew -setup > $reports/4_2_cts_skew.rpt
report_clock_skew -hold >> $reports/4_2_cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/4_2_cts_latency.rpt

# Two corners are loaded, so the late arrivals are those of SS.
report_clock_arrivals $reports/4_2_cts_arrivals.rpt ss
report_vt_share $reports/4_2_cts_vt.rpt

write_stage $build/4_2_cts.odb
