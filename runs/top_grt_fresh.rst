.. ============================================================================
.. top_grt_fresh.rst : top global route, repair read on fresh routes
.. ============================================================================

=========================================
Top Global Route, Repair on Fresh Routes
=========================================

Runs
====

Three runs on the tree-stage database of run top_cts_final (commit
c07534b, with the balancing net names of commit 1742807):

- top_grt_m6: the stage of commit b139a13, which repairs inside an
  incremental global route and reports after its end.
- a probe that read that stage's database, routed the whole design again
  with the same layer settings and timed one hold path before and after.
- top_grt_fresh: the stage of commit 08ec337, run from a copy that wrote
  to a scratch folder and then installed as the stage's database.

Tool lines
==========

top_grt_m6, after the incremental route's end (two corners loaded)::

   core_clk     ss     max         -47.9       -128.5
   core_clk     ff     min         -87.6      -5941.9

Its worst hold path is a scan hop between two flit store rows, whose
capture leaf read 418.7 ps. In the probe, the same path on the same
placement::

   placement parasitics      304.4 ^ u_flit_store.g_row[46].row_q[39]$_DFF_P_/CLK   11.0 slack (MET)
   fresh global route        311.1 ^ u_flit_store.g_row[46].row_q[39]$_DFF_P_/CLK   18.3 slack (MET)

With one repair round read on a fresh route (a scratch run of the stage)::

   core_clk     ss     max         -43.7        -79.5
   core_clk     ff     min         -16.5       -371.1

With two rounds (top_grt_fresh), each routed afresh::

   core_clk     ss     max         -16.2        -29.5
   core_clk     ss     min          -4.0         -4.0
   core_clk     ff     min         -17.2       -221.8
   M6              528574        161778           30.61%             0 /  0 /  0
   Total          3172024        691948           21.81%             0 /  0 /  0

Diagnosis
=========

The tree was not out of balance: on a fresh global route the leaf that
read 418.7 ps reads 311.1 ps, 7 ps after its placement estimate. The
incremental route's end left the nets that the repair touched, clock
leaves among them, with parasitics that differ from those of a fresh
route, so the stage repaired on one picture and reported on another.

The second round's repair believed setup at +5.1 ps and hold at +10.0 ps
before its fresh route; after it, the worst hold paths are again scan hops
between flit store rows, the worst with its capture leaf at 382.4 ps and
its launch leaf at 284.0 ps (FF). The remaining misses are left to the
repair on the routed and extracted database.

Fix
===

grt.tcl repairs in two rounds. Each reads the parasitics of the last fresh
global route, repairs in incremental mode, ends it, and routes the whole
design again; the detailed router follows the last fresh route's guides. A
new stage, eco.tcl, repairs on extracted parasitics after detailed routing
and routes again every net of a cell that the repair added, resized, moved
or removed.

Figures
=======

core_clk at the global-route stage: setup -47.9 ps to -16.2 ps (SS), hold
-87.6 ps to -17.2 ps (FF); zero overflow in each route.
