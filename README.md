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

The routed lane partition (41.6 x 81.0 um, M2 to M6).

## Status

The lane partition is signed off: its whole sign-off run
(`build/signoff/orust_lane_final`, on commit 5d9be76) ends in SIGNOFF PASS
with 27 checks passed. The top is placed, with scan chains and its clock
tree built, and not yet routed, so it has no GDS and no whole sign-off run,
and the design as a whole is not signed off. The RTL is not frozen.

The partition's figures come from its whole sign-off runs
(`build/signoff/orust_lane_full` on the sources of commit 7a6ae37, recorded
in `runs/signoff.csv`, and `build/signoff/orust_lane_final` on commit
5d9be76, which passed on the same database); the partition's RTL has not
changed since commit 214b4fe. The top's figures come from its placement and clock tree stages on
the sources of commit b071025. Each figure names its run, and the runs are
listed in `runs/runs.csv`, with a record of each decisive run in `runs/`.

## Targets

The specification's targets are listed against the measured figures.

| target                                   | limit                  | measured                                   | run                                  |
|------------------------------------------|------------------------|--------------------------------------------|--------------------------------------|
| throughput                               | 8 core cycles a flit   | 8.00                                       | bench, test=workload                 |
| partition setup at SS, 5% OCV            | >= 0                   | rx_clk +17.8 ps, core_clk +96.8 ps         | lane sign-off, routed                |
| partition hold at FF                     | >= 0                   | +9.9 ps                                    | lane sign-off, routed                |
| PIPE input, 450 ps at the top            | 480 ps at partition    | met, +17.8 ps                              | lane sign-off, routed                |
| PIPE hold against the pin edge           | >= 0 at FF             | +4.8 ps                                    | lane-pipe-pin, routed                |
| rx_clk insertion from the partition pin  | <= 350 ps              | 204 ps                                     | lane final report, SS                |
| skew within a domain                     | <= 80 ps               | rx_clk 39.8 ps, core_clk 14.0 ps           | lane final report, SS                |
| top setup at SS, 5% OCV                  | >= 0                   | core_clk -1.4 ps, rx_clk +80.8 ps          | top clock tree stage, estimated RC   |
| top hold at FF                           | >= 0                   | core_clk -0.6 ps                           | top clock tree stage, estimated RC   |
| core_clk insertion from the top pin      | <= 595 ps              | 559 ps                                     | top clock tree stage                 |
| core_clk skew across top and partitions  | <= 100 ps              | 139 ps, missed                             | top clock tree stage                 |
| Gray pointer bits                        | < 600 ps, 120 ps spread | <= 130 ps, spread 42.4 ps                 | check-gray, routed lane              |
| idle power share                         | <= 15%                 | 4.2%, estimate without tree or parasitics  | check-idle-power, synthesized netlists |
| partition utilization                    | 58%                    | 57.6% placed, 60.9% routed                 | check-floorplan-lane                 |
| top utilization                          | 52%                    | 48.9%, missed (upright macros)             | top placement                        |
| outline                                  | 2 : 1                  | 1.14 : 1, missed (upright macros)          | top floorplan                        |
| channels between partitions              | <= 12 um               | 10.0 um                                    | top floorplan                        |
| partition IR drop                        | <= 0.75%               | 0.25%                                      | lane sign-off, routed                |
| top IR drop                              | <= 2.25%               | not measured                               | open                                 |
| SLVT share                               | <= 35%                 | lane 4.3%, top 0.0%                        | check-slvt                           |
| routing layers                           | M6 lane, M7 top        | lane M2 to M6                              | lane sign-off, routed                |

The top's placement and its timing are recorded in `runs/top_*.rst`, and
its placed layout is in `doc/images/orust_pcs_placed.png`. Every
miss and every target not yet measured stands in `signoff/pending`.

## Known weaknesses

- The top is not routed, so its timing rests on estimated parasitics and
  its IR drop, flat timing across the hierarchy and routed clock skew are
  not measured.
- Mutants that the bench does not catch, each analysed in the bench's
  record: in the partition a synchronizer stage on the inverted clock, the
  descrambler's reseed after EIEOS word 0, the core clock gate's closing
  terms (power only), the write address reset (cleared by the flush before
  any write), the valid reset of the second and third PIPE input stages
  (cleared through the first stage within the minimum rx reset), a SKP drop
  counted during a flush, and the SKP look-ahead after a chunk's last word;
  in the top a reset synchronizer stage, the
  datapath gate (power only) and the assembler's misframe check.
- The idle-power figure is an estimate from synthesized netlists without
  clock trees or parasitics, and predates the second and third PIPE input
  stages of each lane, which run on the free rx_clk.
- The flat timing script bounds crossings between rx_clkN and core_clk by
  clock pair, a simplification of the partition's per-register exceptions.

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
| `make own-checks`   | the project's own checks of the targets above         |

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
