.. ============================================================================
.. mutants_misframe.rst : the assembler's misframe check under test
.. ============================================================================

========================================
The Flit Assembler's Misframe Check
========================================

Runs
====

- bench_misframe: ``signoff run signoff/orust_pcs.toml -j 2 --only bench``
  on the RTL with the extended errors run.
- mutants_misframe: ``signoff run signoff/orust_pcs.toml -j 2 --only
  mutants``, same sources.
- ci_misframe: ``signoff run signoff/orust_pcs.toml -j 2 --only
  lock,design,bench``, same sources.
- cov_misframe: ``signoff run signoff/orust_pcs.toml -j 2 --only
  coverage``, same sources.

The RTL is that of the release. Only the testbench, the reference model,
the generated vectors of the errors run and the specification's text
changed.

Cause
=====

Both release sign-off runs of the top kept one control mutant alive::

   99,control,survived,,"rtl/flit_assembler.sv:99: '!chunk_start' stuck at 0 in
   'is_flit ? (chunk_start != lead_first) : !chunk_start', in the logic of
   u_flit_assembler.misframed"

The term flags an ordered set read in RUN where a chunk word must stand. No
run produced one. Every lane frames its own chunks, so its words stay in
frame unless it loses part of a chunk. The lane events that lose words
raise flags of their own (err_lock, err_overflow, err_underflow), and these
flush the path before the damaged words are read. A first version of this
stage, with two idle cycles and no valid words and then an EIEOS at a new
bit offset, raised err_lock and no err_deskew. Electrical idle with no EIOS is the
exception, because the 16-cycle fallback clears block lock without an
error flag (specification, 3.6). With PIPE words still arriving while
pipe_rx_elec_idle is high, and the idle falling soon after the gate
closes, a lane loses only the end of the chunk in progress, too few words
to underflow, and locks again on the EIEOS that follows the flit.

Fix
===

The errors run gained a stage ahead of its last one. On every lane,
pipe_rx_elec_idle rises 11 PIPE cycles ahead of the cycle that completes
chunk word 3 of a flit and falls where the EIEOS after that flit starts,
18 or 19 cycles later, while words keep arriving. The lanes keep chunk words
0 to 2 and lock again on the EIEOS. A SKP ordered set and an EIOS follow,
then electrical idle that the bench holds, an idle exit and ten flits.

The reference model gives the words lost from the specification's figures
(one synchronizer edge and 16 cycles to the fallback, less the three input
stages, so words that input stage 1 takes 14 or more edges after the rise
are lost) and marks the cut flit as one that must be discarded (status bit
7). Its read-back of the lane streams checks that the flit is cut short,
and the bad-input case model_uncut_flit in tests/own_checks_bad.sh shows
that check failing when the idle is taken out. The specification now also
lists an ordered set read where a chunk word must stand as a deskew error
(4.3, 4.5, 4.8).

The bench checks, between the stage's triggers, exactly one err_deskew
pulse and no err_lock, err_underflow or err_overflow; that the cut flit is
never delivered; that the first flit stored after the flush carries
flit_gap; that trn_rx_idle stays low in the idle after the EIOS, because
the flush empties the lanes before the EIOS is read; and that every flit
after the idle exit is delivered.

On the RTL the misframe is taken at chunk word 3, on EIEOS word 0. With
mutant 99 built in, the errors run fails::

   [1514000] CHECK trn_rx_idle high after an EIOS that followed a chunk cut short
   [1634000] CHECK flit 83 lost
   ...
   [20000000] CHECK watchdog at 20000 ns, flit 105 of 112 delivered
   BENCH FAIL

Results
=======

The mutant scores before and after are given in the following table.

==========================  =======================  =======================
figure                      release_top              mutants_misframe
==========================  =======================  =======================
mutants, all                28 of 30                 28 of 30
mutants, control            18 of 20                 19 of 20
mutant 99                   survived                 caught, test=errors
==========================  =======================  =======================

release_top ran with --release, where only the design's own bench counts.
mutants_misframe ran without it, with the reset runs as a second bench, and
reports the same scores for the design's bench alone (93.3% and 95.0%).
The survivors left are mutant 15 (a reset synchronizer stage of a lane's
core reset that is never reset), mutant 22 (the datapath gate's closing
count, power only) and mutant 107 (the write address reset of eb_write,
cleared by the flush before any write).

bench_misframe and ci_misframe passed 20 of 20 items, every run with BENCH
PASS (74 s in ci_misframe), bench_cycles_per_flit 8. The errors run checked
85 flits and let 27 go as allowed, with error pulses 0 1 2 2 0 0 0
(overflow, underflow, deskew, lock, store full, CRC, FEC). The lock check
had nothing to compare in this checkout and gave N/A.
cov_misframe passed with 99.8% of lines (1,075 of 1,077) and 99.1% of
branches (445 of 449), as in the release and for the design's own bench
alone too.

Gate-level runs
===============

In run gate_errors_misframe the bench of this change was built outside
sign-off on the flattened netlists that the gatesim check of run
release_top wrote (the synthesized and the final netlist), with that
check's Verilator options, and the errors run was started from three
random starts and from all ones. All eight
runs ended BENCH PASS with the figures of the RTL run (85 flits checked,
27 let go, error pulses 0 1 2 2 0 0 0).

Not run
=======

The sign-off gatesim check itself, which needs the build's netlists, and a
release sign-off of the top were not run. The other eleven runs of the
design's bench were not repeated at gate level; their cases are unchanged.
