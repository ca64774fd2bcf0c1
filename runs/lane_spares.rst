.. ============================================================================
.. lane_spares.rst : spare cell clusters at both levels
.. ============================================================================

=====================================
Spare Cells
=====================================

Run
===

Spare cell clusters (specification, 11.5) were added to the placement stage
of both levels. The partition was rebuilt from placement to GDS with them
(run lane_spares, ``make lane-backend`` and ``make lane-pipe-pin``, on the
stages' own 8 threads) and signed off (run lane_spares_signoff,
``signoff run signoff/orust_lane.toml -j 3 --record``). The top's placement
stage was run once on the working build's grid database, with the new
partition's views, and no later top stage was built (run
top_spares_place).

Tool lines
==========

A first trial, in a session of its own on the partition's grid database,
tied every input of the spares low, clock pins included. The placement
stage's constraint check would have stopped on it::

   Warning: There are 40 unclocked register/latch pins.

The partition's placement stage with the spares::

   spare cells tielo         18
   spare cells inv           36
   spare cells flop          36
   spare cells icg            9
   spare cells async_flop     4

The floorplan check on the scan-stage database and the sign-off::

   PASS  utilization      58.2 % (target 58.0 +-1.5), 2082.5 um2 of cells (22.9 in taps) over 3575.5 um2 placeable
   PASS  scan flops       2769 of 2781 flops are scan flops, 12 exempt by name
   SIGNOFF PASS orust_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Diagnosis
=========

OpenSTA lists every register whose clock pin carries no clock, tied or not,
and both the placement stage and sign-off's constrained check require a
clean check_setup. Spare flops with a tied clock therefore cannot stand in
this flow.

Fix
===

The spare flops share the clock and scan enable nets of the design's
nearest scan flop, chosen after global placement, and the scan stage
stitches the SDFH spares into their domain's chains. The asynchronous
spares stay off the chains and are exempted by name in both levels'
floorplan targets. In the partition every spare flop landed on rx_clk
(chains 0 and 1 grew by 18 flops each). No [[allow]] or [[inserted]] entry
was needed: structure, equiv and rtl passed as configured.

Results
=======

The partition's figures before (the release build, runs
release_make_signoff and release_lane) and after are given in the
following table.

==============================  ==========  ==========
figure                          before      after
==============================  ==========  ==========
spare cells                     0           211
spare cell area                 0           29.3 um2
utilization, scan stage         57.4%       58.2%
placed cells                    13,618      13,885
setup, SS                       +27.9 ps    +24.9 ps
setup, shift, SS                +38.0 ps    +37.5 ps
hold, FF                        +9.1 ps     +9.5 ps
PIPE hold at the pin, FF        +8.1 ps     +8.1 ps
power                           5.69 mW     5.74 mW
clock power                     1.697 mW    1.710 mW
clock slew, TT                  24.4 ps     24.8 ps
IR drop                         0.38%       0.38%
wire length                     69,549 um   69,869 um
detailed-route violations       0           0
SLVT share                      4.2%        4.1%
Gray bits, worst, SS            136.6 ps    133.3 ps
Gray bus spread, SS             44.6 ps     41.0 ps
==============================  ==========  ==========

The top's placement (run top_spares_place) holds 34 clusters, 378 spare
cells and 47.9 um2. Its utilization with taps rose from 52.7% to 53.1%, and
the placement stage's setup slack of core_clk from +8.1 to +15.4 ps, on
placement parasitics.

Not checked
===========

Nothing of the top after placement was built or checked, so its
scan-stage utilization, tree and sign-off with spares are not known. Of
the top's 55 spare flops, 30 hang on datapath_clk, whose gate the tree
builder places at the centre of its loads (review T14). The four-state,
idle power, flat timing and clock tree checks across the hierarchy were
not run, since they need the top. The lock check was not applicable in
the working copy that ran sign-off. The top placement stage's closing
picture stopped the session without a display, after its database was
written.
