.. ============================================================================
.. make_signoff.rst : make signoff from a clean clone, end to end
.. ============================================================================

=============================
make signoff, End to End
=============================

Run
===

``make signoff`` in a fresh clone of commit 9a4655d with an empty build
folder and no HOME, on 8 threads per stage and 4 sign-off jobs, started
10:35 and ended with the last own check at 15:55 (times are of the run's
logs).
The clone stands outside the folder that holds the locked limits, so the
sign-off command's lock check has nothing to compare there and says so
(not applicable); the working tree's sign-off runs do compare them.

Steps and their outcome, as the run's summary lists them::

   PASS  lane build to GDS        10:35 to 11:08
   PASS  lane PIPE pin hold
   PASS  lane sign-off            SIGNOFF PASS orust_lane, 26 passed
   PASS  top build to GDS         11:28 to 13:55, detailed route 1 h 34 min
   PASS  top bump sources
   PASS  top sign-off             SIGNOFF OPEN orust_pcs, 26 passed; open: slack, clocks, electrical
   FAIL  lane floorplan check     utilization 60.9% on the routed database
   FAIL  top floorplan check      16 passed, 16 failed
   PASS  check-gray
   PASS  check-slvt
   PASS  check-scan
   PASS  check-four-state
   PASS  check-idle-power
   FAIL  check-flat-timing
   FAIL  check-clock-tree
   make: *** [Makefile:205: signoff] Error 1

The last check ended at 15:55, 5 h 20 min after the start.

``make signoff`` therefore ends in failure, as it must while the top is
open: it fails when any step fails.

Lane
====

The lane's netlist and DEF are equal byte for byte to those of the working
build; the GDS differs in its bytes. Lane sign-off figures: SS setup
+27.9 ps (func), IR drop 0.38%, 2,154.2 um2 of cells, 13,618 placed cells,
no router or DRC violation, 5.69 mW.

The lane floorplan check, run here on the routed database, finds 60.9%
utilization against 58% +-1.5: routing-stage buffers and the PIPE hold
cells add 2.3 points to the 57.7% placed figure. The check was written for
the placement stage, where the lane meets it.

Top
===

Synthesis, placement and the clock tree stage give the working build's
reports byte for byte, but the databases of the clock tree and global route
stages differ in their bytes, and the detailed route differs from the first
iteration on::

   this run       14342, 1649, 906, 15, 3, 3, 0 violations (7 iterations)
   working build  14227, 1580, 921, 44, 15, 14, 14, 0 (8 iterations)

So the top's routed layout does not repeat exactly from the same commit; the
cause is not found.

Top sign-off (SIGNOFF OPEN, 26 passed):

- slack: setup -37.8 ps at SS, head slot to head entry of the flit store,
  33 endpoints; hold -17.8 ps at FF (51 endpoints), -10.2 ps at TT,
  -2.7 ps at SS, all on scan hops into flit store rows.
- clocks: core_clk port skew 55.1 ps against 47.1 ps at SS (flit store row
  30); clock slew 316.7 ps against 60 ps at TT on 799 of 8,730 pins.
- electrical: 9 scan inputs over 320 ps at SS, worst 361.6 ps.
- passed among others: drc (0), lvs, routing (0 router violations), ir
  (1.16%), power (69.19 mW), equiv, gatesim, crossings, bench, coverage
  (99.8% lines, 99.1% branches), mutants (93.3%).
- figures: 50,022 placed cells, 7,241.7 um2 of cells, wire 404,221 um,
  491,136 vias.

The top floorplan check on the routed database fails utilization (56.8%),
aspect (1.14), pins under lane (the buffered rx_clkN are not traced), macro
halos (2,065 cells) and chains 9 to 20, the twelve partition chains brought
to top ports: the check counts flops along a chain and does not look inside
a partition, so it finds none. Scan shift simulation passes on all 21 top
chains.

Own checks
==========

- check-gray: every bit under 600 ps, write bus spread 17.4 ps, read bus
  44.8 ps (routed, extracted parasitics). PASS.
- check-slvt: lane 4.2% of 13,618 cells, top 0.0% of 50,022. PASS.
- check-scan: lane 3 chains and top 21 chains shift as predicted. PASS.
- check-four-state: no control output unknown from 100 to 2,100 ns. PASS.
- check-idle-power: idle 3.96 mW, 7.2% of the workload's 55.30 mW. PASS.
- check-flat-timing: func setup -37.8 ps at SS (TNS -233.8 ps), func hold
  -17.8 ps at FF (TNS -245.7 ps), shift setup -224.4 ps at SS on the reset
  bypass, shift hold +9.4 ps at FF. FAIL.
- check-clock-tree: core_clk across top and partitions 427.8 to 572.0 ps
  at SS, skew 144.2 ps, and 255.4 to 366.6 ps at FF, skew 111.2 ps, against
  100 ps; insertion 572.0 ps within 595 ps; rx_clkN insertion 198.9 ps from
  the partition pin, skew 45.2 ps in each partition. FAIL.
