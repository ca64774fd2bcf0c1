.. ============================================================================
.. top_eco_incremental.rst : incremental route of the routed repair
.. ============================================================================

====================================================
Routed Repair: Incremental Detailed Route of the Top
====================================================

The routed repair stage (``eco.tcl``) routed every signal net of the top
again whenever its repair changed a cell, because its incremental
detailed route, which keeps the wires of the nets that the repair did not
touch, stopped with DRT-1231 on pins of such kept nets (review T11). These
runs find the cause and test the fix on a copy of the working build's
routed database (run top_macro_leaf_route), 4 threads each.

Runs
====

- eco_incremental_repro: ``prepare.tcl`` (in ``top_eco_incremental/``)
  reads the routed database, routes it globally as the stage does and
  makes the one change that the repair made in runs top_macro_leaf_eco3
  and release_make_signoff, a BUFx2 hold buffer between the trn_flush port
  and hold6156. Only the buffer's two nets lose their wires, and every net
  keeps its guides. ``route.tcl`` with ``ROUTE_TRIAL=repro`` then runs the
  detailed route on that database.
- eco_incremental_split: the same prepared database and route, with
  ``ROUTE_TRIAL=split``: the wires of every kept net that
  ``nets_split_on_pins`` (``route_checks.tcl``) finds are removed too.
  Stopped in its first iteration at 12.3 GB, see below (a first start,
  without ``MALLOC_ARENA_MAX=2``, was stopped at 11.5 GB).
- eco_incremental_crop_repro and eco_incremental_crop_split: the two
  trials on the prepared database cut down by ``crop.tcl`` to the
  north-east corner of the die (x 176 to 203.58 um, y 168 to 186.3 um),
  where the stop of eco_incremental_repro lies. 1,277 of the 45,010 cells
  remain. The die and its routing windows are those of the whole top, so
  the router cuts the die into the same windows. The 90 nets that lost
  some but not all of their pins to the cut lose their wires and are
  routed in both trials. ``crop.tcl`` ran with the session's default of 8
  threads for its few seconds of global routing.
- eco_incremental_stage: ``eco.tcl`` of this change on a copy of the
  routed database, with its thread counts and that of ``extract.tcl`` set
  to 4, stopped in its detailed route.

Reproduction
============

Pin access took 9 min 33 s and track assignment 18 s, and the route
stopped in its first iteration, 22 min 26 s after it was started::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:46, memory = 6423.88 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:11:15, memory = 13401.62 (MB).
   [ERROR DRT-1231] Pin u_flit_output.g_entry\[4\].entry_q\[128\]$_DFF_P_/SE does not have access point

The pin is that of a flit output entry flop, outside the fenced correction
table, on a net (net5815, a scan enable branch) that the change did not
touch.

Diagnosis
=========

The flop is an SDFHx1 at (190.296, 179.280) um, R0. Its SE pin includes
an M2 strip from x = 190.507 to 191.525 um on the track y = 179.325 um.
The scan enable net reaches the pin through a VIA23 at x = 191.493 um and
runs on along the same M2 track to the next flop. The wire's own encoding
in the database shows the run cut in two at x = 191.520 um, with the far
piece starting on a truncated end (extension 0)::

   POINT_EXT [191493, 179325, 0]
   POINT [191520, 179325]
   ...
   POINT_EXT [191520, 179325, 0]
   POINT [192537, 179325]

191.520 um is 336 global-routing cells of 0.57 um, the edge between two
routing windows of 7 cells (48 x 7 = 336). So the detailed router of the
route stage cut the straight wire where two of its windows met and wrote
the far piece with a truncated end. In its incremental iterations the
router keeps the wires of nets that already have them and finds their pin
connections from the truncated ends and vias that lie on a pin of the net
(read from the router's source). The window east of x = 191.520
um holds the truncated end, which lies on the SE strip 5 nm before the
strip ends, so the pin is taken as connected in that window. Its real
connection, the via, lies west of the cut, the router finds none of the
pin's access points in the east window, and it stops.

So the stop follows the kept wires, not the placement. Neither the fence's
density nor the spacing of the cells is involved, and no access point is
blocked. The pins that meet it are those with a strip on a routing layer
that the net's own wire runs along: the SE, SI and D pins of the scan
flops, whose scan enable and scan chain nets go from flop to flop along
M2. The correction table, a dense block of such flops, is only where the
cuts were met first. On the routed database, ``nets_split_on_pins`` finds 14 of the
42,490 signal nets with such a cut inside one of their own pins (cut ends
on 7 SI, 4 SE and 4 D pins of SDFHx1 flops), among them net5815.

Fix
===

``eco.tcl`` now routes again only the nets of the cells that the repair
added, resized, moved or removed and the nets that a pin left or joined
(a buffer's input net, a pin swap), and with them every kept net whose
wires are cut inside one of its own pins. Every other
net keeps its wires and its guides. Should that route stop, end with
violations, or leave a net without wires, the stage removes every signal
net's wires and routes them all again, as before. The stage writes which
route it ran, how many nets were routed again (nets whose wires changed)
and the route's time into its log and into ``5_3_eco_violations.rpt``.

Results
=======

On the cut-down die the stop repeats exactly, and the fix removes it.
eco_incremental_crop_repro stopped after 28 s with the same line as on the
whole top::

   [ERROR DRT-1231] Pin u_flit_output.g_entry\[4\].entry_q\[128\]$_DFF_P_/SE does not have access point

eco_incremental_crop_split found two cut nets in the corner, net5815 and
_02617_, and routed them with the 90 cut-off nets::

   nets split inside their own pins: 2
   [INFO DRT-0199]   Number of violations = 207.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.
   detailed route: 167 s, finished
   route check: all 1129 signal nets with two or more pins have wires

A comparison of every net's wire encoding before and after the route
(a script outside the repository) found 96 nets with other wires: the 92
that were given to the router and 4 kept nets that the router took up
again after its first three iterations, from which on it rips up the
nets next to a violation.
Every other kept net has its wires unchanged. No wire cut inside a pin
remains after the route (``nets_split_on_pins`` finds none).

The table compares the routed repair's detailed route as it was with the
trials of this record. The first four rows are runs on the whole top.

==========================  ======  ======================  ===============
run                         nets    result                  detailed route
                            routed
==========================  ======  ======================  ===============
top_macro_leaf_eco3         42,490  0 violations after      1 h 14 min,
                                    5 iterations            12 threads
eco_incremental_repro       2       DRT-1231 in the         22 min 26 s,
                                    first iteration         4 threads
eco_incremental_split       16      stopped at 12.3 GB,     not finished
                                    0 violations at 10%
                                    of the first iteration
eco_incremental_stage       17      stopped at 13.6 GB,     not finished
                                    0 violations at 10%
                                    of the first iteration
eco_incremental_crop_repro  90      DRT-1231, same pin      28 s, 4 threads
eco_incremental_crop_split  92      0 violations after      2 min 47 s,
                                    4 iterations, 96 nets   4 threads
                                    with other wires
==========================  ======  ======================  ===============

What was not checked
====================

The fixed incremental route has not finished on the whole top. Its first
iteration grew to 13.4 GB by 20% in eco_incremental_repro, about as the
full route does (15 to 19 GB through its first iteration on 12 threads in
run top_macro_leaf_eco3), and eco_incremental_split was stopped at 12.3 GB
to keep within this work's share of the machine. Up to there it had found
the 14 cut nets and counted 0 violations at 10% of the first iteration.
The stage's time on the whole top is therefore not measured. In each of
its first three iterations the router visits every window of the die
whether it has nets to route or not (28 to 40 minutes each on 6 to 8
threads in runs top_eco_probe and top_eco),
and it stops after the first iteration that ends with no violation, so
the stage's route takes one to three such passes, against the full
route's 1 h 14 min.

The stage itself ran on the whole top only into its detailed route (run
eco_incremental_stage). Its repair was the same as in run
top_macro_leaf_eco3, and it handed 17 nets to the router::

   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 1 cells new or changed (1 added), 0 removed, 3 nets touched
   eco: 17 nets to route again, 14 of them for wires split inside their own pins
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:03:26, memory = 7933.89 (MB).

It was stopped at 13.6 GB, before 20% of the first iteration, so it did
not reach the window where eco_incremental_repro stopped. The third
touched net was the output net of hold6156, whose input had moved to the
new buffer. The stage now takes only the nets that a pin left or joined
in such a cell, so the same repair gives 16 nets; that last form of the
rule was not run. The repaired database was not extracted, timed or
signed off, and the full route that the stage falls back to was not run
again.

In run spares_make_signoff, the first build with this stage, the repair
on the extracted routed top found nothing to change (hold +7.2 ps at FF
with the global route stage's input margin), so the stage routed no net
and took 3 minutes::

   eco: 0 cells new or changed (0 added), 0 removed, 0 nets touched
   eco: the repair changed nothing, so the routed database goes on unchanged
   eco: stage done in 3 min

The incremental route on the whole top therefore remains unexercised.

The Whole Top: Clock Nets' Non-Default Rules
============================================

Runs
----

- eco_incremental_top: the routed repair stage of that time on the
  detailed-route database of run clock_fix_build, in a scratch folder on
  6 threads, its incremental route cut to two iterations so that it wrote
  its violations. Its repair added one hold buffer and resized one cell,
  and it handed 12 nets to the router, 7 of them cut inside their own
  pins.
- eco_ndr_kept: the same database and repair, on 7 threads, with the nets
  that keep their wires taking off the tree builder's non-default rule for
  the incremental route (end iteration 4, rules not put back).
- eco_ndr_kept_restore: the committed form at that point, on 7 threads
  beside other runs: the rules put back after the route, end iteration 8.

Cause
-----

The incremental route counted 586 violations after its first iteration
and 529 after its second, where the route stage had ended with none on
the same wires. Sorted by the nets in each marker of its DRC report (a
script outside the repository, against the list of nets with a
non-default rule in that database), 521 of the 529 are metal spacing on
M1 and M2 with one of the 186 nets that carry a CTS_NDR rule on one side:
438 against a rail, 39 against a signal net, the rest against another
clock net or alone. The other 8 are Recheck markers on one of the 12
nets being routed. The rules give every layer its own width and twice
its spacing. The route stage's wires of those nets carry the rule, with
the short pieces and vias at the pins marked as tapered, at the default
spacing next to the rails; read back for a route that does not route
them, they were held to the rule's spacing, which no iteration can
mend since the router does not route them again.

Fix and result
--------------

The stage takes the rule off every net that keeps its wires for the
incremental route and puts it back afterwards; the nets routed again
keep theirs. In eco_ndr_kept the route then counted 65, 8, 1 and 0
violations after its first four iterations::

   eco: 3 cells new or changed (1 added), 0 removed, 5 nets touched
   eco: 12 nets to route again, 7 of them for wires split inside their own pins
   eco: 186 kept nets give up their non-default rule for the incremental route
   eco: incremental route, 196 nets routed again, 0 violations, 34 min 01 s
   eco: stage done in 38 min

The first two iterations visit the whole die (13 min 22 s and 14 min 14 s
on 7 threads), the last two only the few windows with violations (7 s and
2 s). The 65 markers after the first iteration are of the same kinds and
counts as the non-clock markers of eco_incremental_top (shorts, end of
line, rechecks on the routed nets). The flow's report after the stage
gave setup +24.9 ps at SS and hold +8.2 ps at FF.

The count of 196 nets routed again came from each net's wire length and
segment count. DEF of the databases before and after the stage showed
the 184 other nets to be clock nets whose wires kept every point and via
and had lost only their rule marks (all written TAPER): the router wrote
them back without the rule that they had during the route. With TAPER
ignored, exactly the 12 nets given to the router differ. Since the rules'
widths are the layers' own, the shapes are the same. The stage now counts
nets routed again from the decoded wires without rule marks; on the same
two databases that count gives the same 12 nets. eco_ndr_kept_restore ran
before that count was changed and repeated eco_ndr_kept's route (65, 8,
1, 0; 37 min 24 s with the machine shared).

The database of eco_ndr_kept_restore then went through the final stage
and the GDS stream by hand in a scratch checkout (the final stage's
layout picture failed for want of the offscreen display setting that the
make chain gives it, after every file had been written), and through
``signoff run signoff/orust_pcs.toml -j 3 --only
slack,routing,drc,lvs,clocks,equiv,electrical,parasitics`` (run
eco_ndr_kept_signoff). All eight checks passed::

   PASS  equiv        6 of 6 items passed, 235 s
   PASS  lvs          7 of 7 items passed, 287 s
   PASS  electrical   13 of 13 items passed, 842 s
   PASS  parasitics   3 of 3 items passed, 844 s
   PASS  slack        45 of 45 items passed, 846 s
   PASS  routing      6 of 6 items passed, 1016 s
   PASS  clocks       16 of 16 items passed, 1868 s
   PASS  drc          3 of 3 items passed, 2772 s

Setup +24.9 ps at SS and hold +6.0 ps at FF in both modes, 0 router and
0 DRC violations, core_clk skew 61.8 ps, port skew 38.3 ps, clock pin slew
40.7 ps at TT, 393,899 um of wire. Its drc check ran the deck on 80 of
the die's 399 windows, as it draws them.

Not checked here: the other sign-off checks on that database, and
whether a later route, with the kept clock wires no longer marked with
their rule, keeps the rule's spacing next to them.
