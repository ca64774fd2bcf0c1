.. ============================================================================
.. release_1_1.rst : release 1.1, make signoff from a clean clone
.. ============================================================================

============================================
Release 1.1: make signoff from a Clean Clone
============================================

Release 1.1 is commit 933d3ee. Both levels end SIGNOFF PASS with
``--release`` on what one ``make signoff`` in a fresh clone built (runs
rel11_lane_release and rel11_top_release). The clone was at 933d3ee for
both release runs; the commits after 921f5ec change records,
``signoff/pending`` and ``runs/signoff.csv`` only.

Runs
====

- rel11_make_signoff: ``make signoff`` in a fresh clone of commit 73797cc
  with an empty build folder, the pinned thread counts of every stage and
  4 sign-off jobs, started at 21:47. At 22:33, while the top's placement
  stage ran, the clone was brought to commit cb958ba and at 23:26, while
  the top's detailed route ran, to 921f5ec; both commits change only the
  routed repair's script (``eco.tcl``) and records, and the routed repair
  stage started at 02:22 with the script of 921f5ec. Every stage's inputs
  are therefore those of 921f5ec. The machine was shared with other runs
  until 00:40 (runs eco_ndr_kept_restore and eco_ndr_kept_signoff, and a
  second detailed route that the kernel's out-of-memory killer ended at
  23:12, see below).
- rel11_lane_release: ``signoff run signoff/orust_lane.toml -j 4
  --release`` on the partition that rel11_make_signoff built. A first
  start (rel11_lane_release_nolock) ran without the project's shared
  folder beside the clone, so its lock check had nothing to compare (N/A),
  and was run again.
- rel11_top_record: ``signoff run signoff/orust_pcs.toml -j 4 --record``
  on the top that rel11_make_signoff built, beside the make chain's own
  sign-off, to write the top's row of runs/signoff.csv that a release run
  compares with.
- rel11_top_release: ``signoff run signoff/orust_pcs.toml -j 4
  --release`` on the same top, with the clone at 933d3ee (the recorded
  row and the rtl row taken out of ``signoff/pending``), started at 03:33
  beside the make chain's last own checks, a CI run and
  rel11_check_scan_rerun.

The Partition
=============

Every stage of the partition came out byte for byte equal to the working
build's (run lane_nomirror, whose databases run clock_fix_build used):
1_synth.v, 2_floorplan.odb to 5_route.odb, 6_final.odb, 6_final.v,
6_final.def and the Liberty and LEF views. 6_final.spef differs only in
its date line. 6_final.gds differs in 624 bytes: a comparison record by
record (a script outside the repository) finds the same 2,456,656
records, of which only the library's and the 103 structures' time-stamp
headers (BGNLIB, BGNSTR) differ.

The make chain's partition sign-off ends SIGNOFF PASS, 27 checks passed
(lock not applicable there); the release run rel11_lane_release ends
SIGNOFF PASS, 28 passed. Setup +29.8 ps at SS, hold +9.0 ps at FF, power
5.74 mW, 69,809 um of wire. The PIPE pin hold step: setup +300.2 ps and
hold +34.5 ps at SS, setup +421.7 ps and hold +5.9 ps at FF. These are
placement estimates on the routed database: the step looked for
6_final_ss.spef and 6_final_ff.spef, which no stage writes, and then
estimated the wires. It also compared no slack with zero.

The Top
=======

Stages from synthesis to the tree stage (1_synth.v, 2_floorplan.odb,
3_pdn.odb, 4_place.odb, 4_1_scan.odb, 4_2_cts.odb) are byte for byte
those of run clock_fix_build. The global route stage, whose script gained
the scan input margin since clock_fix_build, wrote the same database as
run grt_scan_margin, which ran that script on clock_fix_build's tree
stage.

- Tree stage: three delay buffers taken out of the free-running
  core_clk chain; after three balance rounds core_clk 462.5 to 532.5 ps at
  SS, skew 70.0 ps (flow report); setup +6.2 ps at SS.
- Global route: 0 overflow; 1,294 hold buffers in the 15 ps pass and 1
  in the 25 ps pass of the control and scan inputs; setup +11.0 ps at SS,
  hold +11.3 ps at FF.
- Detailed route: 0 violations after 7 iterations (14,266, 2,088, 1,335,
  49, 10, 10, 0), 3 h 11 min 56 s on 12 threads, 393,920 um. Iterations
  4 to 6 ran on one thread for most of their time. Peak 21.0 GB.
- Routed repair: on the extracted layout setup +18.1 ps at SS and hold
  +8.0 ps at FF; the repair changed nothing, so no net was routed again
  and the stage took 4 minutes::

     eco: 0 cells new or changed (0 added), 0 removed, 0 nets touched
     eco: the repair changed nothing, so the routed database goes on unchanged
     eco: stage done in 4 min

The routes themselves have not been repeated: a second detailed route
from the same global-route database (run route2_repeat, niced, on 12
threads) was started beside this build at 21:52 and ended by the
kernel's out-of-memory killer at 23:12, in its third iteration, once this
build's own route had started beside it. Its first two iterations had
counted the same violations as this build's (14,266 and 2,088).

Sign-off of the Top
===================

The make chain's sign-off of the top (4 jobs) ended SIGNOFF PASS, 30
checks passed, the rtl check among them::

   PASS  rtl          7 of 7 items passed, 3138 s
           note: nothing fails under the pending row orust_pcs:rtl in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS orust_pcs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +18.7 ps at SS (func) and +187.7 ps (shift), hold +8.0 ps at FF in
both modes, core_clk skew 60.8 ps and latency 416.6 ps at SS, port skew
37.6 ps, clock pin slew 39.4 ps at TT, IR drop 1.11% (7.8 mV), power 69.11
mW, cell area 6,729.2 um2, 393,920 um of wire, 0 DRC and 0 router
violations, mutants 28 of 30 and 19 of 20. The rtl check's ``tool:`` row
was then removed from ``signoff/pending``.

rel11_top_record, the same command with ``--record`` beside it, ended
SIGNOFF PASS, 29 passed, and wrote the top's row of runs/signoff.csv
(record not applicable in a recording run). The release run
rel11_top_release then ended SIGNOFF PASS, 30 passed, lock and record
among them, with the same figures::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3339 s
   PASS  rtl          7 of 7 items passed, 3552 s
   PASS  mutants      2 of 2 items passed, 3572 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS orust_pcs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Mutant survivors in both top runs: 15 (u_lane1 core reset synchroniser's
first stage never reset), 22 (the quiet count's compare in the logic of
datapath_enable_q) and 107 (the elastic buffer write address's reset
term in u_lane2), as the mutants check lists them; none was given a new
test in this release.

Own Checks
==========

The make chain's own checks, in its order: lane floorplan PASS; top
floorplan FAIL on the outline alone (1.09 : 1 against 2 : 1, the listed
miss); top floorplan on bad inputs PASS; hand-off views PASS; Gray buses
PASS; SLVT share PASS; check-scan FAIL: the partition's three chains
shifted as predicted and every SE reached scan_en, but the top's shift
simulation passed its 900 s limit, with the machine running the two top
sign-off runs and a CI run beside it; four-state simulation PASS; idle
power PASS, 7.7% of the workload's; flat timing PASS, func setup +19.4 ps
and shift setup +161.7 ps at SS, func hold +8.0 ps and shift hold +13.7
ps at FF, where the shift figures cover only the registers outside the
clock gates (the case value of scan_en on each gate's SE stopped the clock
in OpenSTA); clock tree PASS, core_clk 420.1 to 493.7 ps at SS (skew 73.6 ps,
insertion 493.7 ps) and 247.9 to 297.1 ps at FF (skew 49.2 ps). The chain
ended at 04:29, 6 h 42 min after its start, with make's error for its two
FAIL steps.

rel11_check_scan_rerun: ``make check-scan`` run again in the same clone
at 03:33, beside the top's release run and a CI run, passed in
17 min 55 s::

   PASS  scan shift orust_lane: 3 chains shift as predicted, SDFH inversion included
   PASS  scan enable orust_lane: the SE pins of all 2769 scan flops reach scan_en through 10 buffers at most, with no inversion
   PASS  scan shift orust_pcs: 21 chains shift as predicted, SDFH inversion included
   PASS  scan enable orust_pcs: the SE pins of all 8775 scan flops reach scan_en through 23 buffers at most, with no inversion

The 900 s limit is the script's own and was not changed; a build run
beside other heavy work can again pass it.
