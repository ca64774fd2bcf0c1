.. ============================================================================
.. top_tree_sensitivity.rst : why the top's clock tree moved with placement
.. ============================================================================

===========================================
Sensitivity of the Top's core_clk Tree
===========================================

Run top_rtl_names, whose placement differed from the kept layout's only
through the flop names of synthesis, gave a tree with core_clk sinks from
462.9 to 612.2 ps at SS (skew 149.3 ps, insertion 612.2 ps) where the kept
layout's tree stage (run top_macro_leaf) has 455.2 to 539.2 ps. These
runs look for the cause. Each is a tree stage or an analysis of one, with
placement parasitics at SS; none changed the flow.

Runs
====

- tree_clock_paths: ``clock_paths.tcl`` (in ``top_tree_sensitivity/``) on
  the kept layout's tree-stage database and on that of top_rtl_names, one
  thread each.
- tree_outliers_north: the kept layout's scan-stage database with the 20
  loads of the datapath clock gate that lie south of the partitions moved
  to just north of them (``perturb_loads.tcl``), then the flow's tree stage
  (``tree_paths.patch`` only points it at other folders), 8 threads.
- tree_gate_hold: the kept scan-stage database, with the tree stage holding
  the datapath gate at the centre of the partitions' core_clk pins while
  the tree is built (``tree_gate_hold.patch``), 8 threads.
- tree_outliers_north_gate_hold: the database of tree_outliers_north with
  the tree stage of tree_gate_hold, 8 threads.

What the paths show
===================

The latest sink of top_rtl_names is a flit store macro, on a copy of its
nearest register's leaf buffer 74 um from that buffer's parent: one stage
of 94.4 ps. Its datapath clock gate stands at (101.2, 163.1) um, against
(101.2, 93.2) um in the kept layout, so the whole datapath tree starts
70 um further north, and the balancing added 675 delay buffers where the
kept layout has 21::

   kept layout        core_clk sinks 8679: 455.2 to 539.2
                      u_clock_gate_datapath.u_icg ICGx4 at (101.196, 93.15), 181.6 ps
                      balance buffers: 21
   top_rtl_names      core_clk sinks 8679: 462.9 to 612.2
                      u_clock_gate_datapath.u_icg ICGx4 at (101.196, 163.08), 190.7 ps
                      clkbuf_4_15_0_datapath_clk_regs (125.442, 162.27) 500.6 ps
                      flit_store_clock_3 (179.82, 182.25) 595.0 ps
                      balance buffers: 675

The gate stands at (16.6, 118.0) um in the kept layout's scan-stage
database. The tree builder moves a clock gate to the centre of its loads'
bounding box before it builds the gate's tree: the kept layout's 2,779
loads span y 1.2 to 184.8 um, centre 93.0 um, where the gate ended. The
lower edge of that box is set by 20 registers (read_magnitude,
out_magnitude_q and one input register bit) that the placer put in the
strip south of the partitions. In top_rtl_names the lowest load lies at
90.3 um; the box's centre (101.8, 137.6) um falls inside the fenced
correction table, and the gate ended at 163.1 um.

Moving the 20 loads alone
=========================

==============================  ==================  ===========  ============  ========  =====
run                             datapath gate (um)  sinks (ps)   skew (ps)     balance   setup
==============================  ==================  ===========  ============  ========  =====
top_macro_leaf (kept)           (101.2, 93.2)       455.2-539.2  84.0          21        +11.0
tree_gate_hold                  (104.1, 91.0) held  457.9-542.3  84.4          21        +10.9
tree_outliers_north             (101.2, 160.9)      469.0-554.3  85.3          34        +8.4
tree_outliers_north_gate_hold   (104.1, 91.0) held  495.3-580.0  84.6          73        +7.6
top_rtl_names                   (101.2, 163.1)      462.9-612.2  149.3         675       +8.6
==============================  ==================  ===========  ============  ========  =====

(balance: delay buffers that the stage's leaf balancing inserted; setup:
core_clk at SS on placement parasitics, ps.) Moving the 20 loads north
moves the gate 68 um north, as in top_rtl_names, and makes the tree 15 ps
later. Holding the gate where the partitions' pins are leaves the kept
layout's tree as it was (within 3.1 ps), but with the loads moved it makes
the tree later still, 580.0 ps. In both runs with the loads moved the
latest sink is the same register, on a leaf buffer at (7.8, 144.5) um
hung on a branch buffer at (79.2, 161.2) um, 88 um of wire away::

   tree_outliers_north             clkbuf_4_4_0_datapath_clk_regs  (79.164, 161.19)  446.4 ps
                                   clkbuf_leaf_10_datapath_clk_regs (7.776, 144.45)  553.2 ps
   tree_outliers_north_gate_hold   clkbuf_4_4_0_datapath_clk_regs  (79.164, 161.19)  472.1 ps
                                   clkbuf_leaf_10_datapath_clk_regs (7.776, 144.45)  578.8 ps

Finding
=======

Two effects of the tree builder make the top's tree follow small changes
of placement: it puts the datapath gate at the centre of its loads'
bounding box, which a few outlying registers decide, and its topology for
the datapath registers can hang a leaf cluster far from its branch point,
a single stage of 94 to 107 ps. The second set the latest sink in every
run above where the tree came out late. Holding the gate is not a fix, and
is not in the flow. A fix would bound the wire from each branch buffer to
its leaf buffers (a repeater, or the leaf moved to its branch), checked at
the tree stage; it was not tried. The kept layout meets the clock limits;
a rebuild whose placement moves is not known to (design review T14).
