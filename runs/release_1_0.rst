.. ============================================================================
.. release_1_0.rst : release 1.0, make signoff from a clean clone
.. ============================================================================

============================================
Release 1.0: make signoff from a Clean Clone
============================================

Runs
====

- release_make_signoff: ``make signoff`` in a fresh clone of commit
  bc60a9b with an empty build folder, the pinned thread counts of every
  stage and 4 sign-off jobs. It started at 23:13 and its last step ended
  at 04:11, 4 h 58 min (times of the run's logs). The partition's sign-off ran beside
  the top's build, and the top's sign-off beside the own checks (the
  target as commit bc60a9b has it).
- release_lane: ``signoff run signoff/orust_lane.toml -j 4 --release`` on
  the partition that release_make_signoff built, started once its build
  ended, beside the top's build.
- release_top: ``signoff run signoff/orust_pcs.toml -j 4 --release`` on
  the top that release_make_signoff built, beside its sign-off step.

Steps
=====

The run's summary, with the times and figures of each step's logs::

   PASS  lane build to GDS                    23:13 to 23:40
   PASS  lane PIPE pin hold                   setup +420.4 ps, hold +8.1 ps
   PASS  lane sign-off                        SIGNOFF PASS orust_lane, 28 passed
   PASS  top build to GDS                     23:40 to 03:12; detailed route 1 h 32 min,
                                              routed repair's full route 1 h 16 min
   PASS  top bump sources
   PASS  lane floorplan check
   FAIL  top floorplan check                  aspect only: width to height 1.09
                                              (target 2.00 +-0.10), a listed miss
   PASS  top floorplan check on bad inputs    4 passed, 0 failed
   PASS  hand-off views                       both levels read back
   PASS  check-gray
   PASS  check-slvt
   PASS  check-scan
   PASS  check-four-state
   PASS  top sign-off                         SIGNOFF OPEN orust_pcs, 29 passed; open: rtl
   PASS  check-idle-power
   PASS  check-flat-timing
   PASS  check-clock-tree
   make: *** [Makefile:214: signoff] Error 1

The partition
=============

Every stage of the partition from synthesis to the routed and final
database came out byte for byte equal to the working build's (run
lane_idle_exit_reroute's layout): 1_synth.v, 2_floorplan.odb to
5_route.odb, 6_final.odb, 6_final.v and the partition's Liberty and LEF
views. Its GDS differs in 824 of 22,299,840 bytes, the time stamps that
the GDS writer puts in each library and structure header.

The top
=======

From the same synthesized netlist (equal bytes) the floorplan, grid and
scan-stage databases repeat the working build's byte for byte; the
placement database differs in 6 bytes and the scan stage that reads it is
equal again. The tree-stage database differs in 9 bytes: three cells
mirrored the other way (a NAND2, a hold buffer and a flit output
register), with the same clock arrivals, setup and skew reports and hold
paths within 0.1 ps. From there the layout is not the working build's:

=====================  ======================================  ======================================
stage                  working build (top_macro_leaf_eco3)     release_make_signoff
=====================  ======================================  ======================================
detailed route         15,041, 2,066, 1,148, 10, 0             15,043, 1,991, 1,239, 12, 4, 4, 0
                       violations; 1 h 24 min                  violations; 1 h 32 min
routed repair          1 hold buffer (trn_flush); all 42,490   1 hold buffer (trn_flush, -1.9 ps
                       nets routed again: 14,754, 2,165,       before); all 42,490 nets routed again:
                       1,260, 27, 0; 1 h 14 min                15,063, 1,972, 1,315, 30, 2, 2, 0;
                                                               1 h 16 min
final report           setup +12.0 ps SS, hold +6.3 ps FF      setup +30.1 ps SS, hold +6.2 ps FF
wire                   399,157 um                              399,114 um
=====================  ======================================  ======================================

Sign-off
========

The verdict lines, as the command printed them::

   release_make_signoff, lane:  SIGNOFF PASS orust_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   release_lane (--release):    SIGNOFF PASS orust_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   release_make_signoff, top:   SIGNOFF OPEN orust_pcs (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, rebuilt, faults
   release_top (--release):     SIGNOFF FAIL orust_pcs (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults

The rtl check's lines in both top runs::

   fail outputs: 2 of 327 outputs differ from the RTL: trn_eq_phase[0], trn_eq_phase[1]
   fail registers: 100 of 8713 registers' next states differ from the RTL: trn_eq_phase, u_apb_registers.flit_count[0], ...
   fail macros: 7 of 888 macro inputs differ from the RTL: u_lane3/cfg_lane_num[0], u_lane2/cfg_lane_num[0], ...
   note: compared only with scan_en = 0
   note: 40 registers of the RTL have no partner: u_flit_store.gap_table[60], ...
   note: 28 registers of the final netlist have no partner: _63968_, _63969_, ...

In the make chain it stands on the `tool:` row of signoff/pending and is
open; with --release nothing may be open, so it fails. Equivalence with
the synthesized netlist passed in both runs (6 of 6 items).

==============================  ===================  ===================
figure                          orust_lane           orust_pcs
==============================  ===================  ===================
setup at SS, func / shift       +27.9 / +38.0 ps     +28.0 / +183.9 ps
hold at FF                      +9.1 ps              +6.2 ps
clock pin slew at TT            24.4 ps              46.0 ps
port skew                       29.2 ps              37.6 ps
IR drop                         0.38%                VDD 0.87%, VSS 1.07%
power                           5.69 mW              68.77 mW
wire                            69,549 um            399,115 um
DRC / router violations         0 / 0                0 / 0
mutants, all / control          26 of 30 / 17 of 20  28 of 30 / 18 of 20
lines / branches covered        99.4% / 98.6%        99.8% / 99.1%
die area                        3,854.4 um2          37,927.0 um2
==============================  ===================  ===================

The figures of release_lane and release_top equal those of the make
chain's sign-off runs on the same build.

Own checks
==========

==================================  ===================================================
check                               result
==================================  ===================================================
floorplan, partition                PASS, utilization 57.4%
floorplan, top                      FAIL on the outline only; utilization 52.7%, channels
                                    6.834, 6.786 and 6.786 um
Gray buses                          PASS, worst bit 136.6 ps (SS), spread 44.6 ps
SLVT share                          PASS, lane 4.2% of 13,618 cells, top 0.0% of 41,329
scan                                PASS, 21 chains at the top and 3 in the partition
                                    shift as predicted; every SE reaches scan_en through
                                    buffers alone
four-state simulation               PASS, no control output unknown from 100 to 2,100 ns
idle power                          PASS, 7.8% (3.952 of 50.716 mW)
flat timing                         PASS, func setup +23.7 ps and shift setup +119.9 ps at
                                    SS, func hold +3.1 ps and shift hold +13.5 ps at FF
clock tree                          PASS, core_clk 418.2 to 505.3 ps at SS (skew 87.1 ps),
                                    246.2 to 305.5 ps at FF (skew 59.3 ps); rx_clk
                                    insertion 198.9 ps from the partition pin
==================================  ===================================================

