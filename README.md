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
on the sources of commit b6366a6, RTL of commit 4f5e2c7) ends in SIGNOFF
PASS with 26 checks passed, and its figures are in `runs/signoff.csv`.

`make signoff` ran once from end to end, in a fresh clone of commit 9a4655d
with an empty build folder (run `make_signoff`, `runs/make_signoff.rst`). It
rebuilt both levels to GDS and signed off both: the lane ends in SIGNOFF
PASS (26 checks; its netlist and DEF equal the working build's byte for
byte), the top in SIGNOFF OPEN (26 checks passed; slack, clocks and
electrical open on `signoff/pending`). DRC, LVS (traced to pins), routing,
IR drop, power, equivalence, gate-level simulation and crossings pass at
the top. The command itself ends in failure, since the top is open and two
own checks fail (the floorplan check at both levels on the routed
databases; see Known weaknesses). The design as a whole is therefore not
signed off: in that run core_clk misses setup by 37.8 ps at SS and hold by
17.8 ps at FF, clock slew reaches 316.7 ps against 60 ps at TT on the flit
store's row trees, and 9 scan inputs exceed the 320 ps slew limit. The
routed top is in `doc/images/orust_pcs_routed.png` and its GDS in
`doc/images/orust_pcs_gds.png` (working build, run `top_route`).

The working build's own top sign-off (`build/signoff/orust_pcs`, layout of
commit 542effe, run `top_route`) gave setup -34.1 ps and hold -19.8 ps on
the same paths: the top's routed layout does not repeat exactly from one
run to the next (see Known weaknesses).

The repair stage on the routed database (`make top-eco`) stays outside the
chain. Two causes of its failed first trial are found and fixed in this
commit (`runs/top_eco.rst`): the detailed router laid new track wires over
every net that kept its guides, and the extraction of the routed wires, run
in the same session, dropped the router's patches from them. With both
fixed, its detailed route counted 1,627 violations after its first
iteration and 532 after its second, where the trial counted 614,509 at 30%
of its first; the detailed router then stopped in its third iteration with
DRT-1231 (no access point on a flit store row's scan input). The stage has
not ended with a clean detailed route, so its figures are not in the table
below.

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
| partition setup at SS, 5% OCV            | >= 0                   | +24.2 ps (func +27.9 ps)                   | lane sign-off, routed                |
| partition hold at FF                     | >= 0                   | +9.1 ps                                    | lane sign-off, routed                |
| PIPE input, 450 ps at the top            | 480 ps at partition    | met                                        | lane sign-off, routed                |
| PIPE hold against the pin edge           | >= 0 at FF             | +8.1 ps                                    | lane-pipe-pin, routed                |
| rx_clk insertion from the partition pin  | <= 350 ps              | 196 ps mean, 204 ps max                    | lane sign-off and final report, SS   |
| skew within a domain                     | <= 80 ps               | rx_clk 37.4 ps, core_clk 10.1 ps           | lane final report, SS                |
| top setup at SS, 5% OCV                  | >= 0                   | core_clk -37.8 ps, missed                  | top sign-off, routed (make_signoff)  |
| top hold at FF                           | >= 0                   | core_clk -17.8 ps, missed                  | top sign-off, routed (make_signoff)  |
| clock slew at TT                         | <= 60 ps               | lane met; top 316.7 ps on 799 pins, missed | sign-off of each level (make_signoff) |
| core_clk insertion from the top pin      | <= 595 ps              | 572.0 ps                                   | check-clock-tree, SS (make_signoff)  |
| core_clk skew across top and partitions  | <= 100 ps              | 144.2 ps SS, 111.2 ps FF, missed           | check-clock-tree (make_signoff)      |
| Gray pointer bits                        | < 600 ps, 120 ps spread | <= 136.6 ps, spread 44.8 ps               | check-gray, routed lane              |
| idle power share                         | <= 15%                 | 7.2%                                       | check-idle-power, routed netlists    |
| partition utilization                    | 58%                    | 57.7% placed                               | lane floorplan report                |
| top utilization                          | 52%                    | 48.2% placed, 56.8% routed, missed         | top placement; check-floorplan-top   |
| outline                                  | 2 : 1                  | 1.14 : 1, missed (upright macros)          | top floorplan                        |
| channels between partitions              | <= 12 um               | 10.0 um                                    | top floorplan                        |
| partition IR drop                        | <= 0.75%               | 0.38%                                      | lane sign-off, routed                |
| top IR drop                              | <= 2.25%               | 1.16%                                      | top sign-off, routed (make_signoff)  |
| SLVT share                               | <= 35%                 | lane 4.2%, top 0.0%                        | check-slvt                           |
| routing layers                           | M6 lane, M7 top        | lane M2 to M6, top M2 to M7                | sign-off routing, both levels        |

The measured cell areas and outlines are these: the partition has
2,154 um2 of cells on a 44.33 x 86.94 um die (13,618 placed cells), and the
top has 6,233 um2 of its own cells at placement (38,056 cells) on a
213.3 x 186.3 um die. Every miss and every target not yet measured stands
in `signoff/pending`.

## Known weaknesses

- The top misses timing on its routed and extracted database (run
  make_signoff): setup -37.8 ps at SS on the flit store's head entry read,
  hold -17.8 ps at FF on scan hops into flit store rows, 9 scan inputs over
  the slew limit. The tree balanced to 79.5 ps on placement estimates
  spreads over 144.3 ps routed (run top_route).
- Clock slew reaches 316.7 ps against 60 ps at TT on 799 clock pins, all
  in the flit store's row trees. Each of the 64 rows has its own clock gate,
  and the placer spreads a row's 54 registers over up to 110 x 110 um,
  along the read multiplexers of their bits, so the row trees end in long
  leaf nets driven by BUFx4 cells. A fix needs rows placed compactly or a
  row tree built for that spread; neither is done.
- The routed repair stage (`eco.tcl`) has not ended with a clean
  detailed route: run top_eco stopped in the detailed router's third
  iteration with DRT-1231, no access point on the scan input of
  `u_flit_store.g_row[34].row_q[11]`, a pin that the route stage reached. Its repair, on extracted parasitics, brings setup from
  -34.1 to +7.2 ps and hold at FF from -19.8 to +5.0 ps with 6 resized
  cells and 149 hold buffers (run top_eco_trial); whether the rerouted nets
  keep those figures is not known. Each of the detailed router's first three
  iterations visits the whole die, 30 to 40 minutes, for a few hundred nets.
- In the routed repair stage, `global_route -end_incremental` writes its
  congestion report to a file named `-resistance_aware` in the working
  folder instead of the file that `-congestion_report_file` names; in run
  top_eco it lists one gcell over capacity by one track. The file is not
  part of the repository.
- The top's routed layout does not repeat exactly: from the same commit,
  the clock tree and global route databases differ in their bytes (their
  timing reports do not), and the detailed routes differ from the first
  iteration (runs make_signoff and top_route).
- The top's detailed route takes 1.5 to 2.5 hours on 8 threads, most of it
  in the first two iterations.
- The floorplan check was written for the placement stage. On the routed
  databases that `make signoff` gives it, it fails the lane's utilization
  (60.9%), the top's utilization (56.8%), aspect and macro halos (2,065
  cells), cannot trace the buffered rx_clkN to the partitions, and counts
  0 flops on the twelve partition chains brought to top ports, since it
  does not look inside a partition.
- Flat timing in shift mode misses setup by 224.4 ps on the reset bypass,
  since each level holds its own part of the path to 600 ps.
- The clock balancing of the top's tree runs its first round against a
  latest sink that legalization then moves about 30 ps earlier, so it adds
  more delay buffers than the 85 ps window needs (436 against 177 in an
  earlier trial).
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
| `make top-eco`      | repair on the routed top (outside the chain, open)    |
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
