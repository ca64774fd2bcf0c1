.. ============================================================================
.. top_pull_route.rst : detailed route and routed repair of the fenced top
.. ============================================================================

================================================
Fenced Top: Detailed Route, Repeat and Repair
================================================

Runs
====

- top_pull_route: ``make top-route`` on the global-route database of run
  top_pull_grt (flow of commit 1ae74b6, unchanged since), 12 threads.
- top_repeat: the tree stage and the global route stage run again in a
  separate folder on a copy of the same scan-stage database (commit
  89deb65), 8 threads each, and the databases compared byte for byte
  with the working build's.
- top_pull_eco: ``make top-eco`` on the routed database of top_pull_route.

Detailed route
==============

Tool lines, 12 threads, 1 h 33 min 36 s::

   iteration 0    15312 violations
   iteration 1     1878
   iteration 2     1138
   iteration 3       28
   iterations 4-6  12, 11, 11
   iteration 7        0
   Total wire length = 400036 um.
   Total number of vias = 458865.

The earlier fenced layout (run top_icg_route, members in a ring along the
fence's edges) left 55,351 violations after iteration 0; this layout,
with the members even inside the fence, leaves 15,312, close to the
unfenced layout's 14,227 (run top_route), and ends clean after the same
number of iterations.

Timing of the routed database before any repair, parasitics extracted
from it (the repair stage's first report, ``5_3_eco_before``)::

   core_clk     ss     max           5.8          0.0
   core_clk     ss     min          19.5          0.0
   core_clk     ff     min          -3.1         -3.1
   rx_clk3      ff     min          13.7          0.0

   u_input_register3.word_data[10]$_DFF_P_/SI  320.00  336.40  -16.40 (VIOLATED)
   u_flit_store.read_magnitude[14]$_DFFE_PP_/SI  320.00  323.39   -3.39 (VIOLATED)
   place3635/A                           320.00  321.20   -1.20 (VIOLATED)

So the global route stage's margins (20 ps setup, 15 ps hold) left setup
at +5.8 ps at SS after detailed routing, and one hold endpoint at -3.1 ps
at FF.

Repeat
======

Run top_repeat gave a tree database (``4_2_cts.odb``, 24,015,685 bytes)
and a global-route database (``5_1_grt.odb``, 45,184,537 bytes) equal
byte for byte to the working build's. With optimize_mirroring on one
thread the two stages repeat exactly from the same scan-stage database;
the earlier difference (one hold buffer oriented R180 in one run and MX
in another) is gone. Placement and the detailed route were not repeated
in this run.

Routed repair
=============

Run top_pull_eco (eco stage of commit 89deb65, 12 threads). The repair on
extracted parasitics inserted 4 buffers for slew and 10 hold buffers;
26 cells changed, 74 cells stood beside them, and 161 nets lost their
wires. The detailed route stopped at 70% of iteration 0::

   [ERROR DRT-1231] Pin u_flit_store.g_row\[57\].row_q\[7\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 234 DRT-1231

The stage's retry did not start: the Tcl error holds only the message id,
so the pin name was never found. The stage now runs each attempt under
``tee`` into a file of its own and reads the pin from there.

Run top_pull_eco2 (eco stage of commit e9418f5) repeated the repair
exactly (same counts) and stopped again on the same pin; its own lines::

   eco: DRT-1231 on u_flit_store.g_row\[57\].row_q\[7\]$_DFF_P_/SE (attempt 1), net net4445;
        net routed again by the repair: 0; cell changed by the repair: 0; cell at 122472 119610 MX
   eco: DRT-1231 on u_flit_store.g_row\[26\].row_q\[19\]$_DFF_P_/SI (attempt 2), net _04601_;
        net routed again by the repair: 0; cell changed by the repair: 0; cell at 116262 134730 MX

Attempt 2 stopped near the end of iteration 1 (2,601 violations after
iteration 0). Attempt 3 left 3,242 violations after iteration 0, 2,157
after iteration 1 and 2,097 after iteration 2; it was stopped there as
not converging (the route stage went from 15,312 to 1,878 to 1,138).

What was read, on the routed database: both pins belong to SDFHx1 scan
flops in the correction table, mirrored (MX), whose SE and SI pins
include an M2 strip across the cell (SE: 211 to 1229 in x of the
master). Neither net has a V1 via on the pin; each meets the pin on that
strip. A pin_access run on the unchanged routed database (3 threads,
733 s) changed no iterm's preferred access point, so the repair's
session does not move access points by itself. The router raises
DRT-1231 in a window that holds a net's pin but none of that pin's access
points. The likeliest cause is a kept wire that meets the strip in one
window while the pin's access points lie in the next; this is not
proven. The earlier layout's repair stopped the same way on an SI pin of
a table row flop (run top_eco).

Sign-off of the routed database
===============================

Run top_pull_route_signoff: a copy of the routed database of
top_pull_route as the repair stage's output, the final stage run on it
(3 threads) and the GDS streamed by hand with the Makefile's command, in
a separate folder; then ``signoff run signoff/orust_pcs.toml -j 4``
(sources of commit 89deb65). This measures the routed layout without the
repair. It is not the flow's chain.

Verdicts, tool's lines::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst u_input_register3.word_data[10]$_DFF_P_/SI 0.3364 ns (at most 0.32)
   OPEN  slack        43 of 45 items passed
         fail hold/func/FF: -0.002345 ns (at least 0), trn_flush to u_deskew_control.trn_flush_q$_SDFF_PN0_/D; 1 of 18360 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 70.375 ps (at most 60), u_flit_output.u_crc_check.out_data[54]$_DFF_P_/CLK; 2 of 8730 pins over
   PASS  design, size, structure, placement, crossings, lvs, grid, equiv,
         bench, coverage, power, routing, macros, parasitics, corners, ir,
         constrained, exceptions, sdc, gatesim

IR drop, static: VDD 0.90%, VSS 1.00% of 0.70 V.

The two slow clock pins sit on leaf clknet_leaf_46_datapath_clk_regs,
whose BUFx8 drives 20 flit output and flit store registers at x 44.8 to
55.2 um, y 178.5 to 184.7 um, and the clock pin of flit store macro
bank0_high (its model gives that pin 25 fF, against 0.49 fF for each
register's clock pin, 9.8 fF for the 20). The leaf splitter leaves nets
with a macro sink alone, so this leaf was not split. A leaf of its own
for each macro clock pin is the next step for this class.

Own checks on the same folder:

- check-clock-tree: core_clk sinks 415.0 to 507.1 ps at SS, skew
  92.1 ps, insertion 507.1 ps from the top pin (make_signoff: 144.2 ps,
  572.0 ps); at FF 244.0 to 306.2 ps, skew 62.1 ps. PASS at both.
- check-flat-timing: func setup at SS +5.8 ps, shift setup at SS
  +113.1 ps, func hold at FF -1.6 ps (FAIL, the same input path class as
  sign-off's hold miss).

=====================================  ==============  ======================
figure                                 make_signoff    top_pull_route_signoff
=====================================  ==============  ======================
setup, SS                              -37.8 ps        met
hold, FF                               -17.8 ps        -2.3 ps, 1 endpoint
clock pins over 60 ps at TT            799, 316.7 ps   2, 70.4 ps
port skew                              55.1 ps         met
scan inputs over 320 ps at SS          9, 361.6 ps     3, 336.4 ps
core_clk skew across hierarchy, SS     144.2 ps        92.1 ps
core_clk skew across hierarchy, FF     111.2 ps        62.1 ps
core_clk insertion, SS                 572.0 ps        507.1 ps
detailed route                         1 h 34 min      1 h 34 min
=====================================  ==============  ======================

The command's verdict line::

   SIGNOFF FAIL orust_pcs (not signed off): 23 passed; failed: rtl, levels, record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

- rtl::

     fail outputs: 1 of 327 outputs differ from the RTL: trn_eq_phase[0]
     fail registers: 99 of 8723 registers' next states differ from the RTL: trn_eq_phase, u_apb_registers.flit_count[0], ...
     fail macros: 7 of 888 macro inputs differ from the RTL: u_lane3/cfg_lane_num[0], ...
     note: 30 registers of the RTL have no partner: u_flit_store.gap_table[53], ...
     note: 18 registers of the final netlist have no partner: _63975_, _63980_, ...

  The input hashes of this run and of the passing sign-off of run
  top_route are equal for every RTL file, design.json and the
  synthesized netlist; that run compared 8,740 registers and proved all
  but 99 (left to random cycles, with 0 differences). equiv proves the
  final netlist equal to the synthesized one here (8,731 of 8,731
  registers), as before. The cause of the rtl failure is not found.
  Read from its list of points: 9 of the 18 unpaired netlist registers
  are among the 68 that synthesis leaves without an RTL name (such as
  ``_63975_``, present in the earlier netlist too); the other 9 carry
  names of RTL registers that are unpaired as well
  (``u_deskew_control.dwell_q[0]`` to ``[4]`` on both sides) or their
  hierarchical form (``u_training_control.trn_eq_phase[0]`` against the
  RTL's ``trn_eq_phase[0]``). So the check leaves unpaired some
  registers whose names match, and why is not known. Run
  top_pull_rtl_rerun (``signoff run ... --only rtl -j 2`` on the same
  folder) failed with the same lines in 582 s. Run rtl_old_layout
  (``signoff run signoff/orust_pcs.toml --only rtl -j 2`` in the working
  tree, whose final database is still the earlier layout of run
  top_route) passed, 7 of 7 items, with 99 points left to random cycles
  as before. The failure therefore comes with the netlist of the fenced
  flow, not with the sources or the command.
- levels: ``orust_lane: no run of its own has judged this GDS``; the
  separate folder has no sign-off run of the partition.
- record: cell area 6,593.1 against 7,241.7 um2, die 37,927 against
  39,738 um2, power 45.99 against 69.19 mW, setup +5.8 against -34.1 ps
  and two more differ from the figures recorded for the earlier layout;
  no run with ``--record`` was made.
