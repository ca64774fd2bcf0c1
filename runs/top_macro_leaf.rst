.. ============================================================================
.. top_macro_leaf.rst : macro clock leaves, global-route margins and the
.. routed repair on the fenced top
.. ============================================================================

=====================================================================
Fenced Top: Macro Clock Leaves, Global-Route Margins, Routed Repair
=====================================================================

Runs
====

All runs start from the working build's scan-stage database of the fenced
top (run top_pull_grt's placement, unchanged). Thread counts are those that
the scripts pin (tree and global route 8, detailed route 12) unless a line
says otherwise.

- top_macro_leaf: ``make top-grt`` after the tree stage gave each flit
  store macro clock pin a copy of its nearest register's leaf buffer.
- top_grt_margin25, top_grt_margin20, top_grt_twopass: ``make top-grt``
  with larger hold margins at global route; each was stopped.
- top_grt_final: ``make top-grt`` with the design rules repaired with the
  scan controls free and 35% of slew margin, hold at 15 ps.
- top_eco_kept_guides_cleared, top_eco_kept_guides: the routed repair
  stage, in two forms, on the routed database of run top_pull_route, in a
  separate folder, 6 threads.

Tree stage (top_macro_leaf)
===========================

The tree stage's log::

   flit store clock: u_flit_store.u_bank0_high.u_macro on a copy of clkbuf_leaf_46_datapath_clk_regs (BUFx8_ASAP7_75t_L)
   flit store clock: u_flit_store.u_bank0_low.u_macro on a copy of clkbuf_leaf_47_datapath_clk_regs (BUFx8_ASAP7_75t_L)
   flit store clock: u_flit_store.u_bank1_high.u_macro on a copy of clkbuf_leaf_72_datapath_clk_regs (BUFx8_ASAP7_75t_L)
   flit store clock: u_flit_store.u_bank1_low.u_macro on a copy of clkbuf_leaf_82_datapath_clk_regs (BUFx8_ASAP7_75t_L)

Leaf 46 is the leaf that slewed 70.4 ps at TT in run
top_pull_route_signoff. Clock arrivals at SS on placement parasitics
(``4_2_cts_arrivals.rpt``), before and after:

============  ==========================  ==========================
sinks         top_pull_grt (ps)           top_macro_leaf (ps)
============  ==========================  ==========================
registers     455.2 to 539.2, skew 84.0   455.2 to 539.2, skew 84.0
macros        482.3 to 508.0              481.8 to 499.9
partitions    495.0 to 506.4              495.0 to 506.4
============  ==========================  ==========================

Global route (top_macro_leaf, then top_grt_final)
=================================================

top_macro_leaf's global-route stage ended with setup +11.6 ps at SS and
hold +3.7 ps at FF, but its design-rule report listed 51 SE pins and one
buffer input over 320 ps at SS, worst 349.0 ps, all on the scan enable
tree of the flit store rows (net4421, 91 SE pins on a BUFx24). The stage
ran repair_design with scan_en held at 0 by case analysis, and
repair_design leaves such nets alone (the placement stage already frees
them for its own repair). The stage now repairs the design rules with
scan_en and test_mode free, and with 35% of slew margin, since the SI pin
of u_input_register3 word_data[10] slewed 236.2 ps on global-route
parasitics and 336.4 ps routed (run top_pull_route).

Larger hold margins were tried for the trn_flush input's path (+13.1 ps
at global route, -3.1 ps routed, run top_pull_route) and stopped:

=================  ===================================  ====================
run                hold repair                          result
=================  ===================================  ====================
top_grt_margin25   every mode, 25 ps                    9,272 endpoints
                                                        under the margin;
                                                        no pass finished in
                                                        29 min; stopped
top_grt_margin20   every mode, 20 ps                    6,748 endpoints;
                                                        no pass in 17 min;
                                                        stopped
top_grt_twopass    every mode 15 ps (1,236 buffers),    5,355 endpoints
                   then function mode 20 ps             between 15 and
                                                        20 ps; stopped
                                                        after 9 min
=================  ===================================  ====================

top_grt_final (15 ps, the stage as committed)::

   [INFO RSZ-0039] Resized 19 instances.
   [INFO RSZ-0038] Inserted 271 buffers in 164 nets.
   [INFO RSZ-0032] Inserted 1236 hold buffers.
   Total          2889692        684194           23.68%             0 /  0 /  0
   core_clk     ss     max           9.4          0.0
   core_clk     ff     min           4.0          0.0

and no design-rule violation in ``5_1_grt_electrical.rpt``.

Routed repair
=============

The stage as it stood (commit 39f4b11) kept the wires of the nets that the
repair did not touch and removed their guides. Two forms were run on the
routed database of run top_pull_route.

top_eco_kept_guides_cleared: that stage with pin access run in its own
session after the repair. The detailed route reported 0 violations after
three iterations, but the database it wrote held wires on 175 nets, and
42,319 nets with two or more pins had none (counted with odb on the
written database); the timing of that database showed hold -59.9 ps at SS.
So the nets without guides lost their wires in the detailed route. (The
router takes a net's wires in the database as its initial routing and, in
its first three iterations, routes only nets without it; this is read from
the router's source, not tested apart.)

top_eco_kept_guides: the kept nets keep their guides, and every net with
a pin whose preferred access point moved after the repair is routed
again. The repair changed 82 cells (20 added); 105 pins of unchanged cells
had a new preferred access point; 447 nets were to be routed again. The
detailed route's first iteration stood at 1,067 violations at 30% and
1,839 at 70%, then stopped::

   [ERROR DRT-1231] Pin u_flit_store.g_row\[57\].row_q\[7\]$_DFF_P_/SE does not have access point

the same pin as in runs top_pull_eco and top_pull_eco2. Its SE pin is an
M2 strip across the cell (0.211 to 1.229 um at 0.036 um in the cell's
LEF). So the stop follows the router's reading of kept wires on such
pins, and is not caused by the repair's placement.

The stage now routes every signal net again when the repair changed
anything (eco.tcl), and checks that every signal net with two or more
pins has wires before it writes its database; the route stage makes the
same check. The check stops on a lane database with one net's wires
removed (``tests/own_checks_bad.sh``, case route_wires_missing).

The rtl check and the scan chains
=================================

The sign-off command's rtl check failed on the fenced top's netlist (runs
top_pull_route_signoff and top_pull_rtl_rerun) and passed on the earlier
layout's. To find the stage that brings the failure, the check ran alone
(``signoff run signoff/orust_pcs.toml -j 1 --only rtl``, sources of commit
84e009a) with each stage database of the working build standing as the
final one, each in a folder of its own (run rtl_bisect):

=======================  ===========================================
database                 rtl check
=======================  ===========================================
placement (4_place)      PASS, 7 of 7 items
scan (4_1_scan)          FAIL: 30 RTL and 18 netlist registers
                         without a partner
global route (5_1_grt)   FAIL: 40 and 28 registers without a partner
=======================  ===========================================

The scan stage stitches the chains. Every SE pin of the scan stage's
netlist traces to the scan_en port through buffers only (8,803 pins,
counted by a parser of the exported netlist), and the check compares
with scan_en = 0 ("compared only with scan_en = 0" in its notes). In run
rtl_scan_si_self every SI pin of the scan-stage database was connected
back to its own flop's QN, as before stitching, and nothing else was
changed: the check then passed, 7 of 7 items in 441 s. So the check's
result follows the SI wiring, which its own hold takes out of the
function. In the final netlist of run top_pull_route_signoff the RTL
registers without a partner include flit store gap table bits, the lane
numbers and the deskew control's width, dwell and configuration
registers; the netlist registers without one are 9 flops that synthesis
left unnamed and named flops of the deskew and training controls.
Synthesis leaves 68 flops of the top unnamed, and the check's help
advises keeping flop names through synthesis so that it can pair them.
That is the fix in the project's hands; it changes the synthesized
netlist, so it waits for a full rebuild of the top.

Detailed route (top_macro_leaf_route)
=====================================

``make top-gds`` in the working build after run top_grt_final (flow of
commit 84e009a), 12 threads. Tool lines::

   iteration 0    15041 violations
   iteration 1     2066
   iteration 2     1148
   iteration 3       10
   iteration 4        0
   Total number of vias = 457962.
   cpu time = 14:31:11, elapsed time = 01:24:31
   route check: all 42489 signal nets with two or more pins have wires

Timing of the routed database before repair, parasitics extracted from it
(the repair stage's first report, ``5_3_eco_before``)::

   core_clk     ss     max          15.8          0.0
   core_clk     ss     min          18.6          0.0
   core_clk     ff     min          -2.0         -2.0

   Startpoint: trn_flush (input port clocked by core_clk)
   Endpoint: u_deskew_control.trn_flush_q$_SDFF_PN0_
            -2.0   slack (VIOLATED)

and an empty design-rule report. Against run top_pull_route:

=========================  ===================  ======================
figure                     top_pull_route       top_macro_leaf_route
=========================  ===================  ======================
iterations to 0            8                    5
detailed route time        1 h 33 min 36 s      1 h 24 min 31 s
setup, SS (flow report)    +5.8 ps              +15.8 ps
hold, FF (flow report)     -3.1 ps, 1 endpoint  -2.0 ps, 1 endpoint
pins over 320 ps, SS       3 (worst 336.4 ps)   0
=========================  ===================  ======================

Sign-off of the routed database (top_macro_leaf_route_signoff)
==============================================================

In a separate folder (``git archive`` of commit 84e009a, the lane's
build and the lane's sign-off run linked in), the routed database was
copied as the repair stage's output and ``make -o
build/orust_pcs/5_3_eco.odb top-gds`` ran the final and GDS stages on it
(4 min); then ``signoff run signoff/orust_pcs.toml -j 4`` (48 min).
It measures the layout; it is not the make chain. Verdict lines::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row orust_pcs:electrical: remove the row
   OPEN  slack        43 of 45 items passed
           fail hold/func/FF: -0.001188 ns (at least 0), trn_flush to u_deskew_control.trn_flush_q$_SDFF_PN0_/D; 1 of 18360 endpoints miss
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row orust_pcs:clocks: remove the row
   FAIL  rtl          3 of 6 items passed
   FAIL  record       11 of 16 items passed
   SIGNOFF FAIL orust_pcs (not signed off): 24 passed; failed: rtl, clocks, electrical, record; open: slack

Figures from its report: clock pin slew 47.95 ps at TT, port skew
38.1 ps, setup +13.9 ps (func SS) and +186.0 ps (shift SS), hold
-1.2 ps (FF), IR drop VDD 0.94% and VSS 1.03%, power 68.77 mW, wire
399,138 um. The pending rows for clocks and electrical are removed;
the record stays at the earlier layout's figures until a run with
``--record`` on the chain's layout.

Own checks on the same folder: ``make check-clock-tree``: PASS at SS
(core_clk 417.5 to 505.3 ps, skew 87.7 ps, insertion 505.3 ps) and at
FF (245.8 to 305.6 ps, skew 59.8 ps); ``make check-flat-timing``: PASS,
func setup +10.7 ps and shift setup +139.4 ps at SS, func hold +0.2 ps
and shift hold +8.7 ps at FF.

Routed repair on this layout (top_macro_leaf_eco)
=================================================

``make top-gds`` went on from the route to the repair stage (flow of
commit 84e009a). Its repair added one hold buffer, for the trn_flush
path, so the stage routed all 42,490 signal nets again::

   eco: 1 cells new or changed (1 added), 0 removed
   eco: all 42490 signal nets are routed again
   iteration 0    14754 violations   29 min 30 s
   iteration 1     2165
   iteration 2     1260              18 min 48 s
   iteration 3       27              11 min 23 s
   iteration 4        0               4 min 12 s
   [ERROR ODB-0269] Unable to open $reports/5_3_eco_drc.rpt to write markers

The route was clean, but the stage stopped before it wrote its database:
the route ran under ``tee`` as one braced word, and ``tee`` substitutes
nothing in the words it is given, so the report path stayed
``$reports/...``. The stage now runs the route through a procedure
(commit ecebee9; checked with a short script that ``tee`` runs a
procedure that reads a global). The rerun, top_macro_leaf_eco2, was
started at 17:44 and had not ended when these records were committed.

The rerun top_macro_leaf_eco2 was ended at 18:10 by the stop of the
working session, during the route's first iteration, and wrote nothing.

Routed repair, rerun (top_macro_leaf_eco3)
==========================================

After run top_rtl_names (runs/rtl_names.rst) the working build's stage
databases and input hashes of this layout were restored, and ``make
top-gds`` at commit 5777d9f found every stage input unchanged and ran the
routed repair, final and GDS stages only::

   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 1 cells new or changed (1 added), 0 removed
   eco: all 42490 signal nets are routed again
   [INFO DRT-0199]   Number of violations = 14754.
   [INFO DRT-0199]   Number of violations = 2165.
   [INFO DRT-0199]   Number of violations = 1260.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:07:15, elapsed time = 01:14:07, memory = 18772.04 (MB), peak = 22883.12 (MB)

The counts equal those of top_macro_leaf_eco at every iteration.

=============================  ===================  ======================
figure                         routed, before        after the repair
                               (route_signoff)       (top_repaired_signoff)
=============================  ===================  ======================
setup, func, SS                +13.9 ps              +9.3 ps
setup, shift, SS               +186.0 ps             +186.0 ps
hold, FF                       -1.2 ps (trn_flush)   +6.3 ps
clock pin slew, TT             47.95 ps              47.8 ps
port skew                      38.1 ps               38.3 ps
IR drop VDD / VSS              0.94% / 1.03%         0.87% / 1.07%
power                          68.77 mW              68.77 mW
wire                           399,138 um            399,157 um
verdict                        SIGNOFF FAIL          SIGNOFF OPEN (rtl)
=============================  ===================  ======================

Sign-off (top_repaired_signoff)
===============================

``signoff run signoff/orust_pcs.toml -j 4 --record`` on the chain's
database. Two starts were stopped: the first because the bump check of
``make signoff`` showed that the sign-off file still held the bump sources
of the floorplan before the fence (written again from the grid stage,
commit 87b056c), the second after its slack check had passed and failed
only on the pending row of the hold miss, which was then removed (commit
c1975e6). The third run::

   PASS  slack        45 of 45 items passed, 1092 s
   PASS  clocks       16 of 16 items passed, 1726 s
   PASS  ir           2 of 2 items passed, 1356 s
   PASS  drc          3 of 3 items passed, 2407 s
   OPEN  rtl          3 of 6 items passed, 2631 s
   SIGNOFF OPEN orust_pcs (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults, record

The rtl check's row in signoff/pending now starts with 'tool:' (see
runs/rtl_names.rst).
