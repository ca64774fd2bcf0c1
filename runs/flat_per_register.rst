.. ============================================================================
.. flat_per_register.rst : partition exceptions by register in flat timing
.. ============================================================================

=============================================
Flat Timing With the Partition's Exceptions
=============================================

Runs
====

Every run below is ``sta -threads 1`` on scripts/flat_timing.tcl, with the
routed netlists and SPEF of both levels named in TOP_NETLIST, TOP_SPEF,
LANE_NETLIST and LANE_SPEF, for func and shift at SS (setup) and FF (hold).

- flat_clock_pair: the clock-pair script of commit 5dd54fc, on the routed
  databases of run top_macro_leaf_eco3 (the top after its routed repair).
- flat_per_register: the per-register script, on the same files.
- flat_per_register_release: the per-register script, on the routed
  databases of run release_make_signoff.
- flat_per_register_bad: as flat_per_register at SS, with a copy of the
  partition's SDC of each mode that lacks the flush request's two
  exceptions (LANE_SDC).

Cause
=====

The flat session bounded every path between an rx_clkN register and
core_clk, and between a core_clk register and rx_clkN, to 600 ps with no
hold check. That covered the partition's ten crossings, but it also
covered any crossing that the partition's constraints do not name, so a
wrong crossing in the netlist would have passed flat timing unseen.

Fix
===

flat_session.tcl now evaluates the partition's SDC of the mode once for
each lane instance, in a Tcl interpreter of its own. Clock, budget,
derate, load and case commands are skipped, because the top's SDC sets
them. Every exception is applied with its cells and pins found under the
instance, and a partition port, which is a hierarchical pin in the flat
netlist, turns from -from or -to into -through. A pattern that matches
nothing under an instance, an exception that names a clock, and any
command that the script does not know stop the session with FAIL.
flat_timing.tcl then lists every register path between an rx_clkN and
core_clk that is still timed against its clock pair (setup at SS, hold at
FF) and fails on any. In func mode such a path also fails on its slack,
but in shift mode both clocks run at 10 ns and it would pass. That search
prints Warning 1010 (no common period) for core_clk with each other clock,
which is expected of asynchronous clocks.

The partition gives 22 exceptions per lane in each mode: a bound and a
hold exception for each of its ten crossings, and for its asynchronous
inputs (resets and electrical idle in func mode, electrical idle alone in
shift mode, where the resets are tester inputs).

Results
=======

The worst slacks are listed in the following table, in ps. TNS is 0 in
every run. Each session takes 4.5 minutes in func mode and 2.5 minutes in
shift mode, about 40 s and 10 s more than before.

=====  ======  =====  ===============  =================  =========================
mode   corner  check  flat_clock_pair  flat_per_register  flat_per_register_release
=====  ======  =====  ===============  =================  =========================
func   SS      setup  +6.8             +6.8               +23.7
shift  SS      setup  +126.6           +126.6             +119.9
func   FF      hold   +3.1             +3.1               +3.1
shift  FF      hold   +13.5            +13.5              +13.5
=====  ======  =====  ===============  =================  =========================

The figures do not change, because every crossing that the clock-pair
bound covered is named by the partition, with the same 600 ps. The
release figures equal those of run release_make_signoff. The worst bound
is the width configuration into the lane 3 synchronizer (+126.6 ps and
+119.9 ps), which the top's SDC bounds as well.

With the flush request's exceptions taken out (flat_per_register_bad),
both modes fail on the crossing, and shift mode on the crossing alone::

   shift  ss   setup       126.6          0.0
   crossing without an exception: u_lane0/u_control.flush_request$_SDFFE_PP1N_/QN (core_clk) to u_lane0/u_control.u_request_sync.stage1$_DFF_P_/D (rx_clk0)
   ...
   FAIL  flat timing: shift setup at ss, 4 crossing(s) without an exception, first u_lane0/u_control.flush_request$_SDFFE_PP1N_/QN (core_clk) to u_lane0/u_control.u_request_sync.stage1$_DFF_P_/D (rx_clk0)

In func mode the same path is checked from a core_clk edge at 15,997 ps
to an rx_clk0 edge at 16,000 ps and fails by 518.9 ps::

   func   ss   setup      -519.3      -2057.4
   FAIL  flat timing: func setup at ss, 4 crossing(s) without an exception, first u_lane0/u_control.flush_request$_SDFFE_PP1N_/QN (core_clk) to u_lane0/u_control.u_request_sync.stage1$_DFF_P_/D (rx_clk0)
   FAIL  flat timing: func setup at ss, WNS -519.3 ps, TNS -2057.4 ps

Bad inputs
==========

tests/own_checks_bad.sh has three new cases on the synthesized netlists,
with a SPEF of one clock net for each level, so that they run in CI. Each
ends as expected::

   PASS  flat_crossing_unbounded: FAIL  flat timing: func setup at ss, 4 crossing(s) without an exception, first u_lane0/u_control.flush_request$_SDFFE_PP1N_/QN (core_clk) to u_lane0/u_control.u_request_sync.stage1$_DFF_P_/D (rx_clk0)
   PASS  flat_crossing_hold: FAIL  flat timing: shift hold at ff, 4 crossing(s) without an exception, first u_lane0/u_control.flush_ack$_SDFF_PN0_/QN (rx_clk0) to u_lane0/u_control.u_ack_sync.stage1$_DFF_P_/D (core_clk)
   PASS  flat_exception_unmatched: FAIL  flat timing: build/own_checks/bad/lane_unmatched.sdc, u_lane0: get_cells u_control.flush_acknowledge* matches nothing under u_lane0

The whole of tests/own_checks_bad.sh, run with two threads for OpenROAD
in place of four, ended with 37 passed and 0 failed in 11.4 minutes, of
which the three new cases took about 7.

The clock tree report, which shares the session, passed on the files of
flat_per_register with the same figures as run top_repaired_checks
(core_clk skew 87.9 ps at SS and 59.9 ps at FF).

Not run
=======

The runs called sta directly with one thread, not ``make
check-flat-timing`` (four threads), and the TT corner was not run.
