.. ============================================================================
.. top_pull_route.rst : detailed route and routed repair of the fenced top
.. ============================================================================

================================================
Fenced Top: Detailed Route, Repeat and Repair
================================================

Runs
====

- top_pull_route: ``make top-route`` on the global-route database of run
  top_pull_grt (flow of commit 1ae74b6, unchanged since), 12 threads.
- top_repeat: the tree stage and the global route stage run again in a
  separate folder on a copy of the same scan-stage database (commit
  89deb65), 8 threads each, and the databases compared byte for byte
  with the working build's.
- top_pull_eco: ``make top-eco`` on the routed database of top_pull_route.

Detailed route
==============

Tool lines, 12 threads, 1 h 33 min 36 s::

   iteration 0    15312 violations
   iteration 1     1878
   iteration 2     1138
   iteration 3       28
   iterations 4-6  12, 11, 11
   iteration 7        0
   Total wire length = 400036 um.
   Total number of vias = 458865.

The earlier fenced layout (run top_icg_route, members in a ring along the
fence's edges) left 55,351 violations after iteration 0; this layout,
with the members even inside the fence, leaves 15,312, close to the
unfenced layout's 14,227 (run top_route), and ends clean after the same
number of iterations.

Timing of the routed database before any repair, parasitics extracted
from it (the repair stage's first report, ``5_3_eco_before``)::

   core_clk     ss     max           5.8          0.0
   core_clk     ss     min          19.5          0.0
   core_clk     ff     min          -3.1         -3.1
   rx_clk3      ff     min          13.7          0.0

   u_input_register3.word_data[10]$_DFF_P_/SI  320.00  336.40  -16.40 (VIOLATED)
   u_flit_store.read_magnitude[14]$_DFFE_PP_/SI  320.00  323.39   -3.39 (VIOLATED)
   place3635/A                           320.00  321.20   -1.20 (VIOLATED)

So the global route stage's margins (20 ps setup, 15 ps hold) left setup
at +5.8 ps at SS after detailed routing, and one hold endpoint at -3.1 ps
at FF.

Repeat
======

Run top_repeat gave a tree database (``4_2_cts.odb``, 24,015,685 bytes)
and a global-route database (``5_1_grt.odb``, 45,184,537 bytes) equal
byte for byte to the working build's. With optimize_mirroring on one
thread the two stages repeat exactly from the same scan-stage database;
the earlier difference (one hold buffer oriented R180 in one run and MX
in another) is gone. Placement and the detailed route were not repeated
in this run.
