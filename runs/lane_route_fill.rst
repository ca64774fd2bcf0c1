.. ============================================================================
.. lane_route_fill.rst : first lane route, stopped at filler placement
.. ============================================================================

=====================================
Lane Route, Filler Placement
=====================================

Run
===

The first route of orust_lane ran global routing, the antenna check and
detailed routing clean, and then stopped at filler placement, so that 11
minutes of routing left no database.

Tool lines
==========

Global routing, M2 to M6 at an adjustment of 0.25::

   Total           464195        119564           25.76%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 96621 um

Detailed routing and the stop::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0001] Found 0 pin violations.
   [ERROR DPL-0050] No fillers found for RVTN.

Diagnosis
=========

The lane's rows hold LVT, RVT and SLVT cells, and each flavour needs its own
filler. The stage offered only the LVT ones. It also wrote its database only
after the fill.

Fix
===

route.tcl ends with the routed database (5_route.odb). final.tcl reads it,
fills every row with FILLER and FILLERxp5 of all three flavours, and then
writes 6_final.odb, the DEF, the netlist and the SPEF.

Results
=======

The figures of this run at global route (SS and FF, global-route
parasitics) are given in the following table, in ps.

==============================  ========
figure                          value
==============================  ========
core_clk setup                  81.4
rx_clk setup                    -19.6
rx_clk setup TNS                -140.7
hold, worst                     12.1
global-route overflow           0
detailed-route violations       0
==============================  ========

The rx_clk misses are the PIPE paths, which the later pipe_hold runs
reworked. Nothing after detailed routing was checked in this run.
