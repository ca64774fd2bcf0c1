# Orust-PCS

Orust-PCS is the x4 receive logical physical layer of a PCIe 6.0 switch
port, in ASAP7 at a 1.0625 GHz core clock (941 ps). Four lanes of 64-bit
PIPE data arrive on their own recovered clocks. Each lane partition
(`orust_lane`) aligns its stream on EIEOS, classifies ordered sets on the
raw words, descrambles, and writes a 28-entry elastic buffer that is also
the deskew buffer. The top (`orust_pcs`) deskews the lanes, applies lane
reversal and x2/x1 degrade, assembles 256-byte flits into a 64-flit store of
four 256x128 SRAM macros, corrects one symbol per FEC codeword on read-out,
checks the 64-bit CRC and delivers a valid/ready flit stream. A training
block follows equalization and L0s exit. The partition is hardened once and
placed four times under the top.

<img src="doc/images/orust_pcs_routed.png" width="330" alt="routed top"> <img src="doc/images/orust_lane_routed.png" width="150" alt="routed lane partition">

Left, the routed and repaired top of the repaired RTL (203.6 x 186.3 um,
M2 to M7), run rel14_make_signoff (the picture that its final stage
writes; the GDS picture is `doc/images/orust_pcs_gds.png`, the placement
stage's `doc/images/orust_pcs_placed.png`): four partitions along the
south edge, the flit store's two macro banks above them and the
correction table between the banks. Right, the routed lane partition
(M2 to M6), the picture of its final stage in the same run, equal byte
for byte to run rel12_lane3's. The pictures are copied from that build
folder.

## Status

**Release 1.2 (commit a864380) is the receive-path repair, built once from a
clean clone: both levels end SIGNOFF PASS with `--release`.** Testing at
the ports found seven faults in the RTL frozen at 4f5e2c7 (an rx reset
near idle entry or exit, block framing never regained, an inactive lane in
rx reset, mixed deskew markers, stray words after an EIOS, sts_underflow
at the core gate, and EB_DEPTH 16) and two own checks that could not fail
(the partition's PIPE pin step and flat timing in shift mode). Each fault
has a run that fails on the frozen RTL and passes on main, and both checks
fail on bad inputs (`runs/rx_path_repair.rst`). The RTL changed in
deskew_control, os_detector, eb_write, eb_read, lane_control and
orust_lane; EB_DEPTH is now 20 to 28 (28 as built).

The top's rtl check was open on a `tool:` row until this release.
Synthesis had left 68 flops (the flit store's gap table and four bits of
the FEC syndrome's stage word) with generated names. On the synthesized
netlist alone the check failed with them so and passed with them named
(runs rtl_names_before, rtl_names_after). Synthesis now gives them their
register names after mapping, so the netlist keeps the same cells on the
same nets (commit ee2feef, `runs/rtl_names.rst`), and the check passes on
the layout built with it. The row is removed.

The layout is run rel14_make_signoff: `make signoff` in a fresh clone of
commit ee2feef with an empty build folder (00:02 to 01:56). The partition
came out byte for byte equal to the earlier build's (runs rel12_lane3,
rel13_make_signoff), and the top was laid out anew. The commits after
ee2feef change records, documents, the pictures, `signoff/pending` and
`runs/signoff.csv`; the release runs read the clone at a864380.

After the release, a one-line fault in the SKP add of the read side (an
add at a read-side fill of EB_LOW as well as below it) was found to pass
every test in CI. The partition bench now has the run skp_low, which
fixes the fill at each word of a SKP ordered set and fails on that fault
in all four of its cases, and `make lane-bench-faults`, which CI runs,
writes the fault into a copy of the RTL and requires every case to fail
(commit 3d91ef4; runs skp_low_bench, skp_low_faults and ci_skp_low,
`runs/skp_low.rst`). The RTL, the flow and the layout are those of the
release, so the release's figures stand.

What is closed and what is open on main:

| item | state |
|------|-------|
| fault tests, top benches, `make lane-bench` and `make lane-bench-faults` | pass (runs repair_bench, repair_lane_bench, survivors_cov, ci_repair2, ci_rel13, ci_rel13b, ci_rel14, ci_rel14b; skp_low_bench, skp_low_faults and ci_skp_low on commit 3d91ef4 and later); coverage 99.8% of lines, 99.1% of branches (rel14_make_signoff) |
| mutants by the design's own bench | top 27 of 30 and 18 of 20 (rel14_make_signoff; 28 of 30 with the extra benches), survivors 15, 22, 107 and 108; partition 27 of 30 and 17 of 20 (rel14_make_signoff and rel14_lane_release; 18 of 20 with the extra benches, run survivors_lane_mut), survivors 9, 22, 29, 96, 102 and 105 |
| partition sign-off | SIGNOFF PASS, 28 passed, in the make chain (rel14_make_signoff) and with `--release` (run rel14_lane_release): setup +22.7 ps at SS (shift +33.6 ps), hold +9.5 ps at FF, power 5.77 mW, IR drop 0.39%, clock pin slew 31.1 ps at TT |
| partition PIPE pin step, routed extraction | PASS: hold +56.6 ps at SS and +24.9 ps at FF, setup +268.1 ps at SS (rel14_make_signoff); at the top's PIPE ports sign-off's worst hold is +38.5 ps at FF (pipe1_rx_valid, through the partition's Liberty) |
| top floorplan | die 203.58 x 186.30 um, 37,927.0 um2 against the 38,000 um2 goal, with channels of 6.58 to 6.62 um between the partitions; 53.2% utilization at the scan stage |
| top global route | 0 overflow, setup +30.1 ps at SS, hold +10.3 ps at FF |
| top detailed route and routed repair | 0 violations after 8 iterations (13,867, 2,222, 1,406, 52, 2, 1, 1, 0), 36 min 50 s on 12 threads; extracted before the repair setup +24.4 ps at SS, hold +3.9 ps at FF; the repair added one hold buffer and routed 12 nets again (10 of them cut inside their own pins), 0 violations in 7 min 42 s; 387,935 um |
| top sign-off | SIGNOFF PASS, 30 passed, with `--release` (run rel14_top_release). In the make chain SIGNOFF FAIL, 29 passed, on the record alone (cell area 3.2% under the row of the earlier layout), with rtl passing under its then-pending row; `--record` renewed `runs/signoff.csv` (run rel14_top_record). Setup +24.4 ps at SS (func) and +181.3 ps (shift), hold +7.7 ps at FF, core_clk skew 61.9 ps, port skew 28.1 ps, clock pin slew 42.2 ps at TT, IR drop 1.09% on VDD and 1.36% on VSS, power 69.06 mW, 0 DRC and 0 router violations; rtl 7 of 7 |
| own checks | all pass but the top's outline (1.09 : 1, a listed miss): flat timing func setup +24.4 ps and shift setup +148.2 ps at SS, func hold +5.2 ps and shift hold +7.7 ps at FF, 19,967 registers timed, none unclocked or unconstrained; clock tree core_clk 393.5 to 486.6 ps at SS (skew 93.0 ps), 231.5 to 298.0 ps at FF (skew 66.5 ps); idle power 7.8%; Gray buses, SLVT share, scan, four-state, hand-off views and the floorplan checks on bad inputs pass (rel14_make_signoff) |
| release | 1.2, commit a864380 (below) |

The target table below gives this layout's figures. The sections of
releases 1.0 and 1.1 give their own, which are layouts of the frozen RTL.

The RTL was frozen at commit 4f5e2c7. After freeze an RTL change needs a
reason from a report, a review finding or a failing test; each part of the
receive-path repair has its failing test. CI runs coverage and mutants on
every landing.

Each figure below names its run. The runs are listed in `runs/runs.csv`,
with a record of each decisive run in `runs/`.

## Releases

**Release 1.2 is commit a864380: both levels SIGNOFF PASS with
`--release`, on the repaired RTL.** It was built by one `make signoff` in
a fresh clone of commit ee2feef with an empty build folder (run
rel14_make_signoff, 00:02 to 01:56); the clone was brought to a864380
before the release runs, and the commits between change only
`signoff/pending`, `runs/signoff.csv` and records. On what it built,
`signoff run signoff/orust_lane.toml -j 4 --release` ended SIGNOFF PASS,
28 passed (run rel14_lane_release), and `signoff run
signoff/orust_pcs.toml -j 4 --release` ended SIGNOFF PASS, 30 passed (run
rel14_top_release). Its figures are those of the status table above and the
target table below; the build is recorded in `runs/release_1_2.rst`.

| item                    | value |
|-------------------------|-------|
| version                 | 1.2 |
| commit                  | a864380 (layout from ee2feef) |
| make signoff run        | rel14_make_signoff, fresh clone, empty build folder, 1 h 54 min (`runs/release_1_2.rst`) |
| orust_lane              | SIGNOFF PASS, 28 passed, in the make chain and with `--release` (run rel14_lane_release) |
| orust_pcs               | SIGNOFF PASS, 30 passed, with `--release` (run rel14_top_release); in the make chain SIGNOFF FAIL on the record alone, before `--record` renewed it (run rel14_top_record) |
| own checks              | every one passes but the top's floorplan check, which fails on the outline alone (a listed miss) |
| views                   | built and read back by the make chain (`make views views-readback`, PASS), not committed |

**Release 1.1 is commit 933d3ee: both levels SIGNOFF PASS with
`--release`.** It was built by one `make signoff` in a fresh clone with an
empty build folder (run rel11_make_signoff, 21:47 to 04:29; started on
73797cc and brought to 921f5ec before its routed repair stage began, and
to 933d3ee before the release runs; the commits after 73797cc change only
the routed repair's script, which ran in its 921f5ec form, records,
`signoff/pending` and `runs/signoff.csv`). On what it built, `signoff run
signoff/orust_lane.toml -j 4 --release` ended SIGNOFF PASS, 28 passed (run
rel11_lane_release), and `signoff run signoff/orust_pcs.toml -j 4
--release` ended SIGNOFF PASS, 30 passed (run rel11_top_release). The
build, its figures and what stays open are under "Release 1.1" and in
`runs/release_1_1.rst`.

## Release 1.0

Release 1.0 is commit bc60a9b. Every figure of release 1.0 in this section
comes from one `make signoff` in a fresh clone of
that commit with an empty build folder (run `release_make_signoff`, 23:13
to 04:11, record `runs/release_1_0.rst`), and from the `--release`
sign-off runs on what it built (runs `release_lane` and `release_top`),
unless a row names another run.

**Release 1.0, lane partition: SIGNOFF PASS.** The make chain's sign-off and the
release run (`signoff run signoff/orust_lane.toml -j 4 --release`, run
`release_lane`) both end SIGNOFF PASS, 28 checks passed. Setup +27.9 ps at
SS, hold +9.1 ps at FF, power 5.69 mW, IR drop 0.38%. Every stage of the
partition repeated the working build's databases byte for byte.

**Release 1.0, top: not signed off.** The make chain's sign-off ends SIGNOFF OPEN with
29 checks passed and only rtl open, on the `tool:` row of `signoff/pending`
(below); the release run (`signoff run signoff/orust_pcs.toml -j 4
--release`, run `release_top`), where nothing may be open, ends SIGNOFF
FAIL on the same rtl check, 29 passed. Setup +28.0 ps at SS (func) and
+183.9 ps (shift), hold +6.2 ps at FF, clock pin slew 46.0 ps at TT, port
skew 37.6 ps, IR drop 0.87% on VDD and 1.07% on VSS, power 68.77 mW (of
which the flit store macros 33.23 mW: 9.23 mW from Liberty and the 6 mW
each that the sign-off file adds), 399,115 um of wire, 0 DRC and 0 router
violations, mutants 28 of 30 and 18 of 20, coverage 99.8% of lines and
99.1% of branches.

The layout: the top's detailed route ended with 0 violations after 7
iterations (1 h 32 min on 12 threads); the routed repair added one hold
buffer on the trn_flush input path (-1.9 ps at FF before it) and routed
all 42,490 signal nets again, 0 violations after 7 iterations (1 h 16
min). From the same synthesized netlist the floorplan, grid and scan-stage
databases repeat the working build's; three cells of the tree stage came
out mirrored the other way, so the routes differ from the working build's
(run top_macro_leaf_eco3, setup +9.3 ps in its sign-off).

The rtl check stays open: its verdict changes with netlist details that do
not change the function. It passes on the placement-stage netlist, fails
from the scan stage on although it compares with scan_en at 0, and passes
on the scan-stage netlist when every SI pin is returned to its own flop
(runs `rtl_bisect`, `rtl_scan_si_self`). Naming every flop in synthesis, as
its help advises, did not help: the check then failed on the placement-stage
netlist too and left registers of the same name on both sides unpaired
(runs `rtl_names_scan`, `rtl_names_place`, `runs/rtl_names.rst`), so that
change was reverted. What stands in for it: sign-off's equivalence check,
which proves the final netlist equal to the synthesized one with scan_en at
0 (passed in `release_make_signoff` and `release_top`); the rtl check's
pass on the placement-stage netlist; and `make check-scan`, which also
fails unless every scan flop's SE reaches scan_en through buffers alone
(8,724 flops at the top, 2,733 in the partition).

The steps of release 1.0's `make signoff` (run `release_make_signoff`):

| step                               | result |
|------------------------------------|--------|
| lane build to GDS, PIPE pin hold   | PASS (the PIPE pin step timed placement estimates) |
| lane sign-off                      | PASS, SIGNOFF PASS, 28 passed |
| top build to GDS, bump sources     | PASS |
| top sign-off                       | PASS as a step: SIGNOFF OPEN, 29 passed, rtl open (`tool:` row) |
| floorplan, partition               | PASS |
| floorplan, top                     | FAIL on the outline alone (1.09 : 1 against 2 : 1, a listed miss); every other item passes |
| floorplan, top, bad inputs         | PASS |
| hand-off views and read-back       | PASS, both levels |
| Gray buses                         | PASS, every bit at most 136.6 ps, each bus within 44.6 ps |
| SLVT share                         | PASS, lane 4.2%, top 0.0% |
| scan shift and scan enables        | PASS, 21 chains at the top, 3 in the partition |
| four-state simulation              | PASS |
| idle power                         | PASS, 7.8% (3.952 of 50.716 mW) |
| flat timing                        | PASS, func setup +23.7 ps and shift setup +119.9 ps at SS, func hold +3.1 ps and shift hold +13.5 ps at FF (shift: registers outside the clock gates only) |
| clock tree across the hierarchy    | PASS, core_clk 418.2 to 505.3 ps at SS (skew 87.1 ps, insertion 505.3 ps), 246.2 to 305.5 ps at FF (skew 59.3 ps) |

| item                    | value |
|-------------------------|-------|
| version                 | 1.0 |
| commit                  | bc60a9b |
| make signoff run        | `release_make_signoff`, fresh clone, empty build folder, 4 h 58 min (`runs/release_1_0.rst`) |
| orust_lane              | SIGNOFF PASS, 28 passed, in the make chain and with `--release` (run `release_lane`) |
| orust_pcs               | not signed off: SIGNOFF OPEN in the make chain (29 passed, rtl open on a `tool:` row); SIGNOFF FAIL with `--release` (run `release_top`), on the same rtl check |
| own checks              | every one passes but the top's floorplan check, which fails on the outline alone |
| views                   | built and read back by the make chain (`make views views-readback`, PASS), not committed |

Listed misses and open items, with their best figures:

- Outline 1.09 : 1 against 2 : 1 (`signoff/pending`,
  check_floorplan_top_aspect): upright 84 um macros above 87 um
  partitions set the die height near 186 um.
- The sign-off command's rtl check at the top (`signoff/pending`,
  orust_pcs:rtl, a `tool:` row): 100 of 8,713 registers, 2 outputs and 7
  partition inputs reported as different in run release_top, with 40 RTL
  and 28 netlist registers left without a partner; equivalence with the
  synthesized netlist passes. Stand-ins above.
- Review T11: the routed repair routes all 42,490 signal nets again for
  one hold buffer (1 h 16 min in run release_make_signoff).
- Review T14: the top's clock tree follows small changes of placement
  (runs/top_tree_sensitivity.rst); this release's tree meets its limits
  with 89.7 ps of insertion and 12.9 ps of skew to spare at SS.

## Release 1.1

Release 1.1 (commit 933d3ee) carries one change for each finding of the
review of release 1.0 (rows U1 to U9 of `doc/design_review.rst`) and of
the first build with them (U10 to U12). The RTL is unchanged (frozen at
4f5e2c7) and so are the locked limits.

| item                    | value |
|-------------------------|-------|
| version                 | 1.1 |
| commit                  | 933d3ee |
| make signoff run        | rel11_make_signoff, fresh clone, empty build folder, 6 h 42 min (`runs/release_1_1.rst`) |
| orust_lane              | SIGNOFF PASS, 27 passed in the make chain and 28 with `--release` (run rel11_lane_release) |
| orust_pcs               | SIGNOFF PASS, 30 passed in the make chain and with `--release` (run rel11_top_release) |
| own checks              | every one passes but the top's floorplan check (outline alone, a listed miss); check-scan timed out in the chain under load and passed when run again (run rel11_check_scan_rerun) |
| views                   | built and read back by the make chain (PASS), not committed |

| finding | change | runs | state |
|---------|--------|------|-------|
| U1, tree follows placement | south strip kept for port buffers, fence down for the tree, datapath gate held at its loads' median, repeaters on clock branches over 60 um | tree_plan, tree_plan_names, tree_plan_release_place, tree_plan_spares, clock_fix_build | met at the tree stage on four placements with the earlier balance and on two with the current one (u10test, clock_fix_build); on the routed top of clock_fix_build core_clk skew 61.8 ps and port skew 34.5 ps at SS (sign-off's clocks check, run clock_fix_route_signoff) |
| U2, no spare cells | spare clusters at both levels, counted in utilization (partition 58.2%, top 53.1% at the scan stage) | lane_spares_signoff, lane_nomirror_signoff, clock_fix_route_signoff | partition SIGNOFF PASS; top spares proved by equiv since U12's change |
| U3, routed repair routes every net | only the touched nets and the nets cut inside their own pins are routed again; the nets that keep their wires give up the tree builder's non-default rule for that route | eco_incremental_crop_split, eco_incremental_top, eco_ndr_kept, eco_ndr_kept_restore, eco_ndr_kept_signoff | met on the whole top of clock_fix_build: the route of 12 nets ended clean after four iterations (34 min on 7 threads), only those 12 nets have other wires, and setup +24.9 ps, hold +6.0 ps, routing, DRC, LVS, clocks and equiv pass in sign-off (runs/top_eco_incremental.rst) |
| U4, hold at global route | 25 ps more hold margin for the core_clk control inputs and the scan inputs of the core_clk chains | tree_plan_grt, spares_make_signoff, clock_fix_build, grt_scan_margin, rel11_make_signoff | met: in the clean-clone build rel11_make_signoff the extracted routed top had setup +18.1 ps at SS and hold +8.0 ps at FF before the routed repair, which changed nothing (4 min) |
| U5, rebuild does not repeat | optimize_mirroring left out at both levels | repeat_*_fix, lane_nomirror, clock_fix_build, rel11_make_signoff | partly met: in the clean-clone build rel11_make_signoff every partition stage through the routed and final database and its views, and the top from synthesis through global route, repeat earlier builds byte for byte (runs/release_1_1.rst); the top's detailed route has not been run twice from one database (a second route was ended by the out-of-memory killer in its third iteration, after equal counts in its first two) |
| U6, hand-off SDC | numeric SDC per level, mode and corner | handoff_sdc_numbers, handoff_sdc_views | fixed |
| U7, flat timing by clock pair | partition exceptions by register | flat_per_register, flat_per_register_bad | fixed |
| U8, misframe mutant | errors run cuts a chunk short | mutants_misframe | fixed, 28 of 30 and 19 of 20 |
| U9, stale documents | specification 11.3 and tree comments | | fixed |
| U10, port skew 56.5 ps | free-running core_clk registers pulled in by taking delay buffers out of the builder's chain; balance within 70 ps of the latest sink | port_arrivals, u10test, clock_fix_build, clock_fix_route_signoff | met on the routed top: 34.5 ps at SS against 47.05 ps |
| U11, TT clock slew 71.7 ps | a balance buffer takes at most eight registers | u10test, clock_fix_build, clock_fix_route_signoff | met on the routed top: 40.7 ps against 60 ps |
| U12, 12 spare flops undecided | top spare flops clocked from the free-running core_clk net or the datapath gate | eq_spare_clock, clock_fix_route_signoff | met: equiv proves all 8,773 registers |

The build for release 1.1 is run rel11_make_signoff: `make signoff` in a
fresh clone with an empty build folder, started on commit 73797cc and
brought to 921f5ec before the routed repair stage began (both later
commits change only that stage's script and records, so every stage's
inputs are those of 921f5ec). Its figures, from the flow's reports and
the sign-off logs:

- Partition: every stage through the final database and the Liberty and
  LEF views equal byte for byte to run lane_nomirror's (the GDS differs
  only in its time stamps). SIGNOFF PASS in the make chain (27 passed,
  lock not applicable there) and with `--release` (run
  rel11_lane_release, 28 passed): setup +29.8 ps at SS, hold +9.0 ps at
  FF, power 5.74 mW.
- Top, synthesis to global route: equal byte for byte to runs
  clock_fix_build (through the tree stage) and grt_scan_margin (global
  route). Tree stage core_clk 462.5 to 532.5 ps at SS (skew 70.0 ps);
  global route 0 overflow, setup +11.0 ps at SS, hold +11.3 ps at FF.
- Detailed route: 0 violations after 7 iterations, 3 h 12 min on 12
  threads (the machine shared with other runs for its first 95 minutes,
  and its iterations 4 to 6 on one thread for most of their time),
  393,920 um.
- Routed repair: setup +18.1 ps at SS and hold +8.0 ps at FF on the
  extracted layout; the repair changed nothing, so no net was routed
  again (4 min).
- Top sign-off in the make chain: SIGNOFF PASS, 30 checks passed, rtl
  among them (the command reported that nothing failed under the rtl
  check's `tool:` row, which is therefore removed). Setup +18.7 ps at SS
  (func) and +187.7 ps (shift), hold +8.0 ps at FF, core_clk skew 60.8 ps,
  port skew 37.6 ps, clock pin slew 39.4 ps at TT, IR drop 1.11%, power
  69.11 mW, 0 DRC and 0 router violations, mutants 28 of 30 and 19 of 20.
- Own checks: lane floorplan, top floorplan on bad inputs, hand-off
  views, Gray buses, SLVT share and four-state simulation pass; the top
  floorplan check fails on the outline alone, as before. check-scan failed
  in the chain: the top's shift simulation passed its 900 s limit with two
  top sign-off runs and a CI run beside it; `make check-scan` run again in
  the same clone passed at both levels (21 chains at the top, 3 in the
  partition; run rel11_check_scan_rerun, 17 min 55 s). Idle power
  7.7% of the workload's; flat timing func setup +19.4 ps and shift setup
  +161.7 ps at SS, func hold +8.0 ps and shift hold +13.7 ps at FF, the
  shift figures of the registers outside the clock gates only; clock
  tree across the hierarchy core_clk 420.1 to 493.7 ps at SS (skew 73.6
  ps, insertion 493.7 ps) and 247.9 to 297.1 ps at FF (skew 49.2 ps),
  rx_clk insertion 202.2 ps from the partition pin at SS. The chain ran
  from 21:47 to 04:29 and ended with make's error for its two FAIL steps.
- The top's row of `runs/signoff.csv` comes from `signoff run
  signoff/orust_pcs.toml -j 4 --record` on this layout (run
  rel11_top_record, SIGNOFF PASS, 29 passed).

- Top release run (rel11_top_release): SIGNOFF PASS, 30 passed, lock
  and record among them; same figures as the make chain's sign-off.

Open after release 1.1: a second detailed route of the top from one
database, to compare byte for byte with this build's (U5); the outline,
as before (`signoff/pending`, check_floorplan_top_aspect).

## Targets

The specification's targets are listed against the measured figures of
the repaired RTL's layout of release 1.2 (run rel14_make_signoff unless a
row names another run).

| target                                  | limit                      | measured                                                       | check                                                     |
|-----------------------------------------|----------------------------|----------------------------------------------------------------|-----------------------------------------------------------|
| throughput                              | 8 core cycles a flit       | 8.00                                                           | top sign-off bench, test=workload                         |
| partition setup at SS, 5% OCV           | >= 0                       | +22.7 ps (shift +33.6 ps)                                      | lane sign-off                                             |
| partition hold at FF                    | >= 0                       | +9.5 ps                                                        | lane sign-off                                             |
| PIPE input, 450 ps at the top           | 480 ps at partition        | met                                                            | lane sign-off                                             |
| PIPE hold against the pin edge          | >= 0 at FF                 | +24.9 ps at the partition pins; +38.5 ps at the top's PIPE ports | lane-pipe-pin; top sign-off's FF hold report            |
| rx_clk insertion from the partition pin | <= 350 ps                  | 202.6 ps                                                       | check-clock-tree, SS                                      |
| skew within a domain                    | <= 80 ps                   | rx_clk 46.7 ps, core_clk in a partition 20.4 ps                | check-clock-tree, SS                                      |
| top setup at SS, 5% OCV                 | >= 0                       | +24.4 ps func, +181.3 ps shift (flat: +24.4 and +148.2 ps)     | top sign-off; check-flat-timing                           |
| top hold at FF                          | >= 0                       | +7.7 ps (flat: +5.2 ps func, +7.7 ps shift)                    | top sign-off; check-flat-timing                           |
| clock slew at TT                        | <= 60 ps                   | lane 31.1 ps, top 42.2 ps                                      | sign-off, both levels                                     |
| core_clk insertion from the top pin     | <= 595 ps                  | 486.6 ps                                                       | check-clock-tree, SS                                      |
| core_clk skew across top and partitions | <= 100 ps                  | 93.0 ps SS, 66.5 ps FF                                         | check-clock-tree                                          |
| Gray pointer bits                       | < 600 ps, 120 ps spread    | <= 136.4 ps, spread <= 47.3 ps                                 | check-gray, routed lane                                   |
| idle power share                        | <= 15%                     | 7.8% (4.013 of 51.163 mW)                                      | check-idle-power, routed netlists                         |
| partition utilization                   | 58%                        | 58.7% at the scan stage                                        | lane floorplan check                                      |
| top utilization                         | 52%                        | 53.2% at the scan stage                                        | top floorplan check                                       |
| die area goals                          | lane 3,900, top 38,000 um2 | 3,868.5 and 37,927.0 um2                                       | sign-off goals, both levels                               |
| outline                                 | 2 : 1                      | 1.09 : 1, missed (upright macros)                              | top floorplan check                                       |
| channels between partitions             | <= 12 um                   | 6.58 to 6.62 um                                                | top floorplan check                                       |
| partition IR drop                       | <= 0.75%                   | 0.39%                                                          | lane sign-off                                             |
| top IR drop                             | <= 2.25%                   | VDD 1.09%, VSS 1.36%                                           | top sign-off                                              |
| SLVT share                              | <= 35%                     | lane 4.1%, top 0.0%                                            | check-slvt                                                |
| routing layers                          | M6 lane, M7 top            | lane M2 to M6, top M2 to M7                                    | sign-off routing, both levels                             |

The partition has 2,206.4 um2 of cells on a 44.50 x 86.94 um die, and the
top 6,674.1 um2 of its own cells on a 203.58 x 186.30 um die, routed
(sign-off's placement figures). Every miss and every target not yet met
stands in `signoff/pending`.

## Known weaknesses

- The routed repair stage routes only the nets that its repair touched,
  with the kept nets whose wires the route stage's router cut inside their
  own pin strips; such a cut made the incremental route stop with
  DRT-1231 in every earlier form of the stage (review T11, U3,
  `runs/top_eco_incremental.rst`). The fix was proven on a corner of the
  routed top cut to 1,277 cells (run eco_incremental_crop_split). On the
  whole top it failed: in run clock_fix_build it routed 12 nets again (one
  hold buffer, one resized cell and 7 nets cut inside their pins), counted
  586 violations after its first iteration (M1 and M2 metal spacing
  mostly) and about 560 through its second, and was stopped as not
  converging after 34 minutes (runs clock_fix_build, eco_incremental_top).
  The cause was the tree builder's non-default rule (double spacing) on
  the 186 clock nets that keep their wires: 521 of the 529 violations
  were M1 and M2 spacing at their pins beside the rails. The stage now
  takes the rule off those nets for the incremental route and puts it
  back after it; on clock_fix_build's routed top 12 nets were then routed
  again, clean after four iterations in 34 minutes on 7 threads (run
  eco_ndr_kept). On the layout of release 1.2 (run rel14_make_signoff)
  the stage added one hold buffer and routed 12 nets again, 0 violations
  in 7 min 42 s.
  The stage allows the incremental route 64 iterations before it routes
  every signal net again, which took 1 h 14 min and 1 h 16 min for one
  hold buffer (runs top_macro_leaf_eco3 and release_make_signoff).
- The global route stage repairs hold with 15 ps of margin, and the
  core_clk control inputs with 25 ps more, since their reference pin is
  chosen again on each stage's parasitics and trn_flush lost 15.5 to
  16.2 ps from global to detailed route (runs top_pull_route,
  release_make_signoff). Margins above 15 ps for every endpoint did not
  finish a pass within 9 to 29 minutes (runs top_grt_margin25,
  top_grt_margin20, top_grt_twopass). In run spares_make_signoff the
  routed repair then found nothing to repair (hold +7.2 ps at FF on the
  extracted layout); in run clock_fix_build it found one endpoint, the SI
  pin that scan_in[1] reaches first (-3.2 ps at FF, -6.6 ps in sign-off),
  an input that the extra margin did not cover. The scan inputs of the
  core_clk chains now take that margin too. In the clean-clone build
  rel11_make_signoff the routed repair then found nothing to repair (hold
  +8.0 ps at FF on the extracted layout).
- The global route stage repairs setup with 35 ps of margin, and its hold
  passes may not take an endpoint's setup below 25 ps. With 20 ps and no
  such floor, setup fell from +20.3 ps there to +0.8 ps at sign-off
  (run rel12_make_signoff), and an input hold buffer on flit_ready took
  29.5 ps of setup at once (run rel13_grt). In release 1.2 setup was
  +30.1 ps at global route, +24.4 ps on the extracted routed top and
  +24.4 ps at sign-off, on an internal path of the flit store
  (u_flit_store.head_slot_q[1] to head_entry_q[47]; run
  rel14_make_signoff). The flow and sign-off take the input budgets from
  different reference registers: on the earlier layout of run
  rel13_make_signoff that put sign-off's worst setup, flit_ready into
  u_flit_output.port_q[226], 13.6 ps below the flow's (clock arrivals of
  461.9 ps against 448.3 ps at SS).
- The sign-off command's rtl check (review T13) passes on release 1.2's
  top, after synthesis gave 68 flops their register names (commit
  ee2feef). Its verdict has followed netlist details that leave the
  function unchanged: earlier the scan chains' SI wiring and flop names
  renamed ahead of ABC (runs rtl_bisect, rtl_scan_si_self,
  rtl_names_scan, rtl_names_place), then the layout (it passed after run
  rel12_make_signoff and failed after rel13_make_signoff on one
  synthesized netlist, and moved with the draw in run rel13_rtl_seed7).
  With every flop named it passed on the unplaced synthesized netlist
  (rtl_names_after) and on the routed top; whether another layout could
  fail it again is not known (`runs/rtl_names.rst`).
- The top's clock tree is planned from the floorplan (review T14, U1,
  `runs/top_tree_plan.rst`): the south strip holds only port buffers, the
  tree stage takes the correction table's fence down, holds the datapath
  gate at its loads' median and puts repeaters on clock branches over
  60 um. At the tree stage it met the clock limits on four placements,
  with a latest sink of 530.6 to 539.6 ps and skew of 83.9 to 85.6 ps at
  SS, with the earlier balance window of 85 ps. The free-running core_clk
  registers are now pulled in toward the clock's mean and the balance
  window is 70 ps (review U10, U11, `runs/top_clock_findings.rst`): in
  run clock_fix_build the tree stage gave 462.5 to 532.5 ps (skew 70.0
  ps) and the routed top met sign-off's clocks check (run
  clock_fix_route_signoff). The port skew then rests on the flit
  output's port registers at the end of the tree, which stood 50 ps
  after the mean at the tree stage and within 34.5 ps of it routed; the
  pull-in takes whole delay buffers of about 23 ps, so it can overshoot.
  With the fence down, the tree stage's repair buffers may also stand
  among the table's rows. In release 1.2 the top's registers came out
  about 40 ps earlier than in the layout before it (tree stage 432.3 to
  502.0 ps against 473.0 to 546.1 ps at SS), while the partitions' core_clk
  stayed where it was, so core_clk skew across the top and the partitions
  is 93.0 ps at SS against the 100 ps limit (393.5 ps at the FEC
  correction's output registers, 486.6 ps inside u_lane2; run
  rel14_make_signoff), where it was 53.9 ps. Sign-off's own skew figure of
  the top alone is 61.9 ps.
- The global router's incremental mode stopped with GRT-0183 (heap
  underflow in 3D maze routing) on its second round in one session, so the
  global route stage repairs once, and the routed repair stage falls back
  to a fresh global route if its incremental route stops that way.
- A fresh global route of a repaired top took over 28 minutes without
  converging and put 275 ps of wire on a flit output leaf net, against
  under 6 minutes for the first route of the stage (runs/top_icg.rst).
- check_placement stops with a vector range error once an exclusive
  region has members. The stages check the fence themselves, take it down
  around the stock check and put it back (runs/top_fence.rst).
- The macro halo boxes of the floorplan are written with corners that the
  database sorts, so the 1 um pin-side halo of a mirrored (MY) macro lands
  on its outer side and its 3 um outer halo on its pin side.
- Release 1.0's top did not repeat from its own commit. Its placement
  and tree stages ran optimize_mirroring, which tries its cells in an
  order that follows the nets' memory addresses, so the release run and
  the working build mirrored different cells (6 and 9 bytes of their
  databases) and their routes differed from there (final setup +28.0 ps
  against +9.3 ps at SS). Both levels now leave it out, because the next
  stage's legalization returned every cell to its row's orientation
  anyway (review U5, `runs/top_mirroring_repeat.rst`). Without it the
  top's placement, scan, tree and global route stages repeat byte for
  byte, loaded or not (runs repeat_place_fix, repeat_scan_fix,
  repeat_cts_fix and repeat_grt_fix, on the flow of commit 5dd54fc). For
  release 1.2 two builds of commit ee2feef gave the same top databases
  byte for byte from synthesis through global route (runs
  rel14_make_signoff and rel14_early_grt), and the partition repeated an
  earlier build through its final database and views. The top's
  detailed route and routed repair have not been repeated, and no two
  builds of one commit have yet been compared from synthesis to the end.
- The top's detailed route took 37 min to 3 h 12 min on 12 threads, most
  of it in the first two iterations (runs rel14_make_signoff and
  rel11_make_signoff; the longer one on a shared machine).
- In the routed repair stage, `global_route -end_incremental` writes its
  congestion report to a file named `-resistance_aware` in the working
  folder instead of the file that `-congestion_report_file` names. The
  file is not part of the repository.
- The six directed reset runs, the seven framing runs, and the six deskew
  and rx reset runs with the underflow and flush_skp runs stand as a
  second, third and fourth bench, because the
  design's bench holds the twelve runs that one bench may have. Coverage
  and mutants run them; sign-off's bench check and a release do not. The
  partition's own cases (stray words after an EIOS, sts_underflow, the
  elastic buffer's depths, the SKP add threshold) run in `make lane-bench`
  alone, outside sign-off, so sign-off's mutants never see them; `make
  lane-bench-faults` runs them on the one listed RTL fault only. The run
  skp_low sets the read-side fill with the write side paused and at bit
  offset 0; while the link streams, no run checks the fill at which a SKP
  word is added (`runs/skp_low.rst`).
- Weaknesses of the receive-path repair, listed in full in
  `runs/rx_path_repair.rst`: after a misread chunk the flits up to the
  ordered set after the next one are lost (each loss marked); the lane
  reports no TS1, TS2 or EIOS set between a width change and the next SKP
  ordered set or EIEOS; the 4-cycle settling margin after an rx reset at
  rest is shown necessary by no run; EB_DEPTH 16 to 19 are rejected; the
  link-up margin at depth 28 with 8 words of skew is about one word, from
  phase sweeps rather than a proof; the flat check's shift sessions
  suppress OpenSTA warning STA-1521.
- Mutants that the benches do not catch on the repaired RTL. At the top
  (run ci_repair2): 15, a reset synchronizer's first stage; 22, the
  datapath gate's quiet count (power only); 107, the write address reset
  of a lane (cleared by the flush before any write); 108, the aligner's
  restart while the idle gate closes. In the partition (run
  lane_mut_final): 9, the aligner's valid reset (cleared within the
  minimum rx reset); 22, the descrambler's reseed on EIEOS word 0; 29, the
  core gate's reset term (power only); 96, the write address reset; 102,
  the write side's flush term in its accept; 105, the SKP look-ahead
  compare. 15, 22, 29, 96 and 107 were analysed as unobservable or power
  only for earlier releases. Of the new draws of the repaired RTL
  (`runs/mutants_survivors.rst`), 102 is caught by the run flush_skp of an
  extra bench, so it survives only at a release; 108 cannot show at the
  ports, because the edge that would restart the framing also clears the
  lock; 105 moves a SKP add by one ordered set in one entry, which the
  specification's sampling allowance (8.1) also allows, and is not tested.
  The bars are met by the design's own bench: top 27 of 30 and 18 of 20
  (runs ci_repair3 and rel14_make_signoff), partition 27 of 30 and 17 of
  20 (runs lane_mut_final and rel14_lane_release).
- The flat timing script applies the partition's own exceptions under each
  lane by evaluating the partition's SDC, so it maps only exceptions by
  register, pin and port. One that names a clock or a port collection stops
  the check, and a crossing given a multicycle path instead of a bound is
  reported as one without an exception (run flat_per_register).
- The delay cells of the PIPE input paths are sized on placement
  estimates and trimmed after global routing, so a change to the partition
  can move their hold against the pin either way. `make lane-pipe-pin`
  times them on the final extraction at SS and FF.

## Scripts outside the build

These scripts of earlier experiments are kept with their records and are
read by no make target or CI step. Each runs on the tree of the commit
named, with that commit's build folder.

| scripts                        | commit  | record                            |
|--------------------------------|---------|-----------------------------------|
| `runs/top_eco_incremental/`    | 7400554 | `runs/top_eco_incremental.rst`    |
| `runs/top_clock_findings/`     | 8cb062b | `runs/top_clock_findings.rst`     |
| `runs/top_tree_plan/`          | da6bde9 | `runs/top_tree_plan.rst`          |
| `runs/top_mirroring_repeat/`   | 16518d7 | `runs/top_mirroring_repeat.rst`   |

## Tools

The project needs the machine's `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and GNU make, and the ASAP7 platform under `$FLOW_HOME`.

## Test command

    bash .ci/run

It runs `make ci`: the function checks of `signoff` (lock, design, bench,
mutants, coverage), the lane partition's own testbench and its run on the
listed one-line RTL faults, the lane flow through
placement, the floorplan check and its bad-input test, the early sign-off of
both levels and the bad-input tests of the project's own checks.

## Build

| target              | what it builds                                        |
|---------------------|-------------------------------------------------------|
| `make lane`         | lane from synthesis to routed views                   |
| `make lane-backend` | lane scan, clock tree, routing, GDS and reports       |
| `make top`          | top synthesis, floorplan, grid and placement          |
| `make top-gds`      | top scan, tree, global and detailed route, final, GDS |
| `make top-eco`      | repair on the routed top, in the chain of `top-gds`   |
| `make views`        | hand-off views of both levels, and `views-readback`   |
| `make own-checks`   | the project's own checks of the targets above         |
| `make lane-bench`   | lane partition testbench at EB_DEPTH 20, 24 and 28    |
| `make lane-bench-faults` | the lane testbench on each fault of `tests/lane_bench_faults.txt` |
| `make signoff`      | both levels to GDS, sign-off of each, the own checks  |

## Layout

| folder        | contents                                               |
|---------------|--------------------------------------------------------|
| `doc/`        | specification, interface, integration notes, review    |
| `rtl/`        | SystemVerilog, one module per file                     |
| `model/`      | Python reference model and vector generator            |
| `tb/`         | self-checking testbench and the SRAM model             |
| `tests/`      | generated cases and the bad-input tests                |
| `constraints/`| SDC by level and mode                                  |
| `flow/`       | Yosys and OpenROAD scripts, one per stage              |
| `scripts/`    | the project's own checks                               |
| `signoff/`    | sign-off configurations, limits and open items         |
| `runs/`       | run table and run records                              |
