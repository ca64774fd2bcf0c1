.. ============================================================================
.. release_1_2.rst : release 1.2, the repaired RTL from a clean clone
.. ============================================================================

=====================================================
Release 1.2: the Repaired RTL from a Clean Clone
=====================================================

Release 1.2 is commit a864380. Both levels end SIGNOFF PASS with
``--release`` on what one ``make signoff`` in a fresh clone of commit
ee2feef built (runs rel14_lane_release and rel14_top_release). The commits after
ee2feef change ``signoff/pending``, ``runs/signoff.csv``, records,
documents and pictures only; the clone was at a864380 for the top's release
run.

Runs
====

- rel14_release_stopped: ``make signoff`` in a fresh clone of commit
  e6a748d, started at 23:38 and stopped at 00:01 in the top's tree stage,
  once the synthesis change below was made. Nothing of it is used.
- rel14_make_signoff: ``make signoff`` in a fresh clone of commit ee2feef
  with an empty build folder, the pinned thread counts of every stage and
  4 sign-off jobs, 00:02 to 01:56.
- rel14_early_grt: ``make top-grt`` in a second clone of ee2feef whose
  build folder held a copy of the partition's build of run
  rel13_make_signoff, started beside rel14_make_signoff to read the top
  at global route about 10 minutes early.
- rel14_top_record: ``signoff run signoff/orust_pcs.toml -j 4 --record``
  on the top that rel14_make_signoff built, with the clone at ca8dc5f (the
  rtl row out of ``signoff/pending``).
- rel14_lane_release: ``signoff run signoff/orust_lane.toml -j 4
  --release`` on the partition that rel14_make_signoff built, beside
  rel14_top_record.
- rel14_top_release: ``signoff run signoff/orust_pcs.toml -j 4 --release`` on the
  same top, with the clone at a864380.

The Change
==========

Commit ee2feef gives the 68 flops that fine synthesis rebuilds under
generated names (64 of the flit store's gap table, 4 of the FEC syndrome's
stage word) their register names after ABC has mapped the logic, so that
the mapping is unchanged (``runs/rtl_names.rst``). The gap table flops
then also match the correction table's seed pattern and join its fence
(3,704 registers and gates and 8,383 cone cells, 1,776.7 um2; the fence
grew from 48.7 x 61.6 um to 48.7 x 62.6 um).

The Partition
=============

Every stage of the partition came out byte for byte equal to the earlier
build's (runs rel12_lane3 and rel13_make_signoff): 1_synth.v, 4_place.odb,
5_route.odb, 6_final.odb, 6_final.v and the Liberty views were compared
by SHA-256. The make chain's partition sign-off and rel14_lane_release
both end SIGNOFF PASS, 28 passed: setup +22.7 ps at SS (shift +33.6 ps),
hold +9.5 ps at FF, power 5.77 mW, IR drop 0.39%, clock pin slew 31.1 ps
at TT, mutants 27 of 30 and 17 of 20 by the design's own bench. The PIPE
pin step: setup +268.1 ps and hold +56.6 ps at SS, setup +396.0 ps and
hold +24.9 ps at FF.

The Top
=======

The top's databases from synthesis through global route (1_synth.v,
2_floorplan.odb to 5_1_grt.odb) are byte for byte those of run
rel14_early_grt.

- Synthesis: 38,118 cells, the same cells on the same nets as the
  netlist of run rel13_make_signoff; 68 flops renamed.
- Tree stage: core_clk 432.3 to 502.0 ps at SS (skew 69.7 ps), about
  40 ps earlier than in run rel13_make_signoff (473.0 to 546.1 ps).
- Global route: 0 overflow; 1,273 hold buffers in the 15 ps pass and 13
  in the 25 ps pass; setup +30.1 ps at SS, hold +10.3 ps at FF.
- Detailed route: 0 violations after 8 iterations (13,867, 2,222, 1,406,
  52, 2, 1, 1, 0), 36 min 50 s on 12 threads, peak 20.2 GB.
- Routed repair: on the extracted layout setup +24.4 ps at SS and hold
  +3.9 ps at FF; one hold buffer (u_flit_output.u_crc_check.stage_data[152]
  SI), 12 nets routed again, 10 of them cut inside their own pins, 0
  violations in 7 min 42 s; hold +7.7 ps at FF after it; 387,935 um::

     eco: 1 cells new or changed (1 added), 0 removed, 2 nets touched
     eco: 12 nets to route again, 10 of them for wires split inside their own pins
     eco: incremental route, 12 nets routed again, 0 violations, 7 min 42 s

Sign-off of the Top
===================

The make chain's sign-off ended SIGNOFF FAIL, 29 passed, on the record
alone: the cell area, 6,674.1 um2, lay 3.2% under the row that run
rel13_top_record had written for the layout before (6,898.1 um2, within
138). The rtl check passed under its pending row::

   PASS  rtl          7 of 7 items passed, 2041 s
           note: not a full proof: 95 of 27530 compare points rest on 20000 random cycles (...)
           note: nothing fails under the pending row orust_pcs:rtl in signoff 1.6d: remove the row if its fault is mended
   FAIL  record       15 of 16 items passed, 0 s
           fail cell_area_um2: 6674.1, recorded as 6898.1 (within 138)

Setup +24.4 ps at SS (func, u_flit_store.head_slot_q[1] to
head_entry_q[47]) and +181.3 ps (shift), hold +7.7 ps at FF in both modes
(the repair's SI pin), core_clk skew 61.9 ps, port skew 28.1 ps at SS,
clock pin slew 42.2 ps at TT, IR drop 1.09% on VDD and 1.36% on VSS,
power 69.06 mW, 0 DRC and 0 router violations, mutants 27 of 30 and 18
of 20 by the design's own bench (survivors 15, 22, 107, 108), coverage
99.8% of lines and 99.1% of branches. The worst hold at the PIPE ports is
+38.5 ps at FF (pipe1_rx_valid).

The rtl row was then removed from ``signoff/pending`` (commit ca8dc5f),
and rel14_top_record wrote the top's row of runs/signoff.csv.

rel14_top_record ended SIGNOFF PASS, 29 passed (record not applicable in
a recording run), with the same figures, rtl 7 of 7 again::

   PASS  rtl          7 of 7 items passed, 2066 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS orust_pcs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its row was committed as a864380, and the clone was brought to that
commit for the release run.

The release run rel14_top_release then ended SIGNOFF PASS, 30 passed,
lock and record among them, with the same figures::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1540 s
   PASS  mutants      2 of 2 items passed, 1654 s
   PASS  rtl          7 of 7 items passed, 1675 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS orust_pcs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI (``bash .ci/run`` in a clean clone of a864380 with an empty HOME, run
ci_rel14) passed in 24 min 27 s.

Own Checks
==========

All pass but the top's floorplan check, which fails on the outline alone
(1.09 : 1, a listed miss), as before:

- floorplan: partition 58.7%, top 53.2% at the scan stage; channels 6.576
  to 6.624 um; 697 top pins on their sides, 272 lane pins under their
  partitions.
- hand-off views and read-back of both levels.
- Gray buses: every bit at most 136.4 ps, each bus within 47.3 ps.
- SLVT share: partition 4.1% of 13,997 cells, top 0.0% of 41,759.
- scan: 21 chains at the top and 3 in the partition shift as predicted;
  every SE reaches scan_en through buffers alone.
- four-state simulation: no control output unknown.
- idle power: 7.8% of the workload's (4.013 of 51.163 mW).
- flat timing: func setup +24.4 ps and shift setup +148.2 ps at SS, func
  hold +5.2 ps and shift hold +7.7 ps at FF, 19,967 registers timed.
- clock tree: rx_clk insertion 202.6 ps from the partition pin, skew 46.7
  ps; core_clk 393.5 to 486.6 ps at SS (skew 93.0 ps against 100), 231.5
  to 298.0 ps at FF (skew 66.5 ps). The earliest sinks are the FEC
  correction's output registers, the latest u_lane2's write pointer
  synchronizers.
