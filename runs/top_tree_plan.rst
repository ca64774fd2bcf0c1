.. ============================================================================
.. top_tree_plan.rst : core_clk tree planned from the floorplan
.. ============================================================================

============================================
Top core_clk Tree Planned From the Floorplan
============================================

Review T14 found that the top's tree followed small changes of placement:
the tree builder puts the datapath clock gate at the centre of its loads'
box, which 20 registers in the strip south of the partitions decided, and
leaf clusters hung up to 97 um from their branch buffers
(``top_tree_sensitivity.rst``). These runs plan the tree from the
floorplan instead and test it at the tree stage on several placements.
Every figure is the tree stage's own, with placement parasitics, unless a
row says otherwise.

Runs
====

Each tree stage ran on 8 threads in a folder of its own, from the scan
stage's database named in the table. The FF figures come from
``top_tree_plan/tree_corner.tcl`` on the same database with the FF corner
alone.

- tree_plan_median: the new placement of the release netlist (below), with
  the datapath gate held at the median of its loads while the fence was up
  and repeaters placed before legalization.
- tree_plan_band: the release's own scan-stage database, with the gate held
  in the band under the fence, repeaters before legalization.
- tree_head_newplace: the tree stage of commit 5dd54fc on the new
  placement.
- tree_plan: the tree stage as committed, on the new placement.
- tree_plan_names: the same, on a placement of the netlist whose flops
  were all named in synthesis (the netlist of run top_rtl_names), placed
  with the new placement stage.
- tree_plan_release_place: the same, on the release's own scan-stage
  database, whose strip still holds 20 registers.
- tree_plan_spares: the tree stage of run spares_make_signoff (make
  signoff of commit 2f618f2 in a working folder), whose placement carries
  the spare cells: 378 cells in 34 clusters, 55 of them scan flops, 30 on
  datapath_clk.

What the runs showed
====================

The strip under the partitions belongs to the buffers of the ports wired
to the partitions' south pins. The placement stage now holds those 293
buffers under their pins and blocks the rest of the strip during global
placement, and fails if a register stands in it afterwards. In the
release's placement the strip held 364 cells, 20 of them registers; in the
new placement it holds the 293 port buffers, and at global route 376
cells, all buffers on port nets (75 hold buffers and 8 clock buffers). The
channels between the partitions have no rows, so they hold no cells.

With the fence up, holding the gate did not help (tree_plan_median,
tree_plan_band): the path to the latest sink zigzagged across the table,
because every branch point that the builder laid among the table's rows
was legalized to the fence's edge::

   tree_plan_median  u_clock_gate_datapath.u_icg     (147.1, 130.4)  163.4 ps
                     clkbuf_regs_1_core_clk          (101.4, 161.2)  264.8 ps
                     clkbuf_0_datapath_clk_regs      (147.1, 137.7)  311.9 ps
                     clkbuf_1_0_0_datapath_clk_regs  ( 55.9, 128.0)  375.5 ps
                     clkbuf_4_4__f_datapath_clk_regs ( 79.2, 161.2)  457.4 ps
                     clock_repeater_5                ( 49.5, 141.2)  508.2 ps
                     clkbuf_leaf_6_datapath_clk_regs ( 22.7, 131.8)  573.8 ps

The gate there had also been pushed 37 um east, out of the fence. The
committed tree stage therefore takes the fence down before the tree is
built (the table keeps its placement; the global route stage took it down
already), holds the gate at the median of its loads, and measures the
branches after legalization, where the repeaters of
``bound_clock_branches`` (60 um reach) then go. The median of the
datapath gate's 2,775 loads lies among the table's rows in every run, at
(106.5 to 110.6, 124.7 to 130.1) um.

Results
=======

The clock arrivals of every core_clk sink, partitions counted to their
registers, are listed in the following table (ps).

=========================  ================  ===========  =====  ===========  ====
run                        placement         SS sinks     skew   FF sinks     skew
=========================  ================  ===========  =====  ===========  ====
tree_plan_median           new               479.3-580.1  100.8
tree_plan_band             release           481.8-576.9  95.1
tree_head_newplace         new               450.3-558.4  108.1  280.0-352.7  72.7
tree_plan                  new               455.0-539.6  84.7   267.5-325.3  57.8
tree_plan_names            named flops       445.0-530.6  85.6   263.2-315.5  52.3
tree_plan_release_place    release           448.9-534.3  85.4   265.6-322.4  56.9
tree_plan_spares           with spares       454.4-538.3  83.9   267.2-324.8  57.6
=========================  ================  ===========  =====  ===========  ====

The limits are 595 ps of insertion and 100 ps of skew. The tree stage of
commit 5dd54fc misses the skew limit on the new placement (a flit store
macro at 558.4 ps against a partition at 450.3 ps), where the planned tree
meets both on all four placements with 55 to 64 ps of insertion and 14 to
16 ps of skew to spare at SS. The skew stays near 85 ps by construction:
the leaf balancing delays every register that arrives more than 85 ps
ahead of the latest sink, leaving 15 ps for routing. The core_clk setup
slack at the tree stage is +5.9 to +8.8 ps at SS and the hold slack at FF
+2.9 to +8.2 ps. With the spares the datapath gate has 2,810 loads and
stands at (110.7, 130.9) um; 7 repeaters were placed.

Not covered here
================

The routed result is recorded with the build that carries it (run
spares_make_signoff). The tree stage's figures use placement parasitics;
the routed check of the clock tree runs in the sign-off chain. A detailed
route of tree_plan's database (run tree_plan_route) was stopped in its
first iteration to free the machine for that build, and gave no figure.

After routing
=============

In run spares_make_signoff the routed top's final report gives core_clk
sinks from 416.7 to 504.3 ps at SS (skew 87.6 ps). Its sign-off fails the
clocks check on two figures: the core_clk port skew is 56.5 ps against
47.05 ps, because the APB response registers at the west edge sit on a
leaf 53 um from its branch buffer and arrive 57 ps after the mean (57 ps
at the tree stage too), and 10 clock pins slew over 60 ps at TT (worst
71.7 ps), where a BUFx4 balance buffer took a whole leaf of 20 flit output
registers over 36 um. A tree stage with a 40 um repeater reach (28
repeaters) and balance buffers of more than 8 registers sized BUFx8 put
the latest sink at 564.6 ps in its balance rounds, 23 ps later than the
committed stage (run tree_fix_trial), and was not adopted. Both stay open
(review U10, U11).

