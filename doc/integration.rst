.. ============================================================================
.. integration.rst : notes for placing Orust-PCS in the switch
.. ============================================================================

==========================
Orust-PCS Integration
==========================

1 Design
========

Orust-PCS is the x4 receive logical physical layer of one switch port. The
switch places the hardened top, orust_pcs, once for every four lanes. Each
instance contains four lane partitions (orust_lane) and four flit store
macros. PIPE receive data enters on the south edge, the flit stream, error
flags and training signals leave on the north edge, and the APB port and
the top's scan pins are on the west edge. The ports are listed in the
interface, section 1.

2 Clocks
========

The block needs the clocks in the following table, all asynchronous to one
another. Every clock must keep running during electrical idle, because the
PIPE input registers and the idle detection stay on the free rx_clk so that
no word is lost at idle exit, and the block gates its own trees.

==================  =========================  =============  ===============================
clock               source                     functional     insertion in the block
==================  =========================  =============  ===============================
rx_clk0 to rx_clk3  PHY CDR, one per lane      1.0 GHz, SSC   350 ps from the partition pin
core_clk            port PLL                   1.0625 GHz     595 ps from the top pin
apb_clk             chip                       100 MHz
==================  =========================  =============  ===============================

The port budgets count from the mean clock arrival at the block's
registers, so the chip's clock tree must be balanced to the insertion
delays above. In shift mode every clock runs at 100 MHz.

3 Resets
========

Each clock domain has its own active-low reset, which may be asserted at
any time and alone. It is released synchronously inside the block. The
shortest pulses accepted are given in the following table, from the
specification, section 5.2.

============  =========  ==========
reset         domain     min length
============  =========  ==========
rst_rxN_n     rx_clkN    16 ns
rst_core_n    core_clk   16 ns
rst_apb_n     apb_clk    50 ns
============  =========  ==========

While rst_core_n or its release is pending, flit_valid is low and every
APB access ends with pslverr. After rst_apb_n the APB port inserts wait
states until its own release.

4 Configuration
===============

Link width and lane reversal are static while flits run. They are set over
APB in three writes to CTRL (004h):

1. Write enable = 0. The flit path flushes.
2. Write the width and reverse fields, with enable still 0.
3. Write enable = 1 with the same width and reverse.

The block then waits for every active lane to be ready, deskews at the next
SKP ordered set or EIEOS and starts to deliver flits. A pulse on trn_flush
also flushes the path and keeps CTRL as it is.

5 Flit Port and Errors
======================

The data link layer may hold flit_ready low for at most 64 flits, which is
about 544 core cycles at the full line rate. A flit that arrives while the
store is full is discarded whole. The read-out rate and the time to drain a
backlog are given in the specification, 7.4.

Every flit that is stored is delivered, including those with errors, and
carries the status in the following table.

==============  ==========  ==================================================
signal          valid with  meaning
==============  ==========  ==================================================
flit_gap        flit_first  one or more flits were lost before this one
flit_crc_err    flit_last   the CRC failed after correction
flit_fec_err    flit_last   a codeword could not be corrected
==============  ==========  ==================================================

Each err_* output pulses for one core cycle per event and can feed a
counter or an interrupt. ERROR (00Ch) keeps a sticky copy of each, cleared
by writing 1. err_crc and err_fec repeat the flit status in the cycle of the
flit_last transfer, and the other flags report flushes and discarded flits.

6 PIPE Input and Link
=====================

The PHY must change PIPE data 0 to 450 ps after rx_clk at the block's
pins, so the chip's wiring from the PHY must keep the PIPE bits and their
rx_clk matched up to those pins. The block handles up to 8 ns of skew
between lanes, subject to the open case of the specification, 8.5. The link
partner must send SKP ordered sets no more than 178 words apart on each
lane (specification, 8.2).

7 Modes
=======

The modes are set by case analysis on two ports, as shown in the following
table. test_mode is static.

=====  =======  =========  =================================
mode   scan_en  test_mode  clocks
=====  =======  =========  =================================
func   0        0          functional periods
shift  1        1          every clock at 10 ns
=====  =======  =========  =================================

The chip's constraints must use the same case values and take each mode's
budgets from that mode's SDC.

8 Views
=======

``make views`` builds the hand-off views of both levels, under
build/orust_pcs/views/ and build/orust_lane/views/. They are listed in the
following table for the top, and the partition's follow the same names.

=========  =======================================  ==========================================
view       files                                    contents
=========  =======================================  ==========================================
GDS        orust_pcs.gds                            layout
LEF        orust_pcs.lef                            abstract, signal pins to M7, bumps on M9
Liberty    orust_pcs.ss.lib                         timing model, SS, 0.63 V, 100 C
Liberty    orust_pcs.ff.lib                         timing model, FF, 0.77 V
Liberty    orust_pcs.tt.lib                         timing model, TT, 0.70 V
netlist    orust_pcs.v                              final netlist
SPEF       orust_pcs.spef                           parasitics, from ASAP7's one set of rules
SDC        orust_pcs.func.sdc, orust_pcs.shift.sdc  constraints by mode
=========  =======================================  ==========================================

Each Liberty view is written at one corner and leaves out the clock port's
driving cell, so the chip's own clock driver is timed by the chip. The flit
store macros have a typical-only Liberty view with a 10% derate, so timing
through them is an estimate. The platform ships no GDS for
fakeram_256x128.

9 Power
=======

The supply nets are VDD and VSS, at 0.70 V typical. The top is fed at bump
sites on M9, 16 um pads on a 50 um pitch for each rail, with one bump of
each rail over each macro pair. The chip's bump map must land on these
sites. The block's static IR drop of 3% is counted from the bumps, so the
package and bump drop come on top of it.

Each flit store macro is counted at 6 mW. With every lane in electrical
idle and all clocks running, the block's standard-cell power is at most 15%
of its full-load value.
