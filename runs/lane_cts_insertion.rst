.. ============================================================================
.. lane_cts_insertion.rst : lane clock trees, insertion and the free branch
.. ============================================================================

=====================================
Lane Clock Trees, Insertion
=====================================

Runs
====

Three tree builds were compared on the stitched placement of orust_lane,
each in a session with one corner loaded, and the register arrivals were read
with the SDC's own mean-arrival procedures. All use ``set_wire_rc -clock
-layer M5``. The first used BUFx4, BUFx8 and BUFx12 with the builder's
default clusters. The second used BUFx12 to BUFx24 with clusters of 30 sinks
over 60 um. The third used BUFx8 to BUFx16f with clusters of 25 sinks over
40 um and 40 um between buffers, and was kept.

Tool lines
==========

The builder puts the root gate of each domain on a macro net of its own and
balances the free registers against the gated ones with delay buffers::

   [INFO CTS-0011]  Clock net "rx_clk_regs" for registers has 93 sinks.
   [INFO CTS-0010]  Clock net "rx_gated_clk" has 2355 sinks.
   [INFO CTS-0033] Balancing latency for clock rx_clk
   [INFO CTS-0036]  inserted 4 delay buffers

The clock path of a PIPE input register after the third build, at SS::

   ^ rx_clk (in)                              15.8
   ^ delaybuf_0_rx_clk/Y  (BUFx12_ASAP7_75t_L)  30.5
   ^ delaybuf_1_rx_clk/Y  (BUFx12_ASAP7_75t_L)  23.1
   ^ delaybuf_2_rx_clk/Y  (BUFx12_ASAP7_75t_L)  22.8
   ^ delaybuf_3_rx_clk/Y  (BUFx12_ASAP7_75t_L)  22.7
   ^ clkbuf_regs_0_rx_clk/Y                    22.1

Diagnosis
=========

report_clock_skew with two corners loaded and the root gate counted as a
sink read 139 ps on rx_clk. Per corner, at the registers alone, the spread
was 29 ps, so the tree met the 80 ps target from the first build. The
insertion mattered more than the skew, because every picosecond of rx_clk
insertion at the PIPE input registers is taken from their hold window at
the pin (specification section 10).

The balancing buffers on the free branch put the PIPE input registers a few
picoseconds after the domain's mean. Bypassing the last two moves them about
30 ps ahead of it at SS and 24 ps at FF, inside sign-off's port window of
50 ps (5% of the period), and widens the domain's spread to about 37 ps.

Fix
===

cts.tcl builds with the third set of arguments and then bypasses the last
two balancing buffers of rx_clk. It stops if the chain is shorter than three
or is not one chain.

Results
=======

The figures are register arrivals at placement parasitics, in ps.

=============================  =========  =========  =========  =========
figure                         build 1    build 2    build 3    build 3,
                                                                bypass
=============================  =========  =========  =========  =========
rx_clk mean, SS                234.9      232.1      212.0      210.6
rx_clk spread, SS              22.0       13.9       19.0       36.9
core_clk mean, SS              164.7      180.4      163.3      163.3
core_clk spread, SS            11.8       15.8       13.8       13.8
PIPE registers from mean, SS   n/a        n/a        +4.6       -30.1
PIPE registers from mean, FF   n/a        n/a        -3.6       -24.6
clock buffers                  331        130        148        146
=============================  =========  =========  =========  =========

Not checked here: clock slew at the typical corner, which the routed report
gives.
