.. ============================================================================
.. top_fence.rst : correction table fence, narrow channels, row scan order
.. ============================================================================

==============================================
Top Correction Table Fence and Narrow Channels
==============================================

Runs
====

- top_fence_swap: ``make top-place`` with the first fence, sized at 58%
  of the floorplan netlist's table area.
- top_fence_50: the fence at 50%, with the table's flops joined again
  after the scan swap, through ``make top-scan``.
- top_fence: the fence at 58% with the flops inside, ``make top-cts``,
  8 threads.
- top_fence_cts_levels, top_fence_cts_big, top_fence_cts_big30: clock
  tree trials on the scan database of run top_fence, copies of cts.tcl
  that differ only as stated, 6 threads, not installed.

Cause
=====

The 64 rows of the flit store's correction table each have a clock gate.
Without a fence the placer spread each row along the 54 bit slices of
the read mux, over up to 110 x 110 um, and some rows reached into the
south strip. Their leaf nets were long, which gave the clock slew misses
(316.7 ps at TT, run make_signoff), the latest leaves of the hierarchy,
and hold misses on scan hops between rows on different leaves.

Fixes
=====

- The table's registers, clock gates, read registers and the cones behind
  them, as far as a cell drives only the table, form an exclusive fence
  between the banks above the band. Buffers that later stages add and
  that drive only the table join it before each legalization; other
  cells that repair leaves inside go to its nearest edge.
- The partition channels are 6.8 um. The routed 10 um layout of run
  top_route had 34, 21 and 13 vertical nets in its three channels, west
  to east, against about 180 M3 tracks in 6.8 um.
- Scan chains keep each clock gate's flops together as one stretch.
- Global-route repair closes with 20 ps of setup and 15 ps of hold margin,
  the shift measured from run top_grt_fresh to run top_route.

Two failures on the way. The scan swap creates each flop anew, outside
any group, so in run top_fence_swap the fence held only the read cones and
the table's flops were placed outside it; the placement stage now joins
them again and stops if fewer than 3,456 do. In run top_fence_50 the
fence at 50% took the centre between the banks to y = 170.6 um, the flit
output was pushed east of bank 1, and flit_ready missed by 84.5 ps at
placement (SS, ideal clocks).

check_placement stops with a vector range error whenever an exclusive
region has members (seen on the old placement with the fence added), so
the stages check the fence themselves, take it down around the stock
check and put it back. That check was seen to fail on the old placement
with the fence added: 6,562 members outside it and 3,670 other cells
inside.

Results
=======

The following table compares run top_fence with the last committed layout
(runs top_place_repair and top_cts_final, 10 um channels, no fence).
Times are at SS on placement parasitics.

================================  ============  ============
figure                            before        top_fence
================================  ============  ============
die                               213.3 x 186.3 203.58 x 186.30
die area, um2                     39,737.8      37,927.0
utilization at placement          48.2%         51.8%
setup after placement, ps         +2.7          +5.7
setup at the scan stage, ps       -109.7        -1.4
scan hops between two rows        3,103         196
scan hops inside one row          174           3,245
core_clk sinks after the tree     472.7-552.2   534.7-621.3
core_clk balancing buffers        436           0
hold buffers, tree stage          not recorded  1,532
setup after the tree, ps          +9.7          +11.3
hold at FF after the tree, ps     +6.4          +0.6
TT clock pin slew, worst, ps      209.3         67.5
TT clock pins over 60 ps          898 of 8,809  13 of 8,809
================================  ============  ============

The TT slews come from a probe on the tree databases with the typical
libraries and placement parasitics; sign-off's extracted figures are
higher. The 13 remaining pins are on the flit output's entry registers.

The tree trials:

- top_fence_cts_levels, -balance_levels: the same arrivals to 0.1 ps.
- top_fence_cts_big, BUFx8 and BUFx12 with a BUFx16f root: 532.4 to
  609.5 ps and 747 hold buffers.

Open
====

The latest core_clk sinks now arrive at 621.3 ps at SS after the tree,
against the 595 ps insertion limit across the hierarchy. The latest are
flit output registers east of bank 1, and the partitions' core_clk pins
are reached at 573.4 to 601.9 ps including their internal insertion, so
the whole tree sits about 60 ps later than before. The cause is not
found.

Reproducibility
===============

The floorplan, placement, scan and tree stages ran twice from the same
inputs this session (the second time after an edit that only added a
procedure for later stages). The floorplan and scan databases came out
equal byte for byte, the placement and tree databases did not, and every
report of both was equal. Dumped as text (each cell's master, place and
orientation, and each net's pins), the two tree databases differ in one
line::

   < I hold5680 BUFx2_ASAP7_75t_R 4806 1350 R180
   > I hold5680 BUFx2_ASAP7_75t_R 4806 1350 MX

So optimize_mirroring, run after legalization with 8 threads, flipped one
hold buffer in one run and not in the other, which is enough for global
and detailed routing to differ afterwards. The stage keeps the command;
taking it out, or running it single-threaded, is not yet tried.

Global route
============

Run top_fence_grt is ``make top-grt`` on the tree of run top_fence, with
the fence taken down at the start of the stage. Its first try kept the
fence and stopped in the first repair round: the resizer legalizes each
buffer as it inserts it, and 15 slew and wire buffers inside the fence
that did not drive the table alone found no place (DPL-0036).

The stage's figures, from its log, at SS for setup and FF for hold on
global-route parasitics::

   first global route        0 overflow, M3 at 43.0%, 597,065 um
   round 1 setup repair      -33.990 ps (head_entry_q[40]) -> +20.097 ps, 150 cells resized
   round 1 hold repair       -52.003 ps (flit output write_index_q[0]) -> -30.872 ps
                             [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   round 2 slew repair       483 buffers on 210 nets
   round 2 setup repair      -36.218 ps (head_ready_q), 592 endpoints left

Setup fell by about 56 ps between the repair of round 1 and the fresh
global route of round 2, and hold on the flit output's registers could not
be repaired within the setup margin. Timing is not nearly met at global
route, so the detailed route was not started. The stage was still running
its last hold repair when these figures were taken, and its database is
not part of any record.
