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

<img src="doc/images/orust_lane_routed.png" width="150" alt="routed lane partition">

The routed lane partition (44.3 x 86.9 um, M2 to M6).

## Status

The lane partition is signed off. Its whole sign-off run
(`build/signoff/orust_lane`, `signoff run signoff/orust_lane.toml --record`
on the sources of commit 2094f45, run `lane_signoff_shift_resets`, layout
of run lane_idle_exit_reroute, RTL of commit 4f5e2c7) ends in SIGNOFF PASS
with 27 checks passed, and its figures are in `runs/signoff.csv`. It was
rerun after the shift-mode reset constraints changed.

`make signoff` ran once from end to end, in a fresh clone of commit 9a4655d
with an empty build folder (run `make_signoff`, `runs/make_signoff.rst`). It
rebuilt both levels to GDS and signed off both: the lane ends in SIGNOFF
PASS (26 checks; its netlist and DEF equal the working build's byte for
byte), the top in SIGNOFF OPEN (26 checks passed; slack, clocks and
electrical open on `signoff/pending`). DRC, LVS (traced to pins), routing,
IR drop, power, equivalence, gate-level simulation and crossings pass at
the top. The command itself ended in failure, since the top is open and four
own checks failed (the floorplan check at both levels, which then read the
routed databases and now reads the scan-stage ones, flat timing and the
clock tree). The design as a whole is therefore not signed off: in that run core_clk misses setup by 37.8 ps at SS and hold by
17.8 ps at FF, clock slew reaches 316.7 ps against 60 ps at TT on the flit
store's row trees, and 9 scan inputs exceed the 320 ps slew limit. The
routed top is in `doc/images/orust_pcs_routed.png` and its GDS in
`doc/images/orust_pcs_gds.png` (working build, run `top_route`).

The working build's own top sign-off (`build/signoff/orust_pcs`, layout of
commit 542effe, run `top_route`) gave setup -34.1 ps and hold -19.8 ps on
the same paths: the top's routed layout does not repeat exactly from one
run to the next (see Known weaknesses).

Work on the top's closure is under way, and the fenced top is not yet
routed. The flit store's correction table is fenced between the banks, the
partition channels are 6.8 um and the scan chains keep each row's flops
together (run `top_fence`, `runs/top_fence.rst`). The die is 37,927 um2
against the 38,000 um2 goal, at 52.7% utilization at the scan stage. The
datapath's root clock gate is now an ICGx4, which brought the latest
core_clk sinks from 621.3 to 526.0 ps at SS (skew 79.6 ps), and flit output
leaves wider than 60 um are split, which brought the worst TT clock pin
slew to 53.5 ps with no pin over 60 ps on placement parasitics (run
`top_icg_split`, `runs/top_icg.rst`). The global route stage has no
overflow and now repairs in one incremental round (a second round stopped
the router with GRT-0183); its report gives setup -6.9 ps at SS and hold
-38.8 ps at FF on scan hops between flit output entries (run
`top_icg_grt1`), which the routed repair stage is to close. The first
detailed route of this layout left 55,351 violations after its first
iteration, four times the earlier layout's, and was converging slowly
(runs `top_icg_route` and `top_icg_route2`, both stopped in iteration 1).
The likeliest cause: after placement's electrical repair the table's
members form a ring along the fence's edges, filling 68 to 97% of the
10 um bins there and 21 to 38% at its centre, although the fence as a
whole is at 66%. Probes found that the legalizer builds the ring when
repair has left members outside the fence; with those moved inside first
the members stay even, and the flow now does so: in the rebuilt placement
every 10 um bin inside the fence holds 62 to 69% of member cells (run
`top_pull`, `runs/top_icg.rst`). Its tree stage gives setup -1.4 ps at
SS, hold +7.8 ps at FF and core_clk sinks within 455.2 to 539.2 ps (skew
84.0 ps) on placement parasitics (run `top_pull_cts`). Its global route
takes 49 s (6 min 24 s before), with 21% less wire and no overflow, and
its stage report meets setup (+4.9 ps at SS) and hold (+4.7 ps at FF,
+25.2 ps at SS) on global-route parasitics (run `top_pull_grt`). Its
detailed route has not yet been run.
The runs named in this paragraph after top_fence ran in the working build
on the flow of commits 762995a to 1ae74b6 (top_pull and its stages on
1ae74b6). The routed figures in the table
below are therefore still those of run make_signoff, on the earlier layout. The
routed repair stage is in the chain that `make signoff` runs and has not
yet run on a routed layout of the fenced top.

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
| top setup at SS, 5% OCV                  | >= 0                   | core_clk -37.8 ps, missed                  | top sign-off, routed (make_signoff)  |
| top hold at FF                           | >= 0                   | core_clk -17.8 ps, missed                  | top sign-off, routed (make_signoff)  |
| clock slew at TT                         | <= 60 ps               | lane met; top 316.7 ps on 799 pins, missed; 53.5 ps worst, no pin over 60 ps after the fence and split leaves, placement parasitics | sign-off of each level (make_signoff); probe (top_icg_split) |
| core_clk insertion from the top pin      | <= 595 ps              | 572.0 ps; 526.0 ps after the fenced tree with an ICGx4 datapath gate | check-clock-tree, SS (make_signoff); tree report (top_icg_split) |
| core_clk skew across top and partitions  | <= 100 ps              | 144.2 ps SS, 111.2 ps FF, missed; 79.6 ps SS after the fenced tree | check-clock-tree (make_signoff); tree report (top_icg_split) |
| Gray pointer bits                        | < 600 ps, 120 ps spread | <= 136.6 ps, arrival spread 44.6 ps       | check-gray, routed lane (handoff_views) |
| idle power share                         | <= 15%                 | 7.9% (4.030 of 51.261 mW)                  | check-idle-power, routed netlists (handoff_views) |
| partition utilization                    | 58%                    | 57.4% at the scan stage                    | lane floorplan check                 |
| top utilization                          | 52%                    | 52.7% at the scan stage                    | top floorplan check (top_fence)      |
| die area goals                           | lane 3,900, top 38,000 um2 | 3,854.4 and 37,927.0 um2              | lane sign-off; top floorplan (top_fence) |
| outline                                  | 2 : 1                  | 1.09 : 1, missed (upright macros)          | top floorplan (top_fence)            |
| channels between partitions              | <= 12 um               | 6.8 um                                     | top floorplan (top_fence)            |
| partition IR drop                        | <= 0.75%               | 0.38%                                      | lane sign-off, routed                |
| top IR drop                              | <= 2.25%               | 1.16%                                      | top sign-off, routed (make_signoff)  |
| SLVT share                               | <= 35%                 | lane 4.2%, top 0.0%                        | check-slvt                           |
| routing layers                           | M6 lane, M7 top        | lane M2 to M6, top M2 to M7                | sign-off routing, both levels        |

The measured cell areas and outlines are these: the partition has
2,154 um2 of cells on a 44.33 x 86.94 um die (13,618 placed cells), and the
top has 6,212 um2 of its own cells at placement on a 203.58 x 186.30 um die
(run top_fence). Every miss and every target not yet measured stands
in `signoff/pending`.

## Known weaknesses

- The top misses timing on its last routed and extracted database (run
  make_signoff, before the fence): setup -37.8 ps at SS on the flit store's
  head entry read, hold -17.8 ps at FF on scan hops into flit store rows,
  9 scan inputs over the slew limit, and clock slew of 316.7 ps at TT on
  the row trees. The fenced top is built through global route only, so
  none of these is yet shown closed on a routed layout.
- The fenced top's first detailed route left 55,351 violations after
  iteration 0, four times the earlier layout's, and its iteration 1 ran
  slower than iteration 0 (runs top_icg_route and top_icg_route2). The
  table's members crowded the fence's edges after placement's repair; with
  the fix (members moved inside the fence before legalization) the
  rebuilt placement is even (run top_pull), but it has not been routed. The router's `-drc_report_iter_step` wrote no report after
  iteration 0, so where the violations stood is not known.
- The global router's incremental mode stopped with GRT-0183 (heap
  underflow in 3D maze routing) on its second round in one session, so the
  global route stage repairs once, and the routed repair stage falls back
  to a fresh global route if its incremental route stops that way.
- A fresh global route of a repaired top took over 28 minutes without
  converging and put 275 ps of wire on a flit output leaf net, against
  under 6 minutes for the first route of the stage (runs/top_icg.rst).
- The routed repair stage has not run on a routed layout since it joined
  the chain. Its handling of a DRT-1231 stop (route that pin's net again
  with fresh guides) and its rerouting of cells beside each changed cell
  are untested. Each iteration of its detailed route visits the whole die
  (29 min for iteration 0 in run top_eco, as long as a full route), so the
  stage routes only when its repair changes something.
- check_placement stops with a vector range error once an exclusive
  region has members. The stages check the fence themselves, take it down
  around the stock check and put it back (runs/top_fence.rst).
- The macro halo boxes of the floorplan are written with corners that the
  database sorts, so the 1 um pin-side halo of a mirrored (MY) macro lands
  on its outer side and its 3 um outer halo on its pin side.
- The top's layout did not repeat exactly: from identical inputs, two
  tree stage runs differed in one hold buffer's orientation, which
  optimize_mirroring chose on 8 threads (runs/top_fence.rst). The tree
  stage now runs that command on one thread; no repeat run has yet shown
  that the layout now repeats.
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
