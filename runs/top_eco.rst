.. ============================================================================
.. top_eco.rst : timing repair on the routed top
.. ============================================================================

===============================
Top Repair on the Routed Layout
===============================

Runs
====

- top_eco_trial: eco.tcl of commit bdc9dd8 on the routed top of run
  top_route.
- top_eco_probe: a probe script (not committed; its steps are those that
  eco.tcl now takes) on the same routed database, 6 threads.
- top_eco_guides: eco.tcl with the guide handling below, stopped.
- top_eco: eco.tcl of this commit, ``make top-eco``, 8 threads, on the
  same routed database.

Trial: what the tool did
========================

The repair itself worked on the extracted parasitics::

   setup  core_clk -34.119 ps, 3 endpoints -> +7.193 ps, 6 cells resized (5 Vt swaps, 1 upsize)
   hold   core_clk -19.848 ps at FF, 125 endpoints -> +5.005 ps, 149 hold buffers
   slew   7 nets, 5 buffers
   eco: 154 cells added, 0 removed, 342 nets to route again

Its detailed route then read 451,457 guides, as many as the whole design
holds, assigned tracks to 212,209 vertical and 155,784 horizontal wires, and
counted 614,509 violations at 30% of iteration 0. It was stopped.

Diagnosis
=========

The route stage keeps the global router's guides in the database, and the
detailed router reads the guides of every net that has some. Track
assignment then lays new wires for every guided net, on top of the wires
that the net already has, so the whole design shorts against itself. The
detailed router leaves a net's wires alone only in its first three
iterations, and only when the net is already routed; its own guides are
what bring it back into track assignment.

The probe tested the cure on the unchanged routed database: 300 signal
nets lost their wires and kept their guides, and the other 50,927 signal
nets lost their guides and kept their wires::

   Number of guides:     2789
   Done with 1299 vertical wires in 8 frboxes and 969 horizontal wires in 7 frboxes.
   iteration 0   1274 violations   (40 min)
   iteration 1    510 violations   (30 min)

It was stopped in iteration 2 to free memory for the repair run, so the
probe does not show that the count reaches zero. Each of the first three
iterations still visits the whole die, which is why they take 30 to 40
minutes for a few hundred nets.

Fix
===

eco.tcl now

- routes the whole design globally once, with the global route stage's
  layer adjustments, so that the incremental global route of the repair
  has routes to start from and gives the new nets their guides;
- clears the guides of every net that keeps its wires, and stops with an
  error if a net to route again has no guide.

Repair run with the guides fixed
================================

``make top-eco`` with the guide handling above, on the routed database of
run top_route, 8 threads. Its first lines::

   eco: 154 cells added, 0 removed, 342 nets to route again
   eco: guides cleared on 50885 nets that keep their wires
   Number of guides:     3342
   Completing 30% with 614522 violations.

The guides were fixed, and still the count at 30% was that of the trial.
The probe, which neither repaired nor extracted, counted 361 there. The
final stage's script already says why: extraction drops the detailed
router's patches from the database that it runs on, and this stage
extracted its own database before routing it again. The run was stopped.

Fix: each extraction of this stage runs in a session of its own
(extract.tcl) on the database as written to disk, and the stage reads the
SPEF. Its SPEF is the same file, byte for byte in size, and the repair the
same 154 cells.

Repair run (top_eco)
====================

``make top-eco`` of this commit, 8 threads, on the routed database of run
top_route::

   eco: 154 cells added, 0 removed, 342 nets to route again
   eco: guides cleared on 50885 nets that keep their wires
   Completing 30% with 440 violations.

   iteration 0   1627 violations
   iteration 1    532 violations   (28 min)
   [ERROR DRT-1231] Pin u_flit_store.g_row\[34\].row_q\[11\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 171 DRT-1231

The detailed router stopped at 20% of its third iteration, about 1 h 40 min
after the stage began. Neither the flop nor the hold buffer of an earlier
stage that drives its scan input (hold9436) was added, moved or resized by
this repair (the list of changed cells of a diagnostic session that repeats
the stage up to its legalization). From the third iteration on, the router
may rip up any net beside a violation, kept nets included, and this
session's pin access found no access point on that pin, where the route
stage's had one. Not diagnosed further. The routed repair therefore stays
outside the chain, and the final stage reads the route stage's database.
