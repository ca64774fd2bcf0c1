.. ============================================================================
.. top_clock_findings.rst : port skew, clock slew and spare flop clocks
.. ============================================================================

=====================================================
Top Port Skew, Clock Slew and Spare Flop Clocks
=====================================================

The sign-off of run spares_make_signoff failed three items that release
1.0 had met (review U10 to U12): core_clk port skew 56.5 ps against
47.05 ps at SS, clock pin slew 71.7 ps against 60 ps at TT, and 12 top
spare flops left undecided by the equivalence check. This record gives
the cause of each, the runs that found it and the change.

Runs
====

- eq_spare_clock: ``spare_clock.tcl`` on a copy of the routed top of run
  spares_make_signoff moved the clock pins of the 12 undecided spare flops
  (spare_flop_23 to _27, _29, _31 to _34, _36 and _42) onto the datapath
  leaf net clknet_leaf_44_datapath_clk_regs; ``signoff run
  signoff/orust_pcs.toml --only equiv`` on it in a scratch checkout.
- port_arrivals: ``port_arrivals.tcl`` on the same routed top with its
  SPEF, and on tree-stage databases with placement parasitics.
- u10test: the tree stage of commit e42de64 plus the first grouping of
  balance buffers, on the scan-stage database of run spares_make_signoff.
- clock_fix_build: ``make top-gds`` of commit 8cb062b in a working folder
  with the partition of run lane_nomirror; the partition's placement stage
  ran again for the changed spare cell script and wrote a database equal
  byte for byte to lane_nomirror's, so the partition was not rebuilt. Its
  routed repair was stopped (below).
- clock_fix_route_signoff: the final stage (``final.tcl``) and the GDS
  stream run in a scratch folder on clock_fix_build's detailed-route
  database, in place of the routed repair's, and ``signoff run
  signoff/orust_pcs.toml -j 8`` on the result in a scratch checkout of
  commit 8cb062b; ``--only clocks,equiv`` on the same layout first (run
  clock_fix_route_clocks). It is not the make chain's layout: the routed
  repair's hold buffer is missing.
- eco_incremental_top: the routed repair stage on clock_fix_build's
  detailed-route database in a scratch folder, on 6 threads, with its
  incremental route cut to its first iteration so that the router writes
  its violations.

Spare flops (U12)
=================

All 12 undecided spare flops took the clock of a narrow gate at the
placement stage: a flit store row (spare_flop_27, _29, _31 to _34), an
assembler quarter (_23, _24) or a flit output entry (_25, _26, _36, _42,
behind balance buffers). Their next state is 0 when the gate's enable is
on and their own value otherwise, and the check decided neither way
within its limits. Spares on the same gates also passed (spare_flop_22,
_28, _35), so the gate alone does not decide it. Moved onto a leaf of the
datapath gate, all 12 were proved: equiv 6 of 7 items passed in 40 s, the
seventh being the pending row orust_pcs:equiv, which then had nothing to
cover (eq_spare_clock).

The placement stage now gives a top spare flop the clock of the nearest
scan flop on a clock net with at least 300 scan flops, which at the top
leaves the free-running core_clk net (429 flops) and the datapath gate
(2,730); the flit output entries have 263 or 264, the assembler quarters
64 to 67 and the flit store rows 54 to 56. In clock_fix_build the 55
spare flops stand on datapath_clk (53) and core_clk (2). A spare flop on
these trees is clocked whenever the datapath runs, and a fix in one of
the narrow gated domains below them can move its CLK to a leaf of that
domain, as the integration guide describes. The
partition keeps its rule (every clock net), and its 36 spare flops were
proved in run lane_spares_signoff.

Port skew (U10)
===============

The sign-off holds each register on a port path within 5% of the period
(47.05 ps) of the mean arrival of all the clock's registers. On the
routed top of spares_make_signoff (port_arrivals, SPEF, SS) the late port
registers were all free-running core_clk registers, on leaves of the
ungated tree: the APB response register at 55.8 ps after the port
registers' mean, then training control and APB registers at 39.8 to
51.7 ps. The tree builder balances the free-running registers to the
latest gated sink through a chain of delay buffers from the core_clk
port (11 at the tree stage), so they arrived at the end of the tree: the
latest of them at 541.3 ps at SS, against a mean of all registers of
469.9 ps before the balance. They were also the latest sinks of the
tree, so the balance, which counts from the latest sink, put its floor
at 456.3 ps and buffered 197 leaf nets.

The tree stage now takes delay buffers out of that chain, the last one
first, while the latest free-running register is more than 30 ps after
the mean of all registers, and balances after that. In u10test two
buffers came out (541.3 to 496.0 ps against a mean of 467.7 ps); the
latest sink of the tree then fell from 541.3 to 523.0 ps (the flit
output's port registers behind the datapath gate), the balance floor
with it, and the mean of the clock came out 12 ps earlier than in
spares_make_signoff (468.1 against 480.3 ps), which left those flit
output port registers 55 ps after the mean at the tree stage. The
balance window therefore went from 85 to 70 ps, which raises the floor
and the mean again.

Clock slew (U11)
================

The 10 pins over 60 ps at TT were flit output entry registers on one
BUFx4 balance buffer that took a whole leaf of 20 registers over 36 um
(clock_balance_1_864505 in spares_make_signoff, 79.4 ps at SS at the tree
stage). A balance buffer now takes at most eight registers: the early
registers of a leaf are sorted by x and cut into groups of up to eight,
each with its own BUFx4. A single BUFx8 in its place (the first form of
the change, in u10test) has less delay and was not kept.

Tree stage of clock_fix_build
=============================

Three delay buffers came out of the chain (free-running registers from
550.9 to 482.6 ps against a mean of 470.5 ps); the balance then buffered
166 and 35 leaf nets in two rounds. The stage's reports: core_clk
registers 462.5 to 532.5 ps at SS, mean 477.7 ps, skew 70.0 ps (83.9 ps
in spares_make_signoff); setup +6.2 ps at SS, hold +10.0 ps at FF. With
placement parasitics the flit output's port registers stand 50 ps after
the mean of all registers; in spares_make_signoff the same registers
stood 41 ps after it at the tree stage and 29 ps after it routed, while
the APB response register stood 57 ps after it at both. The routed
figures are in the sign-off below.

Route and routed repair of clock_fix_build
==========================================

The detailed route ended with 0 violations after 7 iterations (14,474,
1,913, 1,248, 85, 7, 7, 0) in 1 h 59 min on 12 threads, 393,895 um of
wire. On the extracted layout before the routed repair, setup was
+24.9 ps at SS for core_clk (+13.7 ps in spares_make_signoff) and hold
-3.2 ps at FF on one endpoint, the SI pin of
u_flit_assembler.g_bank[0].g_quarter[2].quarter_q[27], the first flop of
the chain behind scan_in[1] (flow's own report). The repair added one hold
buffer and resized one cell; the stage then routed 12 nets again, 5 that
the repair touched and 7 whose wires the route stage's router had cut
inside their own pins. That incremental route, the first on the whole
top (review U3), counted 586 violations after its first iteration (M1
metal spacing 183, M2 metal spacing 339, shorts 20, the rest end-of-line
and rechecks) and still about 560 through most of its second, so it was
stopped as not converging after 34 minutes; the stage allows it 64
iterations before it routes every net again.

eco_incremental_top ran the same stage again in a scratch folder with its
incremental route cut short so that the router wrote its violations: 586
after the first iteration, 529 after the second (M1 183, M2 340, M3 5, M4
1). 438 of the 529 lie between a clock net and the VDD or VSS rails on M1
and M2, and every one of those 438 clock nets carries one of the tree
builder's non-default rules (CTS_NDR_1 to _93, 186 nets, the roots and
gate outputs of the flit store rows and assembler quarters); they lie in
the correction table's region, x 80 to 120 um and y 100 to 160 um. The
route stage left these nets with 0 violations, so the incremental route
judges their kept wires by a rule that the full route did not, or moves
them; which of the two, and whether any of these nets was among the 12
routed again, was not found this session.

Sign-off of the routed layout
=============================

On the routed layout without the repair (clock_fix_route_clocks, then
clock_fix_route_signoff) the clocks check passes 16 of 16 items: core_clk
port skew 34.5 ps at SS (the flit output's credit_q[2] at 451.1 ps
against a mean of 416.7 ps; limit 47.05 ps), 25.5 ps at TT and 21.8 ps at
FF; clock pin slew 40.7 ps at TT (limit 60 ps); clock skew 61.8 ps.
equiv proves all 8,773 registers, spares included, with scan_en at 0.

The full sign-off of that layout ends SIGNOFF FAIL, 27 passed. slack
fails on one endpoint in both modes, the hold of scan_in[1] into the SI
pin of u_flit_assembler.g_bank[0].g_quarter[2].quarter_q[27] (-6.6 ps at
FF, -3.2 ps at TT, -1.9 ps at SS), the endpoint for which the routed
repair added its buffer. levels and record fail because the scratch
checkout held no sign-off report of the partition: the partition's GDS
counted as unjudged, and its power only from Liberty (46.16 mW). With the
report of run lane_nomirror_signoff, whose partition GDS the build
repeats byte for byte, levels passes and power is 69.11 mW
(clock_fix_route_levels). Setup +24.9 ps at SS, IR drop 0.99% on VDD and
1.10% on VSS, DRC, LVS, routing, gate-level simulation, mutants (28 of
30, 19 of 20), coverage and the rtl check pass.
