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
sign-off. The balancing added 436 buffers in place of 177, since its first
round measured the latest sink at 593.6 ps before legalization brought it
to 563.5 ps.

A probe of five congestion iterations with -allow_congestion on the same
tree database wrote the congestion report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              508173        164420           32.36%             1 /  0 /  8
   M4              515224        111416           21.62%             1 /  0 / 106
   M6              407671        128082           31.42%             2 /  0 / 139
   Total          3051121        712413           23.35%             4 /  0 / 253

Usage is 23% overall and the overflow is all horizontal, in 243 gcells
above the partitions (y from 90 to 186 um). By x, 78 of them lie between
60 and 80 um and 108 between 140 and 160 um, over the macros
u_flit_store.u_bank0_low and u_flit_store.u_bank1_high, and most have a
horizontal capacity of 6 tracks. The macros obstruct M1 to M4, M5 and M7 run
vertically, so a net that crosses a macro column horizontally has M6 alone
for 84 um, and the 6 um band below the macros and the 3 um strip above them
are the only ways round. The clock nets of the correction table rows and
the macro read data are among the nets listed there. The earlier global
route on the smaller partitions converged after 32 iterations.

Fix
===

The balancing nets are now named apart from their buffers (commit
1742807), and the top's scan and tree stages were run again with that fix.
M6 holds no cell pins, so the 25% derating that covers pin access on the
lower layers is not needed there. A second probe of five iterations on the
rebuilt tree database, with M6 derated by 5% and the other layers by 25%,
reached zero overflow after three extra iterations in 59 seconds::

   M6              528574        161778           30.61%             0 /  0 /  0
   Total          3172024        691948           21.81%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 478053 um

The global route stage now derates M6 by 5%.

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
global route                not run          stopped; 0 overflow
                                             with M6 at 5%
==========================  ===============  ===============

Global Route Stage with M6 at 5%
================================

The stage itself (``make top-gds`` from the tree database of commit
1742807) then routed globally with zero overflow in 71 seconds and repaired
on global-route parasitics: design rules (127 buffers on 65 nets), setup to
+6.1 ps and hold to +10.0 ps (1,690 hold buffers). Its closing report,
after the incremental route of the repaired nets, reads::

   core_clk     ss     max         -47.9       -128.5
   core_clk     ff     min         -87.6      -5941.9

   Startpoint: u_flit_store.g_row[0].row_q[44]$_DFF_P_
   Endpoint: u_flit_store.g_row[46].row_q[39]$_DFF_P_
    281.2  281.2   clock network delay (propagated)
    418.7  418.7   clock network delay (propagated)
    -87.6   slack (VIOLATED)

The worst setup path has 95 ps between its launch clock (569.9 ps) and its
capture clock (474.8 ps). The tree was balanced on placement estimates, and
the globally routed clock wires, some of them without their non-default
rule, moved leaf arrivals by up to about 100 ps, which the repairs made
before the incremental route could not see. With timing this far off, the
detailed route was not started. The detailed route stage also stopped at
once on a deprecated option of detailed_route (DRT-0509), fixed in the
script since.

The next step is to balance the leaves again on global-route parasitics
inside this stage, ahead of its repairs.

A trial of that step, balancing inside the stage's incremental global
route, measured the core_clk sinks on global-route parasitics and then
stopped in the detailed placer while inserting its first buffer::

   clock balance core_clk round 1: 481.0 to 598.3 ps, 68 leaf nets with early registers
   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&)
    5# rsz::Resizer::insertBufferBeforeLoads(...)

On global-route parasitics the tree spreads over 117 ps and reaches
598.3 ps, above the 595 ps insertion limit. The trial was not kept.
