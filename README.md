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

The top is routed, streamed to GDS and through a whole sign-off run
(`build/signoff/orust_pcs`, `signoff run signoff/orust_pcs.toml` on the
layout of commit 542effe and the configuration and pending list of commit
42a9b96): SIGNOFF OPEN, 27 checks passed, with slack, clocks and electrical
open on `signoff/pending` (runs `top_route` and `runs/top_route.rst`). DRC,
LVS (traced to pins), routing, IR drop, power, equivalence, gate-level
simulation and crossings pass. The design as a whole is therefore not signed
off: core_clk misses setup by 34.1 ps at SS and hold by 19.8 ps at FF, and
the routed tree spreads over 144.3 ps against 100 ps. A repair stage on the
routed database (`make top-eco`) exists outside the chain; its first trial
was stopped (see Known weaknesses). The routed top is in
`doc/images/orust_pcs_routed.png` and its GDS in
`doc/images/orust_pcs_gds.png`.

`make signoff` was started from a clean clone of commit 08ec337: the lane
rebuilt to GDS, its PIPE pin check and its whole sign-off passed (SIGNOFF
PASS, 27 checks), with a netlist and DEF equal byte for byte to those of the
working build, and the top reached its detailed route with global-route
reports equal to the working build's; it was then stopped to free the
machine, so `make signoff` has still not been run to its end in one piece.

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
| top setup at SS, 5% OCV                  | >= 0                   | core_clk -34.1 ps, missed                  | top sign-off, routed (top_route)     |
| top hold at FF                           | >= 0                   | core_clk -19.8 ps, missed                  | top sign-off, routed (top_route)     |
| core_clk insertion from the top pin      | <= 595 ps              | 571.8 ps                                   | check-clock-tree, routed, SS         |
| core_clk skew across top and partitions  | <= 100 ps              | 144.3 ps SS, 110.5 ps FF, missed           | check-clock-tree, routed             |
| Gray pointer bits                        | < 600 ps, 120 ps spread | <= 136.6 ps, spread 44.8 ps               | check-gray, routed lane              |
| idle power share                         | <= 15%                 | 7.2%                                       | check-idle-power, routed netlists    |
| partition utilization                    | 58%                    | 57.7% placed                               | lane floorplan report                |
| top utilization                          | 52%                    | 48.2% placed, 56.8% routed, missed         | top placement; check-floorplan-top   |
| outline                                  | 2 : 1                  | 1.14 : 1, missed (upright macros)          | top floorplan                        |
| channels between partitions              | <= 12 um               | 10.0 um                                    | top floorplan                        |
| partition IR drop                        | <= 0.75%               | 0.38%                                      | lane sign-off, routed                |
| top IR drop                              | <= 2.25%               | VDD 1.15%, VSS 0.93%                       | top sign-off, routed                 |
| SLVT share                               | <= 35%                 | lane 4.2%, top 0.0%                        | check-slvt                           |
| routing layers                           | M6 lane, M7 top        | lane M2 to M6, top M2 to M7                | sign-off routing, both levels        |

The measured cell areas and outlines are these: the partition has
2,154 um2 of cells on a 44.33 x 86.94 um die (13,618 placed cells), and the
top has 6,233 um2 of its own cells at placement (38,056 cells) on a
213.3 x 186.3 um die. Every miss and every target not yet measured stands
in `signoff/pending`.

## Known weaknesses

- The top misses timing on its routed and extracted database: setup
  -34.1 ps at SS on the flit store's head entry read, hold -19.8 ps at FF
  on scan hops into flit store rows, 10 scan inputs over the slew limit,
  and clock slew up to 316.9 ps at TT on flit store row leaves. The tree
  balanced to 79.5 ps on placement estimates spreads over 144.3 ps routed.
- The routed repair stage (`eco.tcl`) repaired on extracted parasitics
  (149 hold buffers, 6 resized cells), but its detailed route counted
  614,509 violations at 30% of its first iteration, against about 6,000 in
  the route stage, and was stopped. The cause is not found.
- The top's detailed route takes 2 h 27 min on 8 threads, most of it in
  the first two iterations.
- Flat timing in shift mode misses setup by 227.9 ps on the reset bypass,
  since each level holds its own part of the path to 600 ps.
- The top floorplan check, run on the routed database, finds 2065 cells in
  macro halos and cannot trace the rx_clkN buffers to the partitions.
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
