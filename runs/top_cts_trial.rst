.. ============================================================================
.. top_cts_trial.rst : first top clock tree on placement-stage views
.. ============================================================================

=====================================
Top Clock Tree, First Trial
=====================================

Runs
====

The scan and clock tree stages ran in a trial copy on the trial placement
(see top_place_repair), because the committed placement still stops on the
partitions' scan outputs. The partitions were timed by their
placement-stage views, whose clock trees are ideal.

Tool lines
==========

The first tree build stopped on the platform's dummy load cell::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx13_ASAP7_75t_R.

The first complete run missed the reset bound::

   Startpoint: rst_core_n (input port clocked by core_clk)
   Endpoint: u_apb_registers.u_core_reset_sync.stage1$_DFF_PN0_
                           0.0  532.8 ^ input external delay
                                697.8   data arrival time
                        600.0  600.0   max_delay
                                -74.4   slack (VIOLATED)

With the top's chains stitched, hold repair ran out of buffers::

   [INFO RSZ-0046] Found 5558 endpoints with hold violations.
           0 |  0 |    0 | 0 | +0.0% | -222.114 | -80838.000 | u_input_register3.word_data[43]$_DFF_P_/D
       final |  0 | 9156 | 0 | +2.5% | -148.057 | -23178.062 | u_input_register3.word_data[43]$_DFF_P_/D
   [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
=========

The asynchronous inputs took their zero input delay from at_mean_arrival.
After the tree that adds a reference pin at the mean register latency
(533 ps), and set_max_delay -ignore_clock_latency does not remove it, so the
600 ps bound shrank to 67 ps.

Two sources of hold repair add up. The chains join neighbouring flops QN to
SI, about 4,300 short paths at FF. The worst ones, down to -222 ps, are the
partition outputs (eb_data and the status pins) into the top input
registers. The top balances its registers to the partition's insertion
from its Liberty view (326 ps at SS, 172 ps at FF), but the placement-stage
view's clock-to-output arcs contain no insertion (58 ps for eb_data at FF),
so the partition appears to launch early. This is an artifact of the view
and disappears with views of the routed partition.

Fix
===

The asynchronous inputs give their zero delay against the clock itself,
so the bound counts from the port. The tree builder runs without dummy
loads. Hold repair gets a budget of 40% of the cells, and scan_en and
test_mode are left free during repair, as in the partition, so the shift
paths are repaired too.

Results
=======

The figures after the tree are compared in the following table. The third
column is ``make top-cts`` on the committed flow, after the channel rows
were removed (see top_grt_channels) and with the routed partition's views
(placement parasitics throughout).

==========================  ============  ================  ================
figure                      first run     fixes, chains     committed flow,
                                          stitched          routed views
==========================  ============  ================  ================
core_clk setup WNS (SS)     +4.5 ps       +9.2 ps           -1.4 ps
crossings WNS (SS)          -74.5 ps      +140.1 ps         +160.5 ps
rx_clk setup WNS (SS)       +388.4 ps     +388.4 ps         +80.8 ps
core_clk hold WNS (FF)      +7.0 ps       +1.9 ps           -0.6 ps
apb_clk hold WNS (FF)       +10.3 ps      +10.2 ps          +11.5 ps
rx_clk hold WNS (FF)        +9.9 ps       +9.9 ps           +14.4 ps
hold buffers                5,874         12,630            8,638
core_clk insertion, max     not measured  625 ps            559 ps
core_clk skew, all sinks    not measured  177 ps            139 ps
rx_clk insertion            not measured  5,567 ps (view)   220 ps
==========================  ============  ================  ================

With the routed views the partition's core_clk insertion is 148 ps at SS
(326 ps in the placement-stage view), and the boundary hold artifact is
gone, which saves 4,000 hold buffers. The insertion of 559 ps meets the
595 ps limit. The skew of 139 ps misses the 100 ps limit. The gated
datapath registers arrive from 420 ps, the free registers, macros and
partitions at up to 559 ps, because the tree builder balances the 78
second-level clock gates of the flit store, assembler and output only
coarsely against the free branch.

The setup miss is the flit store's head entry read
(u_flit_store.head_slot_q to head_entry_q, a 64:1 mux of the correction
table with its select buffered to about 3,500 inputs). The hold miss is a
scan path between two correction table rows on different row clock gates.
Both were left to the repair after global routing.
