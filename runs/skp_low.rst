.. ============================================================================
.. skp_low.rst : the SKP add threshold in the partition bench
.. ============================================================================

============================================
The SKP Add Threshold in the Partition Bench
============================================

Runs
====

- skp_low_bench: ``make lane-bench`` in a clean clone of commit 3d91ef4
  with an empty build folder.
- skp_low_faults: ``make lane-bench-faults`` in the same clone, after
  skp_low_bench.
- skp_low_trace: the bench of skp_low_bench at EB_DEPTH 20, and the bench
  that skp_low_faults built on the faulted RTL, each run by hand with
  ``+test=skp_low +seed=25 +verbose``.
- ci_skp_low: ``bash .ci/run`` in a clean clone of commit 6d64478, empty
  HOME: passed; its bad-input step ran the three cases of the fault check
  below (53 passed, 0 failed).

The fault
=========

The read side adds a SKP word when it reads a SKP word of an ordered set
at a read-side fill below EB_LOW (4) and no word of that set has been
added (specification, 3.4 and 8.4). The one-line fault::

   rtl/eb_read.sv, line 117
   old: assign add     = ready && skp_here && (fill < EB_LOW) && !added_in_set;
   new: assign add     = ready && skp_here && (fill <= EB_LOW) && !added_in_set;

adds at a fill of exactly EB_LOW as well. Every test in CI passed with it
at EB_DEPTH 20. The design's bench and the partition's other cases stream
at a drifting rate, so the fill at a SKP word is never set by a run, and
an add one fill early is one that the sampling allowance of the
specification (8.1) also permits at the ports. No check compared the fill
at which an add came.

The run skp_low
===============

The run fixes the fill at each SKP word. It brings the link up, pauses
the write side, reads until the buffer underflows, so that it is empty,
and then writes one SKP ordered set (two SKP words and SKP_END) followed
by 0 to 5 flit words. With the write side paused, the read-side fill is
the number of words in the buffer, so word j of the set is read at a fill
of 3 + extra - j. The words are then read one strobe at a time, 1 to 6
core_clk cycles apart, and one strobe more must underflow. For each trial
the run checks:

- the words read before the buffer runs empty: 3 + extra, and one more
  where a word is added;
- the SKP words added: one with 0 or 1 extra words, none with 2 or more;
- the word of the set that carries the add: word 1 with 0 extra words,
  word 2 with 1.

Twelve trials a case, each extra count twice. The run needs bit offset 0:
at any other offset the aligner keeps the last word until the next valid
word (specification, 3.2), so a pause leaves it unwritten.
``make lane-bench`` has four cases of it:

=====  ========================================  ============================
depth  plusargs                                  why
=====  ========================================  ============================
20     test=skp_low,seed=25                      the depth of the fault
20     test=skp_low,seed=26,rx_ppm=-5600         slowest rx_clk of the range
24     test=skp_low,seed=27,rx_ppm=5600          fastest rx_clk
28     test=skp_low,seed=28,skew=8               the depth as built, skew 8
=====  ========================================  ============================

Output
======

skp_low_bench: 31 lines PASS (the three rejected depths and 28 cases,
the four skp_low cases among them). skp_low_trace on main, depth 20, seed
25, first six trials (the next six repeat them)::

   0 extra words: 4 words read, 1 added (last with word 1); expected 4 words, add with word 1 (0: none)
   1 extra words: 5 words read, 1 added (last with word 2); expected 5 words, add with word 2 (0: none)
   2 extra words: 5 words read, 0 added (last with word 0); expected 5 words, add with word 0 (0: none)
   3 extra words: 6 words read, 0 added (last with word 0); expected 6 words, add with word 0 (0: none)
   4 extra words: 7 words read, 0 added (last with word 0); expected 7 words, add with word 0 (0: none)
   5 extra words: 8 words read, 0 added (last with word 0); expected 8 words, add with word 0 (0: none)

The same on the faulted RTL::

   1 extra words: 5 words read, 1 added (last with word 1); expected 5 words, add with word 2 (0: none)
   CHECK 1 extra words: add with word 1 of the set, expected word 2
   2 extra words: 6 words read, 1 added (last with word 2); expected 5 words, add with word 0 (0: none)
   CHECK 2 extra words: 6 words read before the buffer ran empty, expected 5
   CHECK 2 extra words: 1 SKP words added, expected 0
   ...
   6 checks failed
   BENCH FAIL

skp_low_faults: all four cases end in BENCH FAIL on the fault, each with
the same six checks failed::

   PASS  add_at_low caught by EB_DEPTH 20 test=skp_low,seed=25
   PASS  add_at_low caught by EB_DEPTH 20 test=skp_low,seed=26,rx_ppm=-5600
   PASS  add_at_low caught by EB_DEPTH 24 test=skp_low,seed=27,rx_ppm=5600
   PASS  add_at_low caught by EB_DEPTH 28 test=skp_low,seed=28,skew=8

The fault check
===============

``make lane-bench-faults`` (tests/lane_bench_faults.sh) reads the faults
of tests/lane_bench_faults.txt, one to a line: name, file, line, old text,
new text and the cases. For each it copies rtl/, requires the line to
hold the old text, writes the new text, builds the partition bench on the
copy at the cases' depths and requires every case to end in BENCH FAIL.
A fault that passes a case, a line that does not hold the old text, a
fault that leaves the file unchanged, a failed build, a missing log and
an unparsed line fail the check. CI runs it after ``make lane-bench``.

The bad-input test of the own checks gives it three inputs that must
fail: the same comparison written as ``(EB_LOW > fill)``, which no case
can catch (four "not caught" lines); the fault on line 116, which does
not hold the old text; and a fault line without its cases.

What stays open
===============

- skp_low runs in ``make lane-bench`` alone, outside sign-off, so
  sign-off's mutant check does not run it.
- It sets the fill at bit offset 0 only, with the write side paused; the
  fill at a SKP word during streaming is still not checked by any run.
- It does not aim at a particular buffer entry, so it is not a test for
  mutant 105 (one entry's SKP compare, ``runs/mutants_survivors.rst``),
  and it was not run against that mutant.
