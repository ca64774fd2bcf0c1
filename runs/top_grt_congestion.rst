.. ============================================================================
.. top_grt_congestion.rst : top global route on the rebuilt partitions
.. ============================================================================

=====================================
Top Global Route, Rebuilt Partitions
=====================================

Runs
====

The top was built from synthesis to its global route on the views of the
rebuilt lane (44.33 x 86.94 um, commit b6366a6), with leaf balancing in the
tree stage (commit c07534b). The global route stage was stopped after 39
minutes. A trial copy of the stage with a layer adjustment of 0.15 in place
of 0.25 ran beside it for 14 minutes and was stopped too.

Tool lines
==========

The tree stage (placement parasitics, two corners loaded)::

   core_clk     ss     max           9.7          0.0
   core_clk     ff     min           6.4          0.0
   clock      sinks       count    min_ps   mean_ps    max_ps   skew_ps
   core_clk   all          8679     472.7     518.5     552.2      79.5

The global route used all 50 congestion iterations, took the clock's
non-default rule off one net and started 50 more::

   [INFO GRT-0102] Start extra iteration 49/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_flit_output.g_entry\[5\].entry_clk
   [INFO GRT-0102] Start extra iteration 1/50
   ...
   [INFO GRT-0102] Start extra iteration 19/50

The trial at 0.15 had reached iteration 13 of its first 50 when it was
stopped. The scan shift simulation of the tree stage's netlist then failed
to build::

   sim_orust_pcs.v:142982: error: 'clock_balance_1_1015087' has already been declared in this scope.
   FAIL  scan shift orust_pcs: Icarus could not build the netlist

Diagnosis
=========

The balancing buffers and their nets had the same name, which a Verilog
netlist cannot hold, so every later stage of this run was of no use for
sign-off. The congestion itself was not diagnosed in this run. The earlier
global route of the same flow on the smaller partitions converged in 32
iterations. The partitions are now 6 um taller and 2.7 um wider, and the
balancing added 436 buffers in place of 177, since its first round measured
the latest sink at 593.6 ps before legalization brought it to 563.5 ps.

Fix
===

The balancing nets are now named apart from their buffers (commit
1742807), and the top is being built again from its scan stage. The
congestion map of a completed global route is the next step.

Results
=======

==========================  ===============  ===============
figure                      tree, first      tree, rebuilt
                            trial            partitions
==========================  ===============  ===============
core_clk setup WNS (SS)     -1.4 ps          +9.7 ps
core_clk hold WNS (FF)      -0.1 ps          +6.4 ps
core_clk skew               90.2 ps          79.5 ps
core_clk insertion          559.3 ps         552.2 ps
balancing buffers           177              436
global route                not run          stopped
==========================  ===============  ===============
