.. ============================================================================
.. top_grt_channels.rst : top global route and the partition channels
.. ============================================================================

=====================================
Top Global Route, Partition Channels
=====================================

Run
===

A global route of the first trial clock tree database (placement-stage
partition views, 12,630 hold buffers), M2 to M7 with an adjustment of 0.25
on every layer. The stage's 50 congestion iterations ran about one a minute,
so it was stopped, and a probe with 5 iterations and -allow_congestion wrote
the congestion report.

Tool lines
==========

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              488372        165947           33.98%             3 /  0 / 582
   M3              658283        251617           38.22%             0 /  0 /  0
   M4              505031        110205           21.82%             2 /  0 / 227
   M5              538245         76976           14.30%             0 /  0 /  0
   M6              403407        110056           27.28%             2 /  0 / 686
   M7              400226          4832            1.21%             0 /  0 /  0
   Total          2993564        719633           24.04%             7 /  0 / 1495
   [INFO GRT-0303] Global routing runtime = 00:11:59

Diagnosis
=========

Usage is 24% overall and the overflow is all horizontal. Of the 1,423
congested gcells, 606 have a horizontal capacity of zero and carry eight
nets, each of them listed 73 times. They lie over the partitions at about
y = 40 um, between x = 48 and 158 um. The partition abstracts block M2 to
M6, and M8 carries no signals, so nothing can cross a partition
horizontally. Global placement had put flops of the flit store's correction
table (u_flit_store.g_row[*].row_q) and their drivers into the channels
between the partitions, 40 to 50 um below the band, and the nets between
neighbouring channels had to cross a partition. The rest of the overflow,
one track a gcell, sits in the band above lane 2 under the row clock nets of
the correction table.

A soft blockage over the channels was honoured by global placement, but
left cells in the channels that legalization could not move out (DPL-0036).
A hard blockage left the taps and end caps of the channel rows outside any
legal row (DPL-0033, 3,160 cells).

Fix
===

floorplan.tcl cuts the rows around the blocks first and then removes the
row segments that lie beside a partition, in the three channels and the two
edge strips, before the taps go in. The first legalization after global
placement may move a cell by 400 rows, because a few cells still land in a
channel mouth.

Results
=======

The placements are compared in the following table.

==========================  ======================  ======================
figure                      rows in the channels    channel rows removed
==========================  ======================  ======================
placeable area              14,911.5 um2            12,727.7 um2
utilization                 41.7 %                  48.9 %
taps and end caps           204.1 um2               111.9 um2
core_clk WNS at placement   +4.7 ps                 -1.5 ps
global route overflow       1,495 (5 iterations)    0 (M2 to M7)
horizontal usage, M2/M4/M6  34 / 22 / 27 %          36 / 22 / 28 %
global route wirelength     508,364 um              549,340 um
==========================  ======================  ======================

The second column is ``make top-grt`` on the committed flow, with the
routed partition views, which bring the rx_clk port paths from +410.9 to
+109.8 ps of slack at placement. Its global route needed all 50 congestion
iterations and 11 min 56 s on 8 threads before the overflow reached zero,
so the margin is small. Detailed routing was not reached.
