.. ============================================================================
.. lane_idle_exit_reroute.rst : lane rebuilt after the idle-exit fixes
.. ============================================================================

=====================================
Lane Rebuilt After the Idle-Exit Fixes
=====================================

Runs
====

The lane was built again from synthesis after its RTL gained two more PIPE
input stages and the aligner's drain at offset 0 (review findings L9 and
L10). The first routed run was timed by ``signoff run --only timing`` into
build/signoff/lane_timing_probe.

Tool lines
==========

::

   FAIL  slack        34 of 36 items passed
        fail setup/func/SS: -0.002823 ns (at least 0), pipe_rx_data[57] to u_input.capture_data[57]$_DFF_P_/D
        fail setup/shift/SS: -0.007441 ns (at least 0), rst_rx_n to u_input.capture_valid$_SDFF_PN0_/D
   FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 6 pins over; worst _21700_/C 0.323 ns (at most 0.32)

Diagnosis
=========

The slew misses are the far loads of one placement buffer (BUFx5, 53
loads) in the rx reset logic. The same net, at 169 ps into its far AND
gate, put the shift-mode reset path over its 600 ps bound. The routed
estimate of pipe_rx_data[57] was -10.1 ps at SS before detailed routing,
with two HB1 delay cells at the end of a chain whose hold against the pin
at FF had 54 ps to spare. The delay cells were sized on placement
estimates, and routing slowed the chain by more than the floor that sizing
kept.

Fix
===

After global routing the lane now repairs design rules with 20% margins on
slew and capacitance, and takes delay cells out of any PIPE path with less
than 15 ps of setup where hold against the pin keeps more than the cell's
own FF delay plus 3 ps (two HB1 cells on pipe_rx_data[57]).

Results
=======

The figures are the flow's own routed reports with extracted parasitics.

=================================  =============  =============
figure                             first route    with the fix
=================================  =============  =============
rx_clk setup WNS (SS)              -2.3 ps        +28.4 ps
core_clk setup WNS (SS)            +121.6 ps      +127.0 ps
hold WNS (FF)                      +28.6 ps       +28.5 ps
PIPE hold against the pin (FF)     +8.1 ps        +8.1 ps
rx_clk skew                        37.3 ps        37.4 ps
cell area                          2,177 um2      2,177 um2
=================================  =============  =============

The whole sign-off run of the rebuilt lane is recorded in signoff.csv.
