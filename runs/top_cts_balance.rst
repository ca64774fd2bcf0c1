.. ============================================================================
.. top_cts_balance.rst : top core_clk skew and leaf balancing
.. ============================================================================

=====================================
Top Clock Tree, Leaf Balancing
=====================================

Runs
====

The tree stage ran on the placement of the lane views of commit 46f89c6,
first as committed and then with leaf balancing added (commit 9b1f139).
Sink arrivals are late rising arrivals at SS with placement parasitics, a
partition counted at its pin plus the insertion of its Liberty view.

Diagnosis
=========

The tree stage left core_clk at 139 ps of skew against the 100 ps limit::

   clock      sinks       count    min_ps   mean_ps    max_ps   skew_ps
   core_clk   register     8671     419.8     491.3     559.2     139.4
   core_clk   macro           4     515.8     524.2     536.5      20.7
   core_clk   partition       4     504.9     521.5     533.2      28.4

Grouped by clock gate, the early registers are the rows of the flit
store's correction table. Each row has its own gate and 54 flops, and
placement spreads each row over the whole table, because every bit sits by
its read multiplexer. Each row tree has four leaf buffers, and one leaf net
reaches flops up to 60 um apart, so arrivals within one row spread by up to
80 ps::

   gate                                        sinks   min_ps   mean_ps   max_ps
   u_flit_store.g_row[48].u_clock_gate         54      419.8    441.0     498.2
   u_flit_store.g_row[54].u_clock_gate         54      428.9    442.1     496.7
   u_flit_output.g_entry[4].u_clock_gate       263     444.7    465.3     475.6
   free registers of core_clk                  428     456.8    528.4     559.2

The tree builder's -balance_levels gave the same tree, and automatic sink
clustering raised the skew to 142 ps (trials on the stage's database before
repair).

Fix
===

After the tree, every register that is reached more than 85 ps ahead of the
latest core_clk sink gets a BUFx4 of its own on its leaf net
(``insert_buffer -load_pins``), one buffer level a round, up to four
rounds, and then once more after the repair buffers are legalized.

Results
=======

The figures below are those of the stage's own reports, two corners
loaded.

==========================  ============  ================
figure                      as committed  leaf balancing
==========================  ============  ================
core_clk skew, all sinks    139.4 ps      90.2 ps
core_clk insertion, max     559.2 ps      559.3 ps
core_clk setup WNS (SS)     -1.4 ps       -1.4 ps
core_clk hold WNS (FF)      -0.6 ps       -0.1 ps
balancing buffers           0             177
==========================  ============  ================

The setup miss is still the flit store's head entry read, left to the
repair after global routing. The skew after routing is measured by the
hierarchy clock report.
