.. ============================================================================
.. mutants_survivors.rst : control mutants left by the repaired RTL
.. ============================================================================

========================================
Control Mutants Left by the Repaired RTL
========================================

Runs
====

- survivors_cov: ``signoff run signoff/orust_pcs.toml -j 3 --only
  design,bench,coverage`` with the extended skp run and the new flush_skp
  run.
- survivors_lane_mut: ``signoff run signoff/orust_lane.toml -j 3 --only
  mutants``, same sources.
- survivors_top_mut: ``signoff run signoff/orust_pcs.toml -j 3 --only
  mutants``, same sources.

The RTL is unchanged. Each catch below was first shown on a scratch copy of
the RTL with the mutant written by hand into the named lane alone.

Cause
=====

The partition's check on the repaired RTL (lane_mut_final) left two control
mutants in u_lane0, and the top's check two more::

   102  rtl/eb_write.sv:106       flush stuck at 0 in '!flush' (accept)
   105  rtl/eb_read.sv:98         SKP compare stuck at 0 (skp_after)
   108  rtl/block_aligner.sv:143  '!idle_close' stuck at 1 (restart)
   110  rtl/os_detector.sv:157    'aligned_valid && resync' stuck at 1 (framed)

Mutant 105 clears the look-ahead SKP flag of one buffer entry (entry 17 in
the netlist's unrolled read mux), so a read that steps onto a SKP word in
that entry in consecutive read cycles does not add. The first SKP word of a
set in entry 17 only moves the add to the second SKP word, and the words
read are the same. The add is lost only when the read-side fill first
falls below EB_LOW between the two SKP words of a set whose second word is
in entry 17. It then comes one set later. At the ports this shows only as
SKP_ADDED counting that add one set late, which the one word of pointer
sampling (specification, 8.1) also allows, or as an underflow if the next
interval drifts by its worst case. The design's bench sees neither the
entry nor the fill, so none of its runs can aim at that set, and the
mutant survives. The partition bench's run skp_low (``runs/skp_low.rst``)
sets the fill at a SKP set, but aims at no entry, runs outside sign-off's
mutant check and was not run against this mutant.

The skp run never required an add of lane 0 at all, because lane 3 was its
latest lane in both phases. The slow phase now has lane 0 latest. This
catches the compare stuck at 0 on every entry (a wider fault than mutant
105), but not mutant 105 itself.

Mutant 102 lets the write side accept words while it is in flush. The
pointers and the writing flag still clear, so no wrong word is read. The
first SKP word of a set that reaches the write side in the first cycles of
a flush is still dropped, though, because the synchronized read pointer is
then the old one and the fill looks high. SKP_DROPPED counts it. No run
compared SKP_DROPPED across a flush.

Mutant 108 raises aligned_restart two rx_clk cycles after an EIEOS found in
the cycle in which idle_close is high. That same edge clears block lock, so
aligned_valid is low in the cycle that carries the restart, whether the
gate closes at once or passes further edges. The detector updates its
framing and tags only with aligned_valid, so the restart is lost and no
port can differ. It is not observable.

Mutant 110 keeps the framing across a width change. It was reported by a
check of the top that ran before the training run gained its width change
while TS1 sets run. With the mutant in u_lane1 alone that run now fails
with ``CHECK unexpected error flag 0``, since lane 1 writes the TS1 sets
that the other lanes drop and overflows in WAIT.

Fix
===

The slow-clock segment of the skp case wakes with lane 0 four words late,
and run_skp judges the fast phase with lane 3 as the latest lane and the
slow phase with lane 0.

The new run flush_skp, in the fourth extra bench of both levels, runs x1 on
lane 0 with rx_clk at 1005 ps. Three trn_flush pulses land 6, 4 and 2 ns
before a SKP set on lane 0's pins, each after lane 0 has added SKP words,
so its write-side fill is far below EB_HIGH (specification, 8.4). The lane
pauses one chunk behind the set until SKP_DROPPED has been read again, and
lane 0's count must not change. It simulates 12 us in under a second.

Results
=======

The bench results on a scratch copy of the RTL with each mutant are listed
in the following table.

=======  ==============  ==========  ====================================================
mutant   scratch copy    run         result
=======  ==============  ==========  ====================================================
102      lane 0          flush_skp   ``CHECK lane 0 SKP words dropped across flush 1:
                                     expected 0, seen 1``, BENCH FAIL
105      lane 0, entry   skp         BENCH PASS, SKP_ADDED and SKP_DROPPED as on the RTL
         17 alone
105      lane 0, every   skp         ``CHECK unexpected error flag 1`` (err_underflow),
         entry                       flits 719 to 723 lost, BENCH FAIL
110      lane 1          training    ``CHECK unexpected error flag 0`` (err_overflow),
                                     BENCH FAIL
108      lane 0          all 29      BENCH PASS
=======  ==============  ==========  ====================================================

The partition's check (survivors_lane_mut) then caught 102 by flush_skp and
left 105. It caught 27 of 30 mutants (one more proved equivalent) and 18 of
20 control mutants, 90% of each, with the older survivors 9, 22, 29 and 96.
By the design's own bench alone the control figure stays at 85%, because
flush_skp stands in an extra bench::

   102,control,caught,orust_pcs_tb.test=flush_skp,"rtl/eb_write.sv:106: ..."
   105,control,survived,,"rtl/eb_read.sv:98: ... in the logic of u_read.skp_after"

The top's check (survivors_top_mut) caught 110 by the training run and
left 108. It caught 28 of 30 mutants and 18 of 20 control mutants (one
more proved equivalent), all by the design's own bench, with the older
survivors 15, 22 and 107::

   110,control,caught,test=training,"rtl/os_detector.sv:157: ..."

On the RTL itself survivors_cov passed design 14 of 14, bench 20 of 20 and
coverage 3 of 3 (lines 99.8%, branches 99.1%), with every run of the four
benches at BENCH PASS.
