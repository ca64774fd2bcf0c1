.. ============================================================================
.. top_mirroring_repeat.rst : why two builds of the top differed
.. ============================================================================

===========================================
Repeatability of the Top's Placement Stages
===========================================

Two builds of commit bc60a9b gave top placement databases that differed in
6 bytes and tree-stage databases that differed in 9, and their routes
differed from there (record "Release 1.0: make signoff from a Clean
Clone", section The top). These runs find the command that differs, show
it on the smallest case, and check the flow without it.

Runs
====

Every run starts from the release build's databases of commit bc60a9b and
runs in a folder of its own, with the partition views of the same build.
The machine was shared throughout, with a load average of 7 to 28 from
other work, so no run was alone on it.

- repeat_place: the placement stage three times from the grid database
  (``3_pdn.odb``), with a copy of place.tcl that writes a database after
  each command below. Runs a and b one after the other, run c beside a
  tree stage (repeat_cts run c) as load.
- repeat_cts: the tree stage three times from the scan database
  (``4_1_scan.odb``), instrumented the same way. Runs a and b one after
  the other, run c beside repeat_place run c.
- mirror_heap_case: ``mirror_case.tcl`` (in ``top_mirroring_repeat/``) on
  the databases that repeat_place and repeat_cts wrote just before
  optimize_mirroring, one thread, once for each setting of HOLES.
- repeat_place_fix, repeat_cts_fix: the committed place.tcl and cts.tcl
  without optimize_mirroring, three times each, runs a and b one after
  the other and runs c side by side. A fourth placement, run d, was the
  load beside repeat_grt_fix run c.
- repeat_scan_fix: the scan stage twice on the database of
  repeat_place_fix run a, in folders with names of different length.
- repeat_grt_fix: the global route stage three times on the database of
  repeat_cts_fix run a, runs a and b one after the other, run c beside
  repeat_place_fix run d.

What differed
=============

Each database written after a command was compared with ``cmp`` against
the same database of run a. Every command before optimize_mirroring gave
equal bytes in all three runs, loaded or not, and optimize_mirroring gave
other bytes in three of the four comparisons. The placement stage's steps
compare as follows.

=================================  ==========  ==========
placement stage, after             run b       run c
=================================  ==========  ==========
scan flop swap, port buffers       equal       equal
global_placement                   equal       equal
repair_design                      equal       equal
repair_design, scan and test nets  equal       equal
detailed_placement                 equal       equal
repair_timing -setup               equal       equal
detailed_placement                 equal       equal
optimize_mirroring                 6 bytes     3 bytes
4_place.odb                        6 bytes     3 bytes
=================================  ==========  ==========

Run a wrote the working build's ``4_place.odb``, run b the release's and
run c that of run top_repeat_place, all three byte for byte. The tree
stage's steps compare as follows.

=================================  ==========  ==========
tree stage, after                  run b       run c
=================================  ==========  ==========
clock_tree_synthesis               equal       equal
leaf split                         equal       equal
detailed_placement                 equal       equal
leaf balancing                     equal       equal
repair_design                      equal       equal
repair_timing -setup               equal       equal
repair_timing -hold                equal       equal
detailed_placement                 equal       equal
leaf balancing                     equal       equal
repair_timing -hold                equal       equal
detailed_placement                 equal       equal
optimize_mirroring                 3 bytes     equal
=================================  ==========  ==========

The tool's own lines show the difference only as a count. The working
build, the release and repeat_cts runs a, b and c printed::

   working build   [INFO DPL-0020] Mirrored 15617 instances   HPWL after 346793.4 u
   release         [INFO DPL-0020] Mirrored 15618 instances   HPWL after 346793.7 u
   repeat_cts a    [INFO DPL-0020] Mirrored 15618 instances   HPWL after 346793.7 u
   repeat_cts b    [INFO DPL-0020] Mirrored 15617 instances   HPWL after 346793.7 u
   repeat_cts c    [INFO DPL-0020] Mirrored 15618 instances   HPWL after 346793.7 u

Run c of the tree stage wrote the release's ``4_2_cts.odb`` byte for byte,
and run b a database that matches neither build. Run a stopped at its
first report, after its last step database, because its folder had no
reports folder. The differing bytes are each a cell's orientation and
origin. In the placement databases they are the same two neighbours as
between the release and the working build, an AOI21 and the flop that it
feeds (``_42445_`` R0 or MY,
``u_flit_output.g_entry[5].entry_q[128]`` R180 or MX), and in run c a
NAND2 (``_40712_``). In the tree databases they are the release's three
cells (``_43339_``, ``u_flit_output.port_q[72]``, ``hold5636``) and a
fourth hold buffer (``hold5640``).

Cause
=====

optimize_mirroring collects its candidates from the nets in order of
falling bounding-box size and tries them one by one, keeping a flip when
the wire length of the cell's nets does not grow. A flip changes the boxes
of the nets that later candidates see. The nets are taken from a hash
table keyed by the net's address, so nets of equal size come in an order
that follows where the nets lie in memory. The thread count does not
enter, and the release's tree stage differed with the command on one
thread. What moves the nets between two runs of one stage was not traced.
The stage's multi-threaded commands are the likely source, because one
script in a fresh session lays the nets out alike every time (HOLES=0
below).

mirror_heap_case shows it on one thread, without other load. The script
leaves HOLES blocks of 4 to 64 kB allocated and every second one freed,
reads the database, prints a digest of the nets' addresses relative to the
first net, and runs optimize_mirroring with its debug lines, which list
the candidates in the order tried::

   HOLES=1500 DB=steps/06_detailed_placement.odb OUT=case.odb \
     openroad -no_init -no_splash -threads 1 -exit mirror_case.tcl

Its output databases compare byte for byte with the stages' own databases
after optimize_mirroring. The candidates were the same 37,053 cells in
every placement case, in another order whenever the net digest changed.
The placement cases, on the database of repeat_place run a before
optimize_mirroring, gave these results.

=====  ===========  ========  ==========================================
HOLES  net digest   mirrored  database against HOLES=0
=====  ===========  ========  ==========================================
0      d738fb67     14,086    equal, in two runs
250    d738fb67     14,086    equal
500    c7c2e1d2     14,086    6 bytes
1,000  357430b9     14,086    6 bytes
1,500  53a18ff9     14,085    9 bytes, equal to repeat_place run b's
3,000  325ab926     14,085    3 bytes, equal to repeat_place run a's
4,000  14662cbc     14,085    9 bytes, equal to repeat_place run b's
6,000  5dccd3cf     14,085    3 bytes, equal to repeat_place run a's
=====  ===========  ========  ==========================================

The tree cases, on the database of repeat_cts run a before
optimize_mirroring, gave these results.

=====  ===========  ========  ==========================================
HOLES  net digest   mirrored  database against HOLES=0
=====  ===========  ========  ==========================================
0      edabfaf9     15,617    equal, in two runs
250    edabfaf9     15,617    equal
500    1f7a63c0     15,618    9 bytes
1,000  39ca3f5b     15,617    6 bytes
1,500  f61e937a     15,617    6 bytes
3,000  bbaa5219     15,618    3 bytes, equal to repeat_cts run a's
4,000  c01e4681     15,616    9 bytes
6,000  0ac40e84     15,616    3 bytes
=====  ===========  ========  ==========================================

The same database, the same command and one thread give four different
placements and seven different trees, each only by where the nets lie in
memory. Two sessions that lay the nets out alike agree, which is why a
stage often repeats. On the partition's scan database (release build)
optimize_mirroring gave the same result under every HOLES setting, with
the candidates in seven different orders. Its ties did not interact
there, and its stages have agreed in every build so far, but nothing
fixes the order.

Fix
===

The top's placement and tree stages no longer run optimize_mirroring.
Its choice did not last. Legalization sets every cell to its row's
orientation, so the scan stage's and the global route stage's
detailed_placement undid it. The orientations of the release build's
databases show this (cells other than taps and macros are never mirrored
after a legalization)::

   4_place.odb    R0 12,919  MX 12,711  MY 7,939  R180 7,840
   4_1_scan.odb   R0 20,029  MX 19,715  MY   846  R180   848   (1,692 taps, 2 macros)
   4_2_cts.odb    R0 13,176  MX 13,014  MY 8,731  R180 8,581
   5_1_grt.odb    R0 21,843  MX 21,472  MY   846  R180   848
   6_final.odb    R0 115,979 MX 115,090 MY  846  R180   848

Until then the mirrored pins did steer the next stage's first steps, so
the fixed flow's layout is not the release's from the scan stage on. The
scan database of repeat_scan_fix differs from the release's in the places
of 14 cells (10 buffers and 4 logic cells, each moved by at most
0.7 um or one row), and the tree and global route databases differ from
there. The tree stage's figures moved by at most 3.2 ps, as follows.

==============================  ===================  ===================
tree stage, placement RC, SS    release              repeat_cts_fix
==============================  ===================  ===================
core_clk setup                  +11.0 ps             +9.9 ps
core_clk hold, FF               +8.2 ps              +10.0 ps
core_clk sinks                  455.2 to 539.2 ps    457.6 to 542.4 ps
core_clk skew                   84.0 ps              84.7 ps
==============================  ===================  ===================

The first global route now sees no mirrored cells and is 1.1% longer,
while the stage's timing after its repair is as good as the release's.

==============================  ===================  ===================
global route stage              release              repeat_grt_fix
==============================  ===================  ===================
first route, wire               468,630 um           473,854 um
first route, vias               353,553              358,757
core_clk setup, SS              +9.4 ps              +10.5 ps
core_clk hold, FF               +4.0 ps              +7.0 ps
==============================  ===================  ===================

The partition keeps optimize_mirroring in its placement and tree stages.
The same hazard applies there, but the partition has repeated in every
build and changing it would change its signed-off layout.

Proof
=====

The fixed stages were compared with ``cmp`` on their output databases and
with ``diff`` on their reports. Runs a and b ran one after the other, and
runs c and d beside another stage. Placement runs a and b read an earlier
wording of the new comment in place.tcl and runs c and d the committed
one, so the script's size differed too. Every other run read the
committed scripts.

The four placement runs, two scan runs, three tree runs and three global
route runs gave these results.

=============  ==========================  =====================================
stage          runs                        result
=============  ==========================  =====================================
placement      a, b, c, d                  4_place.odb equal in all four,
                                           reports equal
scan           2, folder names of two      4_1_scan.odb equal, reports equal
               lengths
tree           a, b, c                     4_2_cts.odb equal in all three,
                                           reports equal
global route   a, b, c                     5_1_grt.odb equal in all three,
                                           reports equal
=============  ==========================  =====================================

Not checked
===========

The detailed route and the routed repair were not repeated, at about 1.5
and 1.25 hours a run on the shared machine. The release and the working
build started them from different databases, so their routes do not show
whether the detailed router repeats. The fixed flow has not been taken
through routing and sign-off, so its routed figures are not known.
Synthesis, the floorplan and the grid stage were not run again, since they
repeated in the release run. The partition was not rebuilt.
