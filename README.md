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
repair, run `top_pull_route`: four partitions along the south edge, the
flit store's two macro banks above them and the correction table fenced
between the banks; its GDS is `doc/images/orust_pcs_gds.png`. Right, the
routed lane partition (44.3 x 86.9 um, M2 to M6).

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
routed top of that run is no longer pictured here; the pictures show the
fenced top (above).

The working build's own top sign-off (`build/signoff/orust_pcs`, layout of
commit 542effe, run `top_route`) gave setup -34.1 ps and hold -19.8 ps on
the same paths: the top's routed layout does not repeat exactly from one
run to the next (see Known weaknesses).

The fenced top is now routed, but it is not signed off, and no
`make signoff` has run on it. Its detailed route ends with 0 violations
after 7 iterations in 1 h 34 min (run `top_pull_route`,
`runs/top_pull_route.rst`). The flow of commit 1ae74b6 built it in the
working build, with the correction table fenced between the banks, 6.8 um
partition channels, an ICGx4 datapath gate and split wide leaves.
The sign-off command was run on that routed database as it stands,
without the routed repair, in a separate folder (run
`top_pull_route_signoff`, `signoff run signoff/orust_pcs.toml -j 4`,
sources of commit 89deb65). For that run final and GDS were run by hand
on a copy of the routed database, so the run is a measurement and does
not stand in for the flow's chain. The command's verdict is SIGNOFF FAIL
(23 checks passed; failed rtl, levels and record; open slack, clocks and
electrical). Its checks:

- slack, open: one hold endpoint at -2.3 ps at FF, from the trn_flush
  input port to its register in the deskew control. Setup passes in both
  modes; core_clk setup is +5.8 ps at SS in the flow's own report.
- clocks, open: 2 of 8,730 clock pins slew 70.4 ps at TT, against 60 ps.
  Both are flit output CRC registers on one leaf whose 20 registers lie
  within 10.4 x 6.2 um, but which also drives a flit store macro's clock
  pin: 25 fF in the macro's model, about 2.5 times the 9.8 fF of the 20
  register clock pins. Port skew passes.
- electrical, open: 3 pins over the 320 ps slew limit at SS. The worst is
  336.4 ps, on a scan input of lane 3's input register.
- DRC, LVS (traced to pins), routing, IR drop, power, equivalence with
  the synthesized netlist, gate-level simulation, crossings, SDC, corners,
  bench, coverage and mutants pass.
- rtl, failed: it compares 8,723 registers, against 8,740 in the
  earlier passing run (the sign-off of run top_route, with the same RTL
  files and the same synthesized netlist by their hashes). 30 RTL
  registers (flit store gap table bits among them) and 18 netlist
  registers find no partner, and the check then reports 99 registers,
  one output (trn_eq_phase[0]) and 7 partition inputs as different. The
  final netlist proves equal to the synthesized one (8,731 of 8,731
  registers). A rerun of the check alone (`--only rtl`, run
  `top_pull_rtl_rerun`) failed the same way in 582 s, while the same
  check on the earlier layout's final netlist passed in the same session
  with the same sources (run `rtl_old_layout`, 7 of 7 items). So the
  failure comes with the fenced flow's netlist; its cause is not found.
- levels, failed: the separate folder holds no sign-off run of the
  partition, which the check needs.
- record, failed: the figures differ from those recorded for the earlier
  layout (die 37,927 against 39,738 um2, power 45.99 against 69.19 mW,
  setup +5.8 against -34.1 ps, and others); no run with `--record` has
  been made for the fenced top.

On the earlier layout (run make_signoff) the same classes missed by
-37.8 ps setup, -17.8 ps hold, 316.7 ps clock slew on 799 pins, 55.1 ps
port skew and 9 scan inputs up to 361.6 ps.

The routed repair stage is meant to close the remaining misses. Its
repair is small: 4 slew buffers, 10 hold buffers and 161 nets to route
again. Its detailed route stopped three times with DRT-1231 (no access
point): on the SE pin of a correction table flop in run `top_pull_eco`,
and in run `top_pull_eco2` on the same pin and then on the SI pin of
another table flop (review T11). Both nets had
kept their wires, and the repair had not changed either cell. A third
attempt fell only from 3,242 to 2,097 violations in three iterations and
was stopped as not converging. The tree
and global-route databases now repeat byte for byte from the same
scan-stage database (run `top_repeat`). The routed figures in the table
below are those of run `top_pull_route_signoff`, except where a row
names another run.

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
| top setup at SS, 5% OCV                  | >= 0                   | met; core_clk +5.8 ps (flow report)        | top sign-off, routed, before repair (top_pull_route_signoff) |
| top hold at FF                           | >= 0                   | -2.3 ps on 1 of 18,360 endpoints (trn_flush input), missed | top sign-off, routed, before repair (top_pull_route_signoff) |
| clock slew at TT                         | <= 60 ps               | lane met; top 70.4 ps on 2 of 8,730 pins, missed (316.7 ps on 799 pins before the fence) | lane sign-off; top sign-off, routed (top_pull_route_signoff; make_signoff) |
| core_clk insertion from the top pin      | <= 595 ps              | 507.1 ps (572.0 ps before the fence)       | check-clock-tree, SS, routed (top_pull_route_signoff; make_signoff) |
| core_clk skew across top and partitions  | <= 100 ps              | 92.1 ps SS, 62.1 ps FF (144.2 and 111.2 ps before the fence) | check-clock-tree, routed (top_pull_route_signoff; make_signoff) |
| Gray pointer bits                        | < 600 ps, 120 ps spread | <= 136.6 ps, arrival spread 44.6 ps       | check-gray, routed lane (handoff_views) |
| idle power share                         | <= 15%                 | 7.9% (4.030 of 51.261 mW)                  | check-idle-power, routed netlists (handoff_views) |
| partition utilization                    | 58%                    | 57.4% at the scan stage                    | lane floorplan check                 |
| top utilization                          | 52%                    | 52.7% at the scan stage                    | top floorplan check (top_fence)      |
| die area goals                           | lane 3,900, top 38,000 um2 | 3,854.4 and 37,927.0 um2              | lane sign-off; top floorplan (top_fence) |
| outline                                  | 2 : 1                  | 1.09 : 1, missed (upright macros)          | top floorplan (top_fence)            |
| channels between partitions              | <= 12 um               | 6.8 um                                     | top floorplan (top_fence)            |
| partition IR drop                        | <= 0.75%               | 0.38%                                      | lane sign-off, routed                |
| top IR drop                              | <= 2.25%               | VDD 0.90%, VSS 1.00%                       | top sign-off, routed (top_pull_route_signoff) |
| SLVT share                               | <= 35%                 | lane 4.2%, top 0.0%                        | check-slvt                           |
| routing layers                           | M6 lane, M7 top        | lane M2 to M6, top M2 to M7                | sign-off routing, both levels        |

The measured cell areas and outlines are these: the partition has
2,154 um2 of cells on a 44.33 x 86.94 um die (13,618 placed cells), and the
top has 6,212 um2 of its own cells at placement on a 203.58 x 186.30 um die
(run top_fence). Every miss and every target not yet measured stands
in `signoff/pending`.

## Known weaknesses

- The routed fenced top misses hold by 2.3 ps at FF on one input path,
  clock slew at TT on 2 pins (70.4 ps) and the scan input slew limit on
  3 pins (up to 336.4 ps), before its routed repair (run
  top_pull_route_signoff). That run's final and GDS stages ran by hand on
  a copy of the routed database, outside the make chain.
- The routed repair stage does not finish on the fenced top: its detailed
  route stops with DRT-1231 on scan flop pins of nets that kept their
  wires, and after two such stops a third attempt converged too slowly
  (review T11). The cause is not proven.
- The sign-off command's rtl check failed on the routed fenced top (run
  top_pull_route_signoff): 30 RTL registers found no partner and 99
  registers, one output and 7 partition inputs were reported different,
  although the RTL files and the synthesized netlist are those of the
  earlier passing run and the final netlist proves equal to the
  synthesized one. Some unpaired registers carry the same name on both
  sides (deskew control dwell_q bits). The cause is not found.
- The leaf splitter skips leaf nets with a macro clock pin, so a flit
  store macro's 25 fF clock pin shares a leaf with 20 registers, two of
  which slew 70.4 ps at TT.
- The global router's incremental mode stopped with GRT-0183 (heap
  underflow in 3D maze routing) on its second round in one session, so the
  global route stage repairs once, and the routed repair stage falls back
  to a fresh global route if its incremental route stops that way.
- A fresh global route of a repaired top took over 28 minutes without
  converging and put 275 ps of wire on a flit output leaf net, against
  under 6 minutes for the first route of the stage (runs/top_icg.rst).
- Each iteration of the routed repair stage's detailed route visits the
  whole die (29 min for iteration 0 in run top_eco), so the stage routes
  only when its repair changes something.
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
