.. ============================================================================
.. lane_signoff_full.rst : first routed sign-off runs of the lane
.. ============================================================================

=====================================
Lane Sign-off, Routed
=====================================

Runs
====

Two routed databases of orust_lane went through the whole sign-off. The
first had the PIPE delay cells in LVT, the second had every cell on the PIPE
paths in SLVT. Both were built by make from the synthesized netlist through
scan stitching, the clock trees, the PIPE hold stage, routing and the final
stage, in about 14 minutes on 8 threads.

Tool lines
==========

First run::

   fail setup/func/SS: -0.003995 ns (at least 0), pipe_rx_data[48] to u_input.in_data[48]$_DFF_P_/D; 4 of 5212 endpoints miss
   fail unlisted/func: 2076 crossings with no [[crossing]] entry
   fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": eb_tag[5], eb_tag[6], eb_tag[7]
   error run: runs/signoff.csv has no row for orust_lane: run once with --record, and commit it

Second run::

   PASS  slack        36 of 36 items passed, 45 s
   PASS  crossings    11 of 11 items passed, 48 s
   PASS  clocks       16 of 16 items passed, 89 s
   FAIL  mutants      1 of 2 items passed, 236 s
           fail all: 80 % (at least 85), 24 of 30 caught

Diagnosis
=========

The setup misses were the PIPE paths, which the LVT delay cells made
slightly too slow at SS (see the PIPE hold record). The crossings and the
constant tag bits were only unlisted: every synchronizer passed its
structural check once named, chain ends included, and tag bits 7 to 5 are
zero by the tag format. Surviving mutants are for the testbench.

Fix
===

The PIPE paths moved to SLVT. signoff/orust_lane.toml lists the crossings by
their RTL registers, the constant tag bits, and scan as inserted at layout
with scan_en held at 0. The second run wrote runs/signoff.csv with
``--record``. The mutant miss stands in signoff/pending.

Results
=======

The routed figures of both runs are compared in the following table (SS
setup, FF hold, extracted parasitics).

==================================  ==========  ==========
figure                              first run   second run
==================================  ==========  ==========
setup slack, SS                     -4.0 ps     17.8 ps
hold slack, FF                      11.4 ps     9.9 ps
PIPE hold at the pin, FF            1.8 ps      4.8 ps
rx_clk mean insertion, SS           195.8 ps    196.0 ps
rx_clk max insertion, SS            204.1 ps    204.5 ps
core_clk max insertion, SS          163.5 ps    163.3 ps
skew rx_clk / core_clk, SS          39.4 / 14.1 39.8 / 14.0 ps
clock slew at registers, TT         25.4 ps     28.0 ps
port skew, worst                    31.1 ps     31.3 ps
global-route overflow               0           0
router and DRC violations           0           0
cell area                           2080.8 um2  2086.9 um2
placed cells                        13,162      13,234
IR drop                             0.25%       0.25%
mutants caught                      63%         80%
==================================  ==========  ==========

The mutant figure changed with the testbench between the runs, not with the
layout. Not checked by sign-off and not run here: the scan shift simulation
through the three chains, and flat timing with the top.

Final Run
=========

The bench then gained cases for three of the surviving mutants (near-miss
zero runs at every bit offset, a stale word across electrical idle, and idle
raised during the last flit). A whole run on the same routed database,
``build/signoff/orust_lane_final`` on commit 5d9be76, ended as follows::

   PASS  mutants      2 of 2 items passed, 432 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS orust_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The scan shift simulation through the three chains passed on the netlist of
the PIPE hold stage (check-scan). Flat timing with the top was not run.
