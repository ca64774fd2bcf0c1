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

Left, the routed top (203.6 x 186.3 um, M2 to M7) before its routed
repair, run `top_macro_leaf_route` (picture and GDS picture
`doc/images/orust_pcs_gds.png` made by the final and GDS stages of run
`top_macro_leaf_route_signoff`): four partitions along the south edge,
the flit store's two macro banks above them and the correction table
fenced between the banks. Right, the routed lane partition (44.3 x
86.9 um, M2 to M6).

## Status

The lane partition is signed off. Its whole sign-off run
(`build/signoff/orust_lane`, `signoff run signoff/orust_lane.toml --record`
on the sources of commit 2094f45, run `lane_signoff_shift_resets`, layout
of run lane_idle_exit_reroute, RTL of commit 4f5e2c7) ends in SIGNOFF PASS
with 27 checks passed, and its figures are in `runs/signoff.csv`. The lane
has not changed since.

The top is not signed off, and no `make signoff` has run on its current
layout. `make signoff` ran once from end to end, in a fresh clone of commit
9a4655d (run `make_signoff`, `runs/make_signoff.rst`): the lane ended in
SIGNOFF PASS, the top of that time (before the correction table was
fenced) in SIGNOFF OPEN, with setup -37.8 ps at SS, hold -17.8 ps at FF,
clock slew 316.7 ps on 799 pins at TT and 9 scan inputs over 320 ps.

The current top was built in the working build from its scan-stage
database onwards with the flow of commit 84e009a (runs `top_macro_leaf`
to `top_macro_leaf_route`, `runs/top_macro_leaf.rst`): each flit store
macro clock pin now has a copy of its leaf buffer to itself, and the
global route stage repairs the design rules with the scan controls free
and 35% slew margin. Global route: setup +9.4 ps at SS, hold +4.0 ps at
FF, no design-rule violation, no overflow. The detailed route ends with
0 violations after 5 iterations (15,041, 2,066, 1,148, 10, 0) in
1 h 24 min on 12 threads, 399,138 um of wire. Before its routed repair
the flow's report gives setup +15.8 ps at SS and one hold endpoint at
-2.0 ps at FF (the trn_flush input), and no design-rule violation.

The sign-off command ran on that routed database as it stands, before
the routed repair, in a separate folder (run `top_macro_leaf_route_signoff`:
`make -o build/orust_pcs/5_3_eco.odb top-gds` on a copy of the routed
database as the repair stage's output, then `signoff run
signoff/orust_pcs.toml -j 4`, sources of commit 84e009a, the partition's
sign-off run linked in). It is a measurement of the layout, not the make
chain. Verdict SIGNOFF FAIL, 24 checks passed:

- clocks and electrical pass on their figures (worst clock pin slew
  48.0 ps at TT against 60 ps, was 70.4 ps; port skew 38.1 ps; no pin
  over the 320 ps slew limit, was 3). They are marked failed only because
  `signoff/pending` still listed them for that run; the rows are now
  removed.
- slack, open: hold -1.2 ps at FF on 1 of 18,360 endpoints, the trn_flush
  input to its deskew control register. Setup +13.9 ps at SS (func),
  +186.0 ps (shift).
- rtl, failed: 40 RTL and 28 netlist registers without a partner, 100
  registers and 7 partition inputs reported different. The check passes
  on the placement-stage netlist and fails from the scan stage on; the
  same scan-stage netlist passes when every SI pin is connected back to
  its own flop (runs `rtl_bisect`, `rtl_scan_si_self`; review T13).
  Equivalence with the synthesized netlist passes.
- record, failed: its figures are those of the earlier layout (die
  39,738 um2, setup -34.1 ps); no `--record` run has been made for this
  layout.
- DRC, LVS (traced to pins), routing, IR drop (1.03%), power (68.77 mW,
  the partitions counted with their own run), equivalence, gate-level
  simulation, crossings, levels, goals, SDC, bench, coverage and mutants
  pass.

On the same layout, check-clock-tree passes: core_clk 417.5 to 505.3 ps
at SS (skew 87.7 ps, insertion 505.3 ps) and 245.8 to 305.6 ps at FF
(skew 59.8 ps). check-flat-timing passes in both modes: setup +10.7 ps
(func) and +139.4 ps (shift) at SS, hold +0.2 ps (func) and +8.7 ps
(shift) at FF; its flat view of the partitions puts the trn_flush path
just above zero where sign-off's puts it 1.2 ps below.

The top's figures in the table below come from run
`top_macro_leaf_route_signoff` (layout and sources of commit 84e009a)
unless a row names another run.

The routed repair stage on this layout adds one hold buffer, for the
trn_flush path. The stage's incremental route stops with DRT-1231 on pins
of nets that keep their wires (review T11), so the stage now routes every
signal net again when its repair changes anything. That run (run
`top_macro_leaf_eco`, `make top-gds` in the working build) routed all
42,490 signal nets to 0 violations in 5 iterations (14,754, 2,165,
1,260, 27, 0; about 1 h 35 min) and then stopped before writing its
database, on a fault of the stage's script: the router's violation
report path reached it unsubstituted (ODB-0269). Commit ecebee9 fixes
the script, and its rerun (`top_macro_leaf_eco2`) had not ended when
this was written. So no routed, repaired top has been signed off.

The RTL is frozen at commit 4f5e2c7. After freeze an RTL change needs a
reason from a report, a review finding or a failing test. Coverage of that
RTL is 99.8% of lines and 99.1% of branches at the top (run
`build/signoff/top_function`, `--only lock,design,bench,mutants,coverage`,
mutants 28 of 30 and 18 of 20), and 99.4% and 98.6% in the partition (its
sign-off run). CI runs coverage and mutants on every landing.

Each figure below names its run. The runs are listed in `runs/runs.csv`,
with a record of each decisive run in `runs/`.

## Targets

The specification's targets are listed against the measured figures.

| target                                   | limit                  | measured                                   | run                                  |
|------------------------------------------|------------------------|--------------------------------------------|--------------------------------------|
| throughput                               | 8 core cycles a flit   | 8.00                                       | bench, test=workload                 |
| partition setup at SS, 5% OCV            | >= 0                   | +27.9 ps (shift +38.0 ps)                  | lane sign-off (lane_signoff_shift_resets) |
| partition hold at FF                     | >= 0                   | +9.1 ps                                    | lane sign-off, routed                |
| PIPE input, 450 ps at the top            | 480 ps at partition    | met                                        | lane sign-off, routed                |
| PIPE hold against the pin edge           | >= 0 at FF             | +8.1 ps                                    | lane-pipe-pin, routed                |
| rx_clk insertion from the partition pin  | <= 350 ps              | 196 ps mean, 204 ps max                    | lane sign-off and final report, SS   |
| skew within a domain                     | <= 80 ps               | rx_clk 37.4 ps, core_clk 10.1 ps           | lane final report, SS                |
| top setup at SS, 5% OCV                  | >= 0                   | +13.9 ps func, +186.0 ps shift             | top sign-off, routed, before repair (top_macro_leaf_route_signoff) |
| top hold at FF                           | >= 0                   | -1.2 ps on 1 of 18,360 endpoints (trn_flush input), missed | top sign-off, routed, before repair (top_macro_leaf_route_signoff) |
| clock slew at TT                         | <= 60 ps               | lane met; top 48.0 ps (70.4 ps before the macro leaves, 316.7 ps before the fence) | lane sign-off; top sign-off, routed (top_macro_leaf_route_signoff; top_pull_route_signoff; make_signoff) |
| core_clk insertion from the top pin      | <= 595 ps              | 505.3 ps (572.0 ps before the fence)       | check-clock-tree, SS, routed (top_macro_leaf_route_signoff; make_signoff) |
| core_clk skew across top and partitions  | <= 100 ps              | 87.7 ps SS, 59.8 ps FF (144.2 and 111.2 ps before the fence) | check-clock-tree, routed (top_macro_leaf_route_signoff; make_signoff) |
| Gray pointer bits                        | < 600 ps, 120 ps spread | <= 136.6 ps, arrival spread 44.6 ps       | check-gray, routed lane (handoff_views) |
| idle power share                         | <= 15%                 | 7.9% (4.030 of 51.261 mW)                  | check-idle-power, routed netlists (handoff_views) |
| partition utilization                    | 58%                    | 57.4% at the scan stage                    | lane floorplan check                 |
| top utilization                          | 52%                    | 52.7% at the scan stage                    | top floorplan check (top_fence)      |
| die area goals                           | lane 3,900, top 38,000 um2 | 3,854.4 and 37,927.0 um2              | lane sign-off; top floorplan (top_fence) |
| outline                                  | 2 : 1                  | 1.09 : 1, missed (upright macros)          | top floorplan (top_fence)            |
| channels between partitions              | <= 12 um               | 6.8 um                                     | top floorplan (top_fence)            |
| partition IR drop                        | <= 0.75%               | 0.38%                                      | lane sign-off, routed                |
| top IR drop                              | <= 2.25%               | VDD 0.94%, VSS 1.03%                       | top sign-off, routed (top_macro_leaf_route_signoff) |
| SLVT share                               | <= 35%                 | lane 4.2%, top 0.0%                        | check-slvt                           |
| routing layers                           | M6 lane, M7 top        | lane M2 to M6, top M2 to M7                | sign-off routing, both levels        |

The measured cell areas and outlines are these: the partition has
2,154 um2 of cells on a 44.33 x 86.94 um die (13,618 placed cells), and the
top has 6,212 um2 of its own cells at placement on a 203.58 x 186.30 um die
(run top_fence). Every miss and every target not yet measured stands
in `signoff/pending`.

## Known weaknesses

- The routed top misses hold by 1.2 ps at FF on one input path (trn_flush
  to its deskew control register) before its routed repair (run
  top_macro_leaf_route_signoff). That run's final and GDS stages ran on a
  copy of the routed database, outside the make chain.
- The routed repair stage's incremental detailed route, which keeps the
  wires of the nets that the repair did not touch, stops with DRT-1231 on
  pins of such nets (the SE pin of a correction table flop, an M2 strip
  across the cell), whether the kept nets keep their guides or not (runs
  top_pull_eco, top_pull_eco2, top_eco_kept_guides; review T11). The
  stage therefore routes every signal net again when its repair changes
  anything: about 1.5 hours for one hold buffer.
- The global route stage's hold repair did not finish a pass within 9 to
  29 minutes at margins above 15 ps (runs top_grt_margin25,
  top_grt_margin20, top_grt_twopass), so it stays at 15 ps, and an input
  path whose wires route faster than their estimate can end a few ps
  short of hold after the detailed route (trn_flush: +13.1 ps at global
  route, -3.1 ps routed in run top_pull_route).
- The sign-off command's rtl check fails on the top's netlist from the
  scan stage on (40 RTL and 28 netlist registers without a partner in
  run top_macro_leaf_route_signoff) and passes on its placement-stage
  netlist; the scan-stage netlist passes when every SI pin is connected
  back to its own flop (runs rtl_bisect, rtl_scan_si_self; review T13).
  Synthesis leaves 68 flops unnamed, and naming every flop, as the
  check's help advises, needs a full rebuild of the top. Equivalence
  with the synthesized netlist passes.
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
- From the same scan-stage database the tree and global-route stages now
  give byte-equal databases (run top_repeat). Placement and the detailed
  route have not been repeated since the tree stage's mirroring moved to
  one thread, and no make signoff has run on the fenced top.
- The top's detailed route takes 1.5 to 2.5 hours on 8 threads, most of it
  in the first two iterations.
- In the routed repair stage, `global_route -end_incremental` writes its
  congestion report to a file named `-resistance_aware` in the working
  folder instead of the file that `-congestion_report_file` names. The
  file is not part of the repository.
- The six directed reset runs stand as a second bench, because the design's
  bench holds the twelve runs that one bench may have. Coverage and
  mutants run them; sign-off's bench check does not.
- The hand-off SDC sources the sign-off helper for port arrivals, so a
  chip flow needs that helper or its own arrival figures.
- Mutants that the bench does not catch, each analysed in the bench's
  record: in the partition a synchronizer stage on the inverted clock, the
  descrambler's reseed after EIEOS word 0, the core clock gate's closing
  terms (power only), the write address reset (cleared by the flush before
  any write), the valid reset of the second and third PIPE input stages
  (cleared through the first stage within the minimum rx reset), a SKP drop
  counted during a flush, and the SKP look-ahead after a chunk's last word;
  in the top a reset synchronizer stage, the
  datapath gate (power only) and the assembler's misframe check.
- The flat timing script bounds crossings between rx_clkN and core_clk by
  clock pair, a simplification of the partition's per-register exceptions.
- The PIPE input paths of the partition meet hold against the pin with
  8.1 ps to spare at FF, and their delay cells are sized on placement
  estimates and trimmed after global routing, so a change to the partition
  can move them either way.

## Tools

The project needs the machine's `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and GNU make, and the ASAP7 platform under `$FLOW_HOME`.

## Test command

    bash .ci/run

It runs `make ci`: the function checks of `signoff` (lock, design, bench,
mutants, coverage), the lane flow through placement, the floorplan check and
its bad-input test, the early sign-off of both levels and the bad-input tests
of the project's own checks.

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
