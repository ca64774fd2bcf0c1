.. ============================================================================
.. rtl_names.rst : flop names through synthesis, and the rtl check
.. ============================================================================

=======================================================
Flop Names Through Synthesis and the Sign-off rtl Check
=======================================================

Runs
====

- top_rtl_names: ``make top-gds`` in the working build with commit d858d45,
  which named in synthesis the 68 flops left unnamed before, and gave the
  core_clk control inputs 25 ps more hold margin at global route. Stopped
  at global route after the tree stage's reports were read.
- rtl_names_scan and rtl_names_place: ``signoff run signoff/orust_pcs.toml
  -j 1 --only rtl`` (sources of commit d858d45) with the scan-stage and the
  placement-stage database of top_rtl_names standing as the final one, each
  in a folder of its own.
- lane_signoff_names: ``signoff run signoff/orust_lane.toml -j 4 --record``
  in the working tree at commit d858d45.

Which flops were unnamed
========================

Synthesis names each flop after its register before flattening. A probe of
the synthesis script, with the selection of unnamed flops written out after
each step, found the 68 unnamed flops created by ``synth -run fine:``: the
fine flop mapping slices two registers again into new cells, 64 bits of
the flit store's gap table and 4 bits of the FEC syndrome's stage word.
Commit d858d45 renamed them after the register bit that each drives, right
after that step, and no flop of the top's netlist was then unnamed. The
lane's netlist came out byte-identical (the lane has no such flop).

What the rtl check gave
=======================

===================  ================================  ======================================
database             flops unnamed in synthesis (68)   every flop named (commit d858d45)
===================  ================================  ======================================
placement (4_place)  PASS, 7 of 7 (run rtl_bisect)     fails: 21 RTL and 9 netlist registers
                                                       without a partner (rtl_names_place)
scan (4_1_scan)      FAIL, 30 and 18 without a         fails: 21 and 9 without a partner, 96
                     partner (run rtl_bisect)          registers differ (rtl_names_scan)
===================  ================================  ======================================

The check's own lines on the named scan-stage netlist::

   OPEN  rtl          4 of 6 items passed, 443 s
           fail registers: 96 of 8732 registers' next states differ from the RTL: trn_eq_phase, u_apb_registers.flit_count[0], ...
           fail macros: 7 of 888 macro inputs differ from the RTL: u_lane3/cfg_lane_num[0], ...
           note: compared only with scan_en = 0
           note: 21 registers of the RTL have no partner: u_deskew_control.width_q[0], active_logical[2], u_deskew_control.dwell_q[3], ...
           note: 9 registers of the final netlist have no partner: u_deskew_control.cfg_width[0], u_deskew_control.cfg_width[1], u_deskew_control.dwell_q[0], ...

Its points.txt lists u_deskew_control.dwell_q[0] to [4] both as "only in
the RTL" and "only in the final netlist": registers of the same name on
both sides left unpaired. The names did not fix the check; with them it
fails on the placement-stage netlist as well, which passed before.

Reading: the check's verdict changes with the SI wiring, which its own hold
of scan_en at 0 takes out of the function (run rtl_scan_si_self), and with
flop names, neither of which changes the function. Equivalence of the
final netlist with the synthesized one passes in every sign-off run, with
scan_en at 0. The row orust_pcs:rtl in signoff/pending now starts with
'tool:'. What stands in: the equivalence check, the rtl check's pass on the
placement-stage netlist of the current layout (run rtl_bisect), and the
scan check's new enable trace, which fails unless every scan flop's SE
reaches scan_en through buffers alone (commit 229ad65; bad-input case
scan_reset_enable).

The rebuilt tree (top_rtl_names)
================================

The names changed the netlist's order, and placement came out slightly
different (core_clk setup +7.6 ps against +8.1 ps at placement). The tree
stage then gave a much later and wider core_clk tree (the stage's own
arrival report, SS, propagated clocks on placement parasitics):

==================  ================================  ==========================
core_clk sinks      layout kept (run top_macro_leaf)   top_rtl_names
==================  ================================  ==========================
registers           455.2 to 539.2 ps (84.0 ps)        525.2 to 606.9 ps (81.7 ps)
flit store macros   481.8 to 499.9 ps                  565.6 to 612.2 ps
partitions          495.0 to 506.4 ps                  462.9 to 493.3 ps
all sinks           455.2 to 539.2 ps, skew 84.0 ps    462.9 to 612.2 ps, skew 149.3 ps
==================  ================================  ==========================

Skew (100 ps) and insertion (595 ps) were both missed, so the run was
stopped at global route. The launch clock path of datapath_enable_q (the
datapath gate's enable register, on the ungated tree) was read on both
tree-stage databases with placement parasitics: in both, core_clk passes
12 delay buffers (about 300 ps) that balance the ungated registers against
the gated datapath tree, and the register's clock arrives at 501.5 ps on
the kept layout and at 557.8 ps in this run, where one chain buffer drives
a 24 fF wire (69.6 ps) and the leaf has an added balancing buffer
(44.3 ps). Why the gated tree that the chain follows came out later was not
found; the tree's sensitivity to a small change of placement is listed as
a weakness (review T14).
Commit 5777d9f reverts both changes, so that the flow again builds the
layout kept (macro-leaf top, runs top_macro_leaf to
top_macro_leaf_route), whose stage databases and input hashes were
restored in the working build. The input hold margin waits for the next
rebuild of the top.

Partition (lane_signoff_names)
==============================

SIGNOFF PASS, 27 checks passed, and ``--record`` left runs/signoff.csv
unchanged: the partition's figures repeat exactly (setup +27.9 ps, hold
+9.1 ps, power 5.69 mW, die 3,854.4 um2).

Names Given After Mapping
=========================

On the repaired RTL's layout of run rel13_make_signoff the rtl check
failed again (trn_eq_phase[0], 115 registers and 7 partition inputs; run
rel14_rtl_retry repeated it exactly). The same 68 flops still had
generated names. Runs of ``signoff run signoff/orust_pcs.toml --only
rtl`` in scratch clones, each with a synthesized netlist read unplaced
into OpenROAD as the top's database:

==================  ==============================================  ====================
run                 netlist                                         rtl check
==================  ==============================================  ====================
rtl_names_before    the synthesized netlist of record, 68 flops     OPEN, 3 of 6 items:
                    with generated names                            trn_eq_phase[0] and
                                                                    [1], 115 registers,
                                                                    7 partition inputs
rtl_names_prefix    the 68 flops renamed right after fine           PASS, 7 of 7
                    synthesis and opt -purge
rtl_names_after     names worked out on a copy of the design and    PASS, 7 of 7
                    given after ABC (commit ee2feef)
==================  ==============================================  ====================

Renamed right after fine synthesis, the cells are stored in another
order, and ABC maps the logic differently: 38,243 cells against 38,118,
and 116 LVT XNOR2 cells where there were 1,373. Commit d858d45 renamed
them at nearly the same point (just before opt -purge); whether its
netlist was mapped differently too was not measured. Commit ee2feef
therefore leaves the design untouched up to the netlist: it saves a copy,
renames the flops in that copy by the same ``rename -wire``, reads each
flop's new name back through an attribute, and gives the names to the
original cells just before ``write_verilog``. The top's netlist then
holds the same cells on the same nets as the netlist of record (a
comparison of cell type and pin connections, instance by instance); only
the 68 flop names, and the generated names of 267 ties and port buffers
written after them, differ. The partition's netlist comes out byte for
byte the same: its three rebuilt flops are the block_kind state that the
FSM pass re-encodes, which has no register of the RTL to be named after
and keeps its generated names. Any other flop that gets no register name
stops synthesis; before the FSM case was allowed, that stop came on the
partition's three flops.

The flop names also let the correction table's seed pattern, which names
gap_table, take the 64 gap table flops into the table's fence: 3,704
registers and gates and 8,383 cone cells, 1,776.7 um2 (3,640, 8,151 and
1,736.9 um2 before).

On the layout built from commit ee2feef (run rel14_make_signoff) the rtl
check passed, 7 of 7, with 95 of 27,530 compare points resting on 20,000
random cycles, and the command reported that nothing failed under the
pending row, which was then removed. The earlier readings above stand as
they were measured: the check's verdict had followed SI wiring and flop
names before, and whether a later layout could fail it again with every
flop named is not known.
