.. ============================================================================
.. rx_path_repair.rst : receive-path repair after RTL freeze, tests and runs
.. ============================================================================

==================================
Receive-Path Repair after Freeze
==================================

Testing at the ports of orust_pcs and orust_lane found seven receive-path
faults in the RTL frozen at commit 4f5e2c7, and two own sign-off steps
that passed whatever the layout. Each fault got a test first, run on the
frozen RTL, where it fails, then the repair, after which it passes. The
repaired RTL is on main from commit c47cee7; its layouts are described at
the end of this record, the second (run rel13_make_signoff) being the
layout of record.

Faults, Causes and Repairs
==========================

The table gives each fault, the cause that was found and what changed.

=====  ===========================================  ==============================================
item   fault                                        cause and repair
=====  ===========================================  ==============================================
1      an rx reset near an idle entry or exit       deskew_control masked a lane's flush causes
       hangs the flit path or brings it up          from EIOS word 0 but stopped it only after
       misaligned                                   word 1. Masking and stopping now start
                                                    together at word 1; a lock loss or rx reset
                                                    flushes with err_lock unless the lane has
                                                    read its whole EIOS and reports electrical
                                                    idle, and a reset at rest is pending until
                                                    its flush has completed and 4 cycles passed
2      block framing, once wrong, is never          os_detector restarted the framing only on a
       regained                                     new lock. A SKP word or EIEOS word 0 now
                                                    restarts it wherever it is found, and a width
                                                    change drops it until the next one
3      an inactive lane held in rx reset keeps      FLUSH waited for sts_flushed of all four
       the path in FLUSH                            lanes; it now waits for the active lanes only
4      lanes that restart at different ordered      the release paired first markers of any kind;
       sets pass the first deskew                   marker kinds (SKP_END or EIEOS word 1) are now
                                                    compared, and RUN is entered two cycles after
                                                    the release, when the comparison is known
5      stray words after an EIOS are written        eb_write cleared its EIOS stop on the idle
                                                    level. It now holds the stop until the rx gate
                                                    has closed, discards the word held over the
                                                    closed gate and restarts at an ordered set
6      sts_underflow missing or doubled while the   the pulse was a register behind the core gate;
       lane's core gate closes                      it is now a register on the free core_clk
7      EB_DEPTH 16 has no working window            EB_HIGH was EB_DEPTH - 12. It is now 16 at
                                                    every depth, with EB_DEPTH - 20 words of skew
                                                    allowed; depths outside 20 to 28 stop
                                                    elaboration (depth 28, as built, keeps its
                                                    thresholds)
8      the partition's PIPE pin-hold step cannot    it looked for SPEF files that no stage writes
       fail                                         and compared nothing with zero. It now times
                                                    6_final.spef at SS and FF and fails on a
                                                    negative slack or an unreadable report
9      flat timing in shift mode timed no register  scan_en's case value on each clock gate's SE
       behind a clock gate                          stopped the clock in OpenSTA. SE is now held
                                                    at 0 there, as in the hand-off SDC, and the
                                                    check fails on any unclocked register or
                                                    unconstrained endpoint
=====  ===========================================  ==============================================

Tests on the Frozen RTL and after the Repair
============================================

Every run below was run on the frozen RTL before the repair, with the
output given, and passes on main. The top-level runs are in the third and
fourth benches of signoff/orust_pcs.toml, the partition runs in ``make
lane-bench`` (tests/orust_lane_tb.sv, EB_DEPTH 20, 24 and 28).

=================  ======  ==================================================================
run                item    output on the frozen RTL
=================  ======  ==================================================================
reset_eios         1 a     ``idle entry 3, rx reset 4.4 ns after the EIOS: neither err_lock
                           nor trn_rx_idle``; ``flit 27 not delivered within 1500 ns ...
                           trn_rx_ready 0``
reset_wake         1 c     ``flit 10 follows lost flits without flit_gap``; flit 10 wrong,
                           flit_crc_err (763 checks failed)
reset_wake_x1      1 c     ``flit 3 follows lost flits without flit_gap``; no err_lock for a
                           reset from -13.80 ns (35 checks failed)
misread_x1         2 a     ``flit index -104779094 out of range`` (221 checks failed)
misread_x2, x4     2 a     ``unexpected error flag 0`` three times (4 checks failed)
width_start_x1     2 b     ``flit 36 not delivered within 1000 ns, last -1``
width_start_x2     2 b     ``flit index -314622026 out of range`` (66 checks failed)
core_reset_x1      2 d     ``flit index -1371167332 out of range`` (285 checks failed)
core_reset_x2      2 d     ``TS1 sets read ahead of the deskew in round 0: expected 0, seen 1``
                           (581 checks failed)
reset_inactive     3       ``x1 with rst_rx1_n held: flit 3 not delivered within 2000 ns ...
                           trn_rx_ready 0``
marker_reset       4       ``err_deskew 3 core cycles after RUN was entered``, 24 of 24
marker_flush       4       the same check, 3 of 36 flush positions
idle_stray         5       ``first word read after the idle exit has tag 00, expected EIEOS
                           word 0 (0b)``
underflow_quiet    6 a     ``0 underflow pulses for 10 strobes into the empty buffer``
underflow_idle     6 b     ``strobe 0 gave eb_valid 0 sts_underflow 1``; 1,355 pulses for
                           1,354 strobes
drift              7 a     depth 16: 43 underflows, 216 SKP words added and 219 dropped;
                           depth 20 fails as well
link_up            7 b     depth 16: overflow in 0, 0, 0, 3 and 4 of 4 link-ups for reads
                           started 0 to 4 cycles after sts_ready
=================  ======  ==================================================================

Depths 16, 19 and 29 are checked to stop elaboration.

Mutants. CI on the merged repair (run ci_repair) caught 27 of 30 and 17
of 20 at the top. One survivor came from the repair: a lane whose
sts_underflow never rises (lane_control, read_ready stuck at 1 in lane 3)
went unseen, because the errors run pauses every lane at once. The run
underflow_lane pauses one lane's PIPE stream at a time and checks
err_underflow and the ERROR register's underflow bit after each pause.
On a scratch copy of the RTL with that mutant in lane 3 alone it fails
(``no err_underflow after a PIPE pause on lane 3``, BENCH FAIL), and the
mutant check then marks mutant 28 caught by it: 28 of 30 and 17 of 20 (run
underflow_mut). Survivors 108 (block_aligner, restart while the idle gate
closes) and 110 (os_detector, the width-change drop of the framing, caught
in the partition's own check by core_reset_x2) remain at the top's control
draw. A cut-down framing
repair that restarts only at an EIEOS fails misread_x1/x2/x4 and
core_reset_x1/x2, and one without the width-change drop fails
core_reset_x2.

The two own checks failed on bad inputs in ``make own-checks-bad``
(tests/own_checks_bad.sh), among them::

   PASS  pipe_pin_negative_hold: FAIL  lane PIPE pin: hold -2.5 ps at FF, at u_input.capture_data[1]/D
   PASS  pipe_pin_missing_corner: FAIL  lane PIPE pin: report ...pipe_pin_absent_ff.rpt is missing
   PASS  flat_unclocked_register: FAIL  flat timing: shift setup at ss, 4 of 19698 registers unclocked, ...
   PASS  flat_unconstrained_endpoint: FAIL  flat timing: func hold at ff, 7 unconstrained endpoints, first err_crc

Runs
====

- fault_tests_frozen: each run above on the frozen RTL, in worktrees of
  commit 2dec908 (RTL of 4f5e2c7), with the outputs quoted.
- repair_bench: ``signoff run signoff/orust_pcs.toml -j 6 --only
  design,bench,coverage`` on the merged repair: design 14 of 14, bench 20
  of 20, coverage 3 of 3 (every run of the four benches ends BENCH PASS),
  lines 99.8%, branches 99.1%, 5.2 s of simulation for the design's own
  twelve runs.
- underflow_mut: ``signoff run signoff/orust_pcs.toml --only mutants``
  with underflow_lane: 28 of 30 and 17 of 20, survivors 15, 22, 107, 108
  and 110.
- repair_lane_bench: ``make lane-bench`` on commit 9f40f08: every run PASS,
  depths 16, 19 and 29 rejected.
- base_lane: ``make lane-backend`` of commit 2dec908 (the frozen RTL) in a
  fresh clone. The old PIPE pin step on it gave release 1.1's figures
  again, placement estimates; the repaired step times the routed
  extraction:

  ======  =====  ===================  ====================
  corner  check  old step (estimate)  repaired step (SPEF)
  ======  =====  ===================  ====================
  SS      setup  +300.2 ps            +278.0 ps
  SS      hold   +34.5 ps             +53.4 ps
  FF      setup  +421.7 ps            +401.9 ps
  FF      hold   +5.9 ps              +24.7 ps
  ======  =====  ===================  ====================

- base_top_grt: ``make top-grt`` of commit 2dec908 in the same clone, with
  the repaired flat check run on its global-route database, the wires
  estimated in a scratch session, beside the routed partition. The check
  timed 19,913 registers in both modes, none unclocked and no endpoint
  unconstrained: func setup +17.0 ps and shift setup +172.7 ps at SS, hold
  +7.1 ps at FF in both modes. The old check on the same files clocked
  1,489 of the 19,913 registers in shift mode, left 35,234 endpoints
  unconstrained and passed (+181.4 ps, +13.7 ps). These figures rest on
  estimated top wires and are not sign-off figures.

Layout of the Repaired RTL
==========================

A fresh clone (clone of 9f40f08, brought to 03be38d; every later commit
changes only benches, records and documents) was built with ``make
lane-backend`` and ``make top-grt``.

- rel12_lane: the partition's placement first stopped on the lane SDC,
  whose read pointer crossing named read_pointer[5]: the repaired RTL
  keeps Gray bit 5 as a register of its own (read_gray[5]), so the pattern
  matched nothing. The crossing is now named from read_gray alone, in
  both lane SDCs, the partition's sign-off file and the Gray bus report
  (commit 13fe41f).
- rel12_lane_signoff: SIGNOFF FAIL, 26 passed. electrical failed on 21
  scan enable pins of the storage entries, 328.5 ps of slew at FF against
  320 ps::

     fail slew/func/FF: 21 pins over; worst u_storage.g_entry[25].entry[55]$_DFFE_PP_/SE 0.3285 ns (at most 0.32)

  The net (68 loads, BUFx24) read 126 ps at FF on placement estimates,
  and the route stage's repair passes over scan enable nets, which case
  analysis holds. The placement stage now splits every scan enable net of
  more than 24 loads into groups by location, each behind a BUFx4 (138
  groups). mutants failed too: 25 of 30 by the design's own bench.
- rel12_lane2: with the groups, the PIPE pin step stopped on 1,001 SPEF
  warnings (STA-1652): each group's buffer and net had one name, which the
  SPEF name map then held twice. They are named apart (commit 03be38d).
- rel12_lane3: flow's final report setup +24.3 ps (rx_clk) and +147.0 ps
  (core_clk) at SS, hold +9.5 ps at FF, no slew violation at FF;
  utilization 58.7% at the scan stage. PIPE pin step: setup +268.1 ps and
  hold +56.6 ps at SS, setup +396.0 ps and hold +24.9 ps at FF.
- rel12_lane3_signoff: SIGNOFF PASS, 28 passed::

     PASS  electrical   13 of 13 items passed, 726 s
     PASS  mutants      2 of 2 items passed, 1550 s
     SIGNOFF PASS orust_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  Setup +22.7 ps at SS, hold +9.5 ps at FF, power 5.77 mW, IR drop 0.39%.
  Its mutants passed with the extra benches, which the partition's
  sign-off file now names; by the design's own bench alone, which binds at
  a release, 25 of 30. The training run was then extended (an EIOS
  passing in flush followed by chunks and a TS1 set, and a width change
  while TS1 sets run), which catches mutants 18, 30 and 92: 27 of 30 and
  17 of 20 by the design's own bench (run lanemut_mut).
- rel12_top_grt3: on rel12_lane3, tree core_clk 453.2 to 523.1 ps at SS
  (skew 69.9 ps); global route 0 overflow, setup +20.3 ps at SS and hold
  +14.1 ps at FF. An earlier global route on rel12_lane (run
  rel12_top_grt) gave +16.6 ps and +12.6 ps.

- rel12_top_route: 0 violations after 7 iterations (14,176, 1,861,
  1,238, 79, 2, 2, 0), 47 min 51 s on 12 threads, 385,610 um.
- rel12_top_gds: the routed repair found nothing to repair; flow's final
  report setup +5.8 ps at SS, hold +9.6 ps at FF.
- rel12_make_signoff: ``make signoff`` in the same clone at f9b3f95, every
  stage up to date. The partition ends SIGNOFF PASS, 28 passed. The top
  ends SIGNOFF FAIL, 27 passed::

     FAIL  crossings    7 of 9 items passed, 180 s
     FAIL  goals        1 of 2 items passed, 0 s
             fail die_area_um2: 38128 (at most 38000)
     FAIL  record       15 of 16 items passed, 0 s
             fail wire_length_um: 3.8561e+05, recorded as 3.9392e+05 (within 7.88e+03)
     SIGNOFF FAIL orust_pcs (not signed off): 27 passed; failed: crossings, goals, record

  Setup +0.8 ps at SS, hold +9.6 ps at FF, power 69.23 mW. crossings
  failed because the sign-off file named the lane configuration register
  cfg_lane_num[7], which synthesis of the repaired RTL merges into bit 5;
  named by the whole register, crossings passes (run
  rel12_top_crossings). The die grew by the partition's 0.17 um of width,
  which its floorplan sizes at 58% from the cells. The record compares
  with release 1.1's row, a layout of the frozen RTL. The own checks pass
  but the outline (1.10 : 1) and flat timing: func setup -0.9 ps at SS on
  flit_ready into u_flit_output.port_q[226], the path that sign-off,
  timing the partition by its Liberty, gives +0.8 ps; shift setup +148.2
  ps, hold +9.5 ps in both modes, 19,967 registers timed. Clock tree
  core_clk 409.7 to 503.9 ps at SS (skew 94.2 ps), 242.7 to 308.8 ps at
  FF; idle power 7.8%; Gray buses, SLVT, scan, four-state and views pass.

Second Layout: Die Area and Setup Margin
----------------------------------------

The first layout missed the die-area goal and the flat check's setup. The
top was built again from its floorplan in the same clone; the partition's
stages stood, their inputs unchanged.

- Channels: 6.8 um channels with the 44.496 um partition gave a 204.66 um
  wide die. The floorplan now takes 6.6 um (6.576 to 6.624 um as
  placed), and the die is 203.58 x 186.30 um, 37,927.0 um2 (commit
  a2e573e).
- rel13_grt: ``make signoff`` at a2e573e, whose global route repaired
  setup with 35 ps of margin instead of 20. The setup repair reached
  +34.1 ps; the input hold pass (-setup_margin 0) then put a buffer on the
  flit_ready port net::

     1    0.7   11.3   29.5  904.7 v hold8184/Y (BUFx2_ASAP7_75t_R)
     ...
                               5.2   slack (MET)

  and the stage ended at +5.2 ps at SS, flit_ready into the flit output's
  clock gates. Stopped in its detailed route. The hold passes now keep
  25 ps of setup (commit 9f630a3).
- rel13_make_signoff: ``make signoff`` at 9f630a3 in the same clone,
  18:55 to 21:03. Global route: 1,711 and 13 hold buffers, 0 overflow,
  setup +29.5 ps at SS, hold +14.5 ps at FF. Detailed route: 0
  violations after 7 iterations (14,744, 2,128, 1,402, 56, 8, 8, 0), 44
  min 21 s on 12 threads, peak 21.1 GB. Routed repair: extracted setup
  +32.5 ps at SS and hold +8.7 ps at FF; one slew violation mended (21
  cells changed, one added), 68 nets routed again::

     eco: 21 cells new or changed (1 added), 0 removed, 52 nets touched
     eco: 59 nets to route again, 7 of them for wires split inside their own pins
     eco: incremental route, 68 nets routed again, 0 violations, 8 min 17 s

  The partition's sign-off in the chain: SIGNOFF PASS, 28 passed, as in
  rel12_make_signoff. The top's::

     FAIL  rtl          3 of 6 items passed, 2117 s
             fail outputs: 1 of 327 outputs differ from the RTL: trn_eq_phase[0]
     FAIL  goals        2 of 3 items passed, 0 s
             fail pending/*: nothing fails under the pending row orust_pcs:goals: remove the row
     OPEN  record       15 of 16 items passed, 0 s
             fail cell_area_um2: 6898.1, recorded as 6729.2 (within 135) [open: ...]
     SIGNOFF FAIL orust_pcs (not signed off): 27 passed; failed: rtl, goals; open: record

  Setup +18.9 ps at SS (func) and +186.5 ps (shift), hold +8.7 ps at FF,
  power 70.23 mW, IR drop 1.00% on VDD and 1.28% on VSS, core_clk skew
  49.7 ps, port skew 29.6 ps, clock pin slew 36.9 ps at TT, 393,296 um,
  0 DRC. The die-area goal passes (37,927 um2). The rtl check's
  synthesized netlist is the one that it passed in rel12_make_signoff
  (the same SHA-256, 31afc594...), and equiv proves this final netlist
  equal to it, so the failure is listed as a ``tool:`` row. The own
  checks pass but the outline (1.09 : 1): flat func setup +21.0 ps and
  shift +148.2 ps at SS, hold +3.3 ps at FF in both modes; clock tree
  core_clk 438.5 to 492.5 ps at SS (skew 53.9 ps) and 259.9 to 300.2 ps
  at FF (skew 40.3 ps); idle power 8.0%; Gray buses at most 136.4 ps
  with a spread of at most 47.3 ps; SLVT 4.1% and 0.0%.
- rel13_top_record and rel13_lane_record: ``signoff run ... -j 4
  --record`` at each level wrote this layout's figures to
  runs/signoff.csv. The top's ended SIGNOFF FAIL, 28 passed, its record
  check failing only on the pending row that nothing failed under any
  more; the partition's SIGNOFF PASS, 27 passed.
- rel13_lane_release: ``signoff run signoff/orust_lane.toml -j 4
  --release``: SIGNOFF PASS, 28 passed.
- rel13_top_signoff: ``signoff run signoff/orust_pcs.toml -j 4`` with the
  goals and record rows removed::

     PASS  goals        2 of 2 items passed, 0 s
     PASS  record       16 of 16 items passed, 0 s
     SIGNOFF OPEN orust_pcs (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults

- rel13_rtl_seed7, a diagnostic of the rtl check and no sign-off:
  ``--only rtl --seed 7`` on the same top passes the outputs and reports
  112 of 8,775 registers (u_training_control.candidate_phase among them)
  and the same 7 partition inputs, with 41 RTL and 29 netlist registers
  unpaired. The set it reports moves with the draw.
- ci_rel13b: ``bash .ci/run`` in a clean clone of c854039 passed.

That layout was not released: the top could not pass ``--release`` while
its rtl check was open. Release 1.2 is the repaired RTL built again from a
clean clone, with the flop names that let the rtl check pass
(``runs/release_1_2.rst``).

Weaknesses
==========

- After a misread chunk (item 2 a) the framing is regained at the next SKP
  ordered set or EIEOS, but the top flushes on the cut chunk (x1) or on
  lanes that disagree (x2, x4), as specification 4.3 says, and the flits up
  to the following ordered set are lost, each loss marked with flit_gap.
  The framing runs accept that loss. A misread in the middle of a group of
  flits is not tested; until the next ordered set it delivers flits with
  flit_crc_err.
- Between a width change and the next SKP ordered set or EIEOS the lane
  starts no block, so TS1, TS2 and EIOS sets there are not reported.
- The settling margin of 4 core cycles after an rx reset at rest (item 1)
  is derived from the flush handshake; the runs also pass with it at 0, so
  no run shows that it is needed. All runs use nominal clocks.
- trn_rx_ready and trn_l0s_exit rise two cycles later after a deskew than
  before the repair (specification 4.4). An rx reset between the EIOS and
  the idle report now flushes with err_lock, so the next flit carries
  flit_gap although nothing was lost.
- EB_DEPTH 16 to 19 are rejected, a narrower range than the 16 to 28 that
  the requirements accept for size. Link-up margin at depth 28 with 8
  words of skew is about one word (skew 9 passed one seed, 10
  overflowed), from phase sweeps of about 12 seeds a case, not a proof.
- The partition bench, not sign-off's mutant check, runs the partition
  cases, so a mutant in the new underflow register (read_ready stuck at 1
  in one lane) survives the top's benches; the partition bench catches it.
- The shift sessions of the flat check suppress OpenSTA warning STA-1521
  (a propagated value differs from the case value), which the SE hold
  causes on purpose; any other conflict of that kind is hidden too.
- Fault 1 is run at x2 for the hang and at x4 and x1 for the misaligned
  link-up; the figures first reported for the hang (1,223 flits, 57 lost)
  were not reproduced, the hang was.
