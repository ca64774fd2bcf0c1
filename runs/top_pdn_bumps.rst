.. ============================================================================
.. top_pdn_bumps.rst : top bump array after the partition grew
.. ============================================================================

=====================================
Top Power Grid, Bump Array
=====================================

Run
===

``make top-pdn`` on the committed flow, after top synthesis picked up the
registered APB payload (38,004 cells) and the floorplan took the partition's
new abstract of 43.794 x 85.320 um. The die grew from 202.5 x 180.4 um to
211.1 x 184.7 um.

Tool lines
==========

The stage stopped in the bump search::

   Error: pdn.tcl, 141 no bump offset puts a pad of each rail over every macro pair

Diagnosis
=========

The two macro pairs stand over the channels between lanes 0 and 1 and
between lanes 2 and 3, so their pitch is two partition pitches, 107.6 um.
A pad of 16 um fits over a pair when its centre lies in a window of about
31 um per pair. Taken modulo the 50 um bump pitch, the two windows overlap
in 17.5 um for one rail, and the other rail of a checkerboard sits 25 um
away, outside that overlap. No offset of a checkerboard can serve both
pairs. The earlier partition (41.6 um wide) gave a pair pitch of 103.1 um,
which fitted by 1.4 um.

Fix
===

The search first tries the checkerboard and, where none fits, staggers the
rails along the columns only (VSS 25 um above VDD in the same column). Each
rail keeps its 50 um pitch. Among the offsets that put a pad of each rail
over both pairs, it takes the one with the most pads on the die, then the
one whose outer pads come closest to the die edges, so that no strip of the
die is left far from a bump. A first version that took the widest pad
margin left 56 um at the west edge and 55 um at the east edge without a
bump column.

Results
=======

The bump arrays are compared in the following table.

============================  ===============  ===============  ===============
figure                        checkerboard,    column stagger,  column stagger,
                              old partition    widest margin    most pads
============================  ===============  ===============  ===============
VDD pads                      12               9                12
VSS pads                      12               12               16
worst pad margin over a pair  1.42 um          11.53 um         0.35 um
widest gap, pads to die edge  not measured     56.0 um          44.0 um
============================  ===============  ===============  ===============

The bump sources are written to build/orust_pcs/bumps.toml as a [power]
table. Static IR drop with these sources has not been run.
