.. ============================================================================
.. top_route.rst : first detailed route of the top
.. ============================================================================

==============================
Top Detailed Route, First Pass
==============================

Runs
====

``make top-gds`` on the global-route database of run top_grt_fresh (commit
08ec337 for the route stage; final and GDS stages of commit 542effe, which
reads the routed database directly). One trial of the routed repair stage
(eco.tcl, commit bdc9dd8) ran between the two and was stopped.

Tool lines
==========

Detailed route, 8 threads, 2 h 27 min::

   iteration 0    14227 violations
   iteration 1     1580
   iteration 2      921
   iteration 3       44
   iterations 4-6  15, 14, 14
   iteration 7        0
   Total wire length = 404120 um.
   Total number of vias = 491000.

Final stage, extracted parasitics read at each corner (two corners
loaded)::

   core_clk     ss     max         -34.1        -41.9
   core_clk     ss     min          -2.1         -3.1
   core_clk     ff     min         -19.8       -285.1
   rx_clk0      ff     min          15.5          0.0

Worst setup path, SS: the flit store's head slot register through its
fan-out buffers into the head entry read multiplexer::

   474.4  u_flit_store.head_slot_q[0]$_SDFFE_PN0P_/CLK
   547.7  QN, then place4182, place4123, place4114, load_slew13689, load_slew13688
   937.8  _63135_/Y (NAND2x1), then six levels of AND/OR
  1395.7  u_flit_store.head_entry_q[1]$_DFF_P_/D      -34.1 slack (VIOLATED)

Worst hold path, FF: a scan hop from an input register into a flit store
row, with seven hold buffers, whose capture leaf reads 118 ps after the
launch leaf::

   242.1  u_input_register0.word_data[45]$_DFF_P_/CLK
   352.1  u_flit_store.g_row[31].row_q[48]$_DFF_P_/SI
   360.3  capture clock                                 -19.8 slack (VIOLATED)

Clock arrivals at SS (final report)::

   clock      sinks       count    min_ps   mean_ps    max_ps   skew_ps
   core_clk   register     8671     427.5     490.4     571.8     144.3
   core_clk   macro           4     479.1     495.0     510.3      31.2
   core_clk   partition       4     485.3     498.7     511.4      26.1

Routed repair trial: before its repair it read the same figures as the
final stage. Its repair resized 6 cells for setup (+7.2 ps by its own
estimate) and added 154 buffers, 149 of them for hold, and marked 342 nets
for a new route::

   eco: 154 cells added, 0 removed, 342 nets to route again
       Completing 30% with 614509 violations.

Diagnosis
=========

The route converges with no violation, but the tree that was balanced to
79.5 ps on placement estimates spreads over 144.3 ps on extracted wires,
with the flit store rows' leaves latest: the leaf nets that span a row of
the correction table are slower routed than estimated. The setup miss is
the head entry read path of the flit store, which the global-route stage
repaired to -16.2 ps and which reads 18 ps worse extracted.

The routed repair's detailed route counted about 600,000 violations in
its first iteration, where the stage's own first iteration had counted
about 6,000 at that point, so it was stopped: some step of that stage (the
incremental global route started on a database read from disk, or the
removal and replacement of the filler) left the router with wiring that
it does not accept. Not yet found.

Figures
=======

Top routed with zero violations; core_clk setup -34.1 ps (SS) and hold
-19.8 ps (FF) on extracted parasitics; core_clk spread 144.3 ps, latest
sink 571.8 ps.
