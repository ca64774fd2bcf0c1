.. ============================================================================
.. top_icg.rst : root clock gate size, wide leaves, incremental global route
.. ============================================================================

==========================================================
Top Clock Gate Size, Split Leaves and Global-Route Repair
==========================================================

Runs
====

- top_fence_grt (rerun of the record in top_fence.rst, finished after the
  session that started it): ``make top-grt`` on the tree of run top_fence,
  with a fresh global route of the whole design after each repair round.
- top_icg: ``make top-cts`` with the datapath and flit output clock gates
  sized to ICGx4 before the tree is built, 8 threads; a TT probe of the
  clock pin slews on its database.
- top_icg_split: ``make top-cts`` as top_icg, with wide leaves split, and
  optimize_mirroring on one thread; TT probe as above.
- top_icg_grt: ``make top-grt`` on the tree of top_icg_split, two repair
  rounds on incremental routes. Round 1 took setup from -47.8 to -1.0 ps
  and hold at FF from -31.9 to +4.7 ps on its estimates; after its
  incremental route round 2 found setup -6.0 ps (17 endpoints) and hold
  -38.8 ps (206 endpoints, scan hops between flit output entries) and
  repaired them to +21.0 and -2.1 ps, and its incremental route then
  stopped::

     [ERROR GRT-0183] Net clknet_0_u_flit_store.g_row\[8\].row_clk: heap underflow during 3D maze routing.

- top_icg_grt1: ``make top-grt`` with one repair round.
- top_icg_route: ``make top-route`` on top_icg_grt1, 12 threads, stopped
  in iteration 1.
- top_icg_route2: the same with ``-drc_report_iter_step 1``, stopped in
  iteration 1 at 30% with 50,074 violations, as top_icg_route, once the
  density probes had found the cause.
- density probes: the placement script cut short at the points named
  below, on the grid-stage database, 3 threads, writing no database.
- top_pull, top_pull_cts, top_pull_grt: ``make top-grt`` from the
  floorplan with the fence fix, its placement, tree and global route.

Causes
======

Late datapath. The datapath's root clock gate, an ICGx1, stood about 90 um
from the roots of the two trees that it drives, which the tree builder
centres on their 2,775 sinks. On global-route parasitics its output slewed
125 ps at FF with 21.0 fF of load, and its own delay and that of the next
buffer put every datapath sink late. The latest sinks, flit output
registers, reached 621.3 ps at SS against the 595 ps insertion limit (run
top_fence). The probe lines, FF, run top_fence_grt's database::

      2   21.0  125.0   54.2  127.6 ^ u_clock_gate_datapath.u_icg/GCLK (ICGx1_ASAP7_75t_L)
      2   11.6   15.7   51.6  179.1 ^ clkbuf_0_datapath_clk/Y (BUFx12_ASAP7_75t_L)

Wide leaves. The flit output's six entry groups line the north edge, and
the builder's clusters of 20 under one leaf buffer spread up to 89 um
there (clknet_leaf_1 of entry 1: registers from x = 18.9 to 108.5 um).
The far registers slewed 67.5 ps at TT, 12 of 8,809 clock pins over the
60 ps limit (TT probe, run top_icg).

Fresh global routes. Run top_fence_grt's final report, written after a
fresh global route of the whole repaired design, gave core_clk setup
-88.8 ps at SS and hold -268.4 ps at FF. The hold path's capture clock
crossed 275 ps of wire on one flit output leaf net, at 824.8 ps of slew,
where placement parasitics gave 5.1 ps::

     20   76.5   23.1   34.5  357.9 ^ clkbuf_leaf_3_u_flit_output.g_entry[2].entry_clk/Y (BUFx8_ASAP7_75t_L)
                824.8  275.0  632.9 ^ u_flit_output.g_entry[2].entry_q[92]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

A fresh global route of that database in a session of its own ran for over
40 minutes in its overflow iterations and was stopped; the first global
route of the stage takes under 6 minutes.

Fixes
=====

- cts.tcl: a clock gate with more than 256 sinks is swapped to ICGx4
  before the tree is built (the datapath gate and the six flit output entry
  gates), so that the builder balances against its real delay.
- top_session.tcl, split_wide_clock_leaves: a leaf whose registers spread
  over more than 60 um (width plus height) is cut at its widest gap in x;
  the leaf buffer keeps one side and moves to its centre, and a copy of it
  on the same input net takes the other side. No stage is added.
- cts.tcl: optimize_mirroring runs on one thread (finding 6 of the
  closure review: two tree runs differed only in one hold buffer's
  orientation, which that command chose on 8 threads).
- grt.tcl: each repair round ends with its incremental route and no fresh
  route of the whole design follows.

Results
=======

Tree stage, SS, placement parasitics, except where marked TT:

================================  ============  ============  ==============
figure                            top_fence     top_icg       top_icg_split
================================  ============  ============  ==============
core_clk sinks, ps                534.7-621.3   446.4-526.0   446.4-526.0
core_clk skew, ps                 86.6          79.6          79.6
partition pins, ps                573.4-601.9   495.0-506.4   495.0-506.4
hold buffers, both rounds         1,532         1,234         1,257
setup after the tree, ps          +11.3         +7.1          +7.1
hold at FF after the tree, ps     +0.6          +0.6          +0.6
TT clock pin slew, worst, ps      67.5          67.5          53.5
TT clock pins over 60 ps          13 of 8,809   12 of 8,809   0 of 8,809
TT core_clk skew, ps              not recorded  65.2          65.2
================================  ============  ============  ==============

Split leaves: 24, all flit output entry leaves, 51.1 to 89.2 um wide.

Global route, run top_icg_grt1 (one round), SS setup and FF hold on
global-route parasitics:

================================  ==============  ===============
figure                            before repair   stage report
================================  ==============  ===============
overflow                          0               0
core_clk setup, ps                -47.8           -6.9 (TNS -24.9)
core_clk hold at FF, ps           -31.9           -38.8 (TNS -410.3)
core_clk hold at SS, ps                           -19.5
================================  ==============  ===============

The round inserted 169 buffers for slew, resized 101 cells for setup and
reached +20.0 ps setup and +4.7 ps hold at FF on its own estimates; its
incremental route moved the worst hold to -38.8 ps on scan hops between
flit output entry registers. The first global route took 6 min 24 s. What
remains goes to the routed repair stage.

Detailed route, run top_icg_route (12 threads): iteration 0 took
41 min 41 s and left 55,351 violations, about four times the 14,227 of the
earlier layout's route (run top_route). Iteration 1 stood at 50,074 at 30%
after 20 minutes, slower than iteration 0. The run was stopped and started
again with ``-drc_report_iter_step 1``, to find where the router struggles
(run top_icg_route2). That run repeated iteration 0 exactly (55,351
violations), but wrote no report after it, so the option was taken out
again and the violations' places are not known. The tool's table after
iteration 0::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1842      0   1231      0    147      0     71      0
   EOL                  0   1837      0   1435      0   1278      0    322      0     80      0     13
   Metal Spacing        5   1267      0   2859      0   1237      0    598      0    173      0     19
   Recheck              5   2851      0   2034      0    732      0    245      0     91      0     17
   Short                0   4740    385   3569    114   2530    115    684     18    394     12     33
   eolKeepOut           0   8460      0   4641      0   7180      0   1655      0    384      0     48

Cell density in the fence
=========================

The route's slow progress led to the cell density of the fenced table.
Cell area in 10 x 10 um bins, read from the placement database (run
top_fence's placement, unchanged since): the fence's members fill 68 to
97% of the bins along its edges (x 80 to 90 and 110 to 120 um, y 100 to
110 and 150 to 160 um) and 21 to 38% of the four bins at its centre (x 90
to 110 um, y 120 to 140 um), although the fence as a whole is at 66%
(1,984.7 of 3,005.1 um2 at placement, 69% after the tree). Probes on the
grid-stage database with the placement script cut short, 3 threads, not
installed, counting members in 5 x 5 um bins:

===========  ==========================================  ===========================
probe        placement steps                             members in a 5 x 5 um bin
===========  ==========================================  ===========================
gpl          global placement only                       about 80 to 120, even
gpl, dpl     global placement, legalization              about 85 to 105, even
repair       global placement, repair_design (588        106 to 155 at the edges,
             buffers, 337 adopted into the fence),       8 to 34 in the centre
             legalization
incremental  as repair, with an incremental global       equal to repair in every
             placement before legalization               bin
===========  ==========================================  ===========================

Legalization alone keeps the members even, and the ring appears once
repair_design's buffers are in and adopted. The incremental probe's counts
equal the repair probe's in every bin, so that incremental placement
changed nothing that the legalizer then kept. Two more probes found the
step:

- before legalization, after repair and adoption: members still even
  (about 80 to 126 a bin), with 57 members outside the fence, buffers that
  repair had placed by their loads and the adoption then made members;
- with those members first moved to the nearest point inside the fence
  (109 moved, counting those that only overlapped its edge), then
  legalized: members even, 82 to 111 in every bin that lies wholly
  inside the fence.

So the legalizer, given members outside their exclusive fence, reshuffles
the fence into the ring. adopt_table_cells now moves every member that
lies outside the fence to the nearest point inside it. This changes the
floorplan's script too (it sources the same file), so the whole top is
built again from its floorplan.

Run top_pull: ``make top-grt`` with that fix, 8 threads. Placement moved
109 members into the fence. Members' cell area in 10 x 10 um bins wholly
inside the fence: 62 to 69% in every bin at placement and at the scan
stage (68 to 97% at the edges and 21 to 38% at the centre before). Setup
at SS on placement parasitics: +8.1 ps after placement (+5.7 before),
-14.8 ps at the scan stage on the head slot to head entry read (-1.4
before). After the tree (8 threads, placement parasitics, SS): setup
-1.4 ps (TNS -2.3 ps), hold at FF +7.8 ps, core_clk sinks 455.2 to
539.2 ps (skew 84.0 ps), partition pins 495.0 to 506.4 ps, 26 leaves
split, 21 leaf balancing buffers (20 leaf nets, then 1), 1,309 hold
buffers.

Global route of the rebuilt top (run top_pull_grt, one round, 8 threads):

================================  ==============  ==============
figure                            top_icg_grt1    top_pull_grt
================================  ==============  ==============
first global route                6 min 24 s      49 s
global-route wire length, um      596,709         469,638
overflow                          0               0
setup before repair, SS, ps       -47.8           -14.1
hold before repair, FF, ps        -31.9           -12.6
stage report, setup SS, ps        -6.9            +4.9
stage report, hold SS, ps         -19.5           +25.2
stage report, hold FF, ps         -38.8           +4.7
================================  ==============  ==============

The round inserted 55 buffers for slew and 1,370 hold buffers and resized
54 cells for setup. The detailed route of this database was not started
in this session.
The dense ring is the likeliest cause of the route's violation count; it
stands from placement through the tree stage (all cells, 88 to 99% in the
edge bins at x 80 to 90 and 110 to 120 um of the tree database).
