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
no word is lost at idle exit, and the block gates its own trees. The rx_clk
of a lane outside the link width must run as well, since the block is
verified only with every rx_clk running. Such a lane may be held in its rx
reset (section 3).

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

An rst_rxN_n of a lane in the link flushes the flit path with err_lock, and
the next flit delivered carries flit_gap. The exception is a lane that has
received its EIOS and stays in electrical idle through the reset and the
lane's own flush after it (specification, 5.2). A lane outside the link
width may be held in its rx reset for as long as it is unused.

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

Writes 2 and 3 may be one write. The block then waits for every active lane
to be ready, deskews at the next SKP ordered set or EIEOS and starts to
deliver flits. A pulse on trn_flush also flushes the path and keeps CTRL as
it is.

A lane loads its LFSR with the seed of its logical lane only after an
EIEOS (specification, 2.3). After a change of lane reversal the flits are
therefore right only once the link partner has sent an EIEOS after the new
setting was written.

5 Flit Port and Errors
======================

The data link layer must raise flit_ready again at most 509 core cycles
after the cycle in which flit_valid last rose, so that the store never has
to hold more than 64 flits (specification, 4.5). A flit that arrives while
the store is full is discarded whole. The read-out rate and the time to
drain a backlog are given in the specification, 7.4.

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
by writing 1. err_crc and err_fec repeat the flit status in the cycle after
the flit_last transfer, and the other flags report flushes and discarded
flits.

6 PIPE Input and Link
=====================

The PHY must change PIPE data 0 to 450 ps after rx_clk at the block's
pins, so the chip's wiring from the PHY must keep the PIPE bits and their
rx_clk matched up to those pins. The block handles MAX_SKEW words of skew
between lanes, 8 ns at the built depth (specification, 8.5). The link
partner must start SKP ordered sets at least 32 and at most 178 words apart
on each lane (specification, 8.2).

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

In shift mode the reset synchronizers pass the reset ports straight to the
registers, so the resets are timed as tester inputs. The tester must pulse
every clock on the same edge and change each reset only from 1 ns to 5 ns
after that edge.

8 Views
=======

8.1 Files
---------

``make views`` writes the hand-off views of both levels from their routed
databases, build/orust_lane/6_final.odb and build/orust_pcs/6_final.odb,
into build/orust_lane/views_handoff/ and build/orust_pcs/views_handoff/.
It reads the databases as they stand and never starts a level's build, so
``make lane-backend`` and ``make top-gds`` must have run first. The views of
release 1.2 were written by ``make views views-readback`` as a step of its
make signoff, in a fresh clone of commit ee2feef with an empty build folder
(run rel14_make_signoff), and both levels passed the read-back. Both
levels end SIGNOFF PASS with ``--release`` on the same databases (runs
rel14_lane_release and rel14_top_release).

The top's views are listed in the following table. The partition's carry
the same names with orust_lane in place of orust_pcs.

=========  ========================  ============================================  ==============================================
view       file                      made by                                       contents
=========  ========================  ============================================  ==============================================
GDS        orust_pcs.gds             copy of the level's 6_final.gds               standard cells, and at the top the partitions'
                                                                                   layout, merged in
LEF        orust_pcs.lef             write_abstract_lef -bloat_occupied_layers     signal pins, VDD and VSS pins, obstructions
Liberty    orust_pcs_ss.lib          write_timing_model, one corner a session      SS, 0.63 V, 100 C
Liberty    orust_pcs_tt.lib          write_timing_model, one corner a session      TT, 0.70 V, 25 C
Liberty    orust_pcs_ff.lib          write_timing_model, one corner a session      FF, 0.77 V, 0 C
netlist    orust_pcs.v               write_verilog                                 scan chains stitched, no filler or tap cells
SPEF       orust_pcs_ss.spef,        extract_parasitics with the kit's rules       routed nets of the level, one extraction for
           orust_pcs_tt.spef,                                                      every corner
           orust_pcs_ff.spef
SDC        orust_pcs.func.ss.sdc,    handoff_sdc.tcl, one session a mode and       constraints of one mode at one corner, every
           orust_pcs.func.tt.sdc,    corner                                        port delay a number
           orust_pcs.func.ff.sdc,
           orust_pcs.shift.ss.sdc,
           orust_pcs.shift.tt.sdc,
           orust_pcs.shift.ff.sdc
=========  ========================  ============================================  ==============================================

The make targets in the following table build and check the views.

==================  =================================================
target              work
==================  =================================================
views               views-lane, then views-top
views-lane          the partition's views
views-top           the top's views, after the partition's
views-readback      every view of both levels read back
==================  =================================================

With four threads, by the times of the files written in run
rel14_make_signoff, the partition's views took about 2 minutes and the
top's about 9.5 minutes, beside the top's sign-off. Both figures include
the six SDC sessions.

8.2 How Each View Is Made
-------------------------

The GDS of each level is the one its flow streamed, so the top's already
holds the partitions' layout and the kit's cell layouts. The platform
ships no layout for fakeram_256x128, so the four macros are empty cells and
the chip must merge their layout.

The LEF, the netlist and the SPEF come from one OpenROAD session on the
routed database. The abstract has every signal pin (M5 on the partition, M4
and M5 at the top), the supply pins (M6 on the partition, M9 at the top)
and an obstruction on every layer that the level uses. The netlist leaves
out filler and tap cells, which have no signal pins, and keeps the scan
flip-flops and chains. At the top the partitions stand as orust_lane
instances and the macros as fakeram_256x128 instances, so the partition's
netlist and SPEF are read for each of the four instances. ASAP7 has one set
of extraction rules, so one extraction is written for SS, TT and FF, as in
sign-off.

Each Liberty model comes from its own OpenROAD session with only that
corner's libraries loaded, the level's SPEF and a copy of the functional
SDC without set_driving_cell. With several corners loaded the fast model
would take the slow clock-to-output, and write_timing_model adds the clock
port's driving cell to every arc, so both would hide hold misses at the
chip. The chip's own clock driver is timed by the chip. The models hold the
port arcs and each clock's insertion delay. The top's models time each
partition by the partition's model of the same corner.

Each SDC file comes from an OpenROAD session of its own for one mode and
one corner, run by flow/common/handoff_sdc.tcl on the routed database with
that corner's libraries and the level's SPEF, and at the top with the
partition's model of the same corner. The session evaluates the project's
SDC of the mode (constraints/orust_pcs.func.sdc in functional mode) one
command at a time with the clock tree taken as built, as sign-off reads it.
Those constraints take every synchronous port budget from the mean clock
arrival at the level's registers through the sign-off installation's
at_mean_arrival, which names the register nearest that mean as the delay's
reference pin. The hand-off SDC writes each such delay as a number counted
from the clock edge at the port: the budget plus the reference register's
clock arrival on an input, and the budget less that arrival on an output.
The late arrival is used for -max and the early one for -min, which is how
OpenSTA times a reference pin.

All other commands and the comments are kept as written. The line that
sources the helper and the variables that only fed the port delays are
left out, and the clocks are propagated without condition, because the
numbers hold this layout's tree. The head of each file names the reference
register of every clock with its early and late arrival. At the top,
rx_clk0 to rx_clk3 reach no register of the level, so their budgets stand
as written, and the partition's model carries the lanes' insertion.

OpenSTA passes no rising clock edge through the kit's ICG while its SE pin
is held at 1, as scan_en holds it in shift mode, while sign-off times
through the gates. The session therefore holds the SE pin of every ICG at
0 while it measures. The rising clock arc of the gate does not depend on
SE, so the shift-mode files take the same reference registers and
arrivals as the functional ones. A chip flow that times a shift-mode SDC in
OpenSTA with the kit's Liberty will still see the registers behind the root
gates as unclocked, as the SDC itself notes.

Timing with each hand-off SDC was compared with timing with the project's
SDC on the same routed database and SPEF, in both modes at SS, TT and FF
(run handoff_sdc_numbers). The worst setup and hold slack of every port
agree within 0.002 ps (the numbers are written to 0.001 ps), and the worst
slacks of each level equal those of sign-off's timing of the same
databases (runs lane_signoff_names and top_repaired_signoff).

``make views-readback`` reads each LEF into OpenROAD, each Liberty model,
the netlist, the SS SPEF and every SDC file into OpenSTA, the netlist into
Yosys and the GDS into KLayout. It fails on any error, on a warning while
a view of the level is read, on a missing view, on a model whose supply is
not its corner's, on a loaded net without parasitics, on an SDC file that
sources another file or names /opt/signoff, on a GDS whose outline differs
from the LEF's, and on pins that differ between the LEF, the Liberty
models and the netlist. Its own
test on damaged views runs in ``make own-checks-bad``.

8.3 Estimates
-------------

The flit store macros have a typical-only Liberty view, which is used at
SS and FF with a 10% derate. Timing through the macros at the top, in its
Liberty models and in its sign-off, is therefore an estimate, and so is
every power and IR-drop figure that counts the macros (6 mW each).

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

10 Reports
==========

The reports are built by make into build/own_checks/ and read the routed
databases and their extracted parasitics. The excerpts below are from run
rel14_make_signoff, the make signoff of commit ee2feef that built release
1.2.

10.1 Gray Buses
---------------

``make check-gray`` writes build/own_checks/gray_bus.rpt: each bit of the
partition's write and read pointer buses, from the launching register's
clock pin to the first synchronizer stage, at SS and FF, against 600 ps,
and each bus's arrival spread against 120 ps. Every lane placement uses the
same hardened layout, so one table covers all four. Worst bits and spreads:

=======  =====  ===================  ==================  ===========
corner   bus    worst bit            worst delay (ps)    spread (ps)
=======  =====  ===================  ==================  ===========
SS       write  write_gray[5]        131.9               46.0
SS       read   read_gray[5]         136.4               47.3
FF       write  write_gray[5]        67.2                23.7
FF       read   read_gray[5]         71.3                25.5
=======  =====  ===================  ==================  ===========

10.2 Idle Power
---------------

``make check-idle-power`` writes build/own_checks/idle_power.rpt from two
zero-delay gate-level simulations of both levels' routed netlists with
their parasitics, at TT (0.70 V, 25 C). Both sides count the same 97,747
standard cells of the top and its four partitions, and leave the four flit
store macros out.

========  ==========  ===========  ==========================================================
run       start (ns)  length (ns)  standard-cell power
========  ==========  ===========  ==========================================================
idle      645.0       421.7        4.013 mW, every lane in electrical idle, all clocks running
workload  508.5       1000.0       51.163 mW
========  ==========  ===========  ==========================================================

Idle draws 7.8% of the workload's standard-cell power, against at most
15%. Sign-off's power figure of the same layout, 69.06 mW in run
rel14_make_signoff, is a different sum. It averages its own workload run
from reset on (3,266.7 ns) and counts the top's cells (12.75 mW), each
partition at its own run's 5.77 mW (23.07 mW), and the flit store macros at
9.24 mW from their Liberty view plus the 6 mW each that the sign-off file
adds (24.00 mW). Its standard cells draw 35.83 mW over that longer window,
which holds reset and start-up as well as load.

10.3 Flat Timing
----------------

``make check-flat-timing`` times the top and its four partitions in one
session from the routed netlists of both levels, with the partition's
extraction read under each instance. Setup is checked at SS and hold at FF,
in both modes. The top's SDC of the mode is read first. In shift mode the
SE pin of every clock gate is then held at 0, because OpenSTA passes no
rising clock edge through the kit's ICG while scan_en holds SE at 1. The
rising clock arc of the gate does not depend on SE, so the registers
behind the gates are clocked as in sign-off. The partition's SDC
of the same mode is then evaluated once for each instance (u_lane0 to
u_lane3), and only its timing exceptions are kept, with every register and
pin looked up under that instance. A partition port is a hierarchical pin in
the flat netlist and starts or ends no path, so an exception from or to a
port is applied through that pin. Clocks, port budgets, derates and case
values are the top's. The top's SDC bounds none of the crossings inside the
partitions, so a chip flow that times the block flat must apply the
partition's exceptions in the same way.

The check fails on a negative slack, when a pattern of the partition's SDC
matches nothing under an instance, when that file holds a command that is
neither an exception nor a clock, budget, derate, load or case setting, and
when a register path between an rx_clkN and core_clk is still timed against
its clock pair. Such a path is a crossing without an exception. In func
mode its setup window is a few ps, but in shift mode both clocks run at
10 ns and it would pass. Each session also counts the register clock pins
and fails on any without a clock arrival, whether no clock reaches it or a
constant stops the clock, and on any unconstrained endpoint.

The results are listed in the following table.

=====  ======  =====  ========  ==========================================================
mode   corner  check  WNS (ps)  worst path
=====  ======  =====  ========  ==========================================================
func   SS      setup  +24.4     u_flit_store.head_slot_q[1] to
                                u_flit_store.head_entry_q[47]
shift  SS      setup  +148.2    u_lane0/u_storage.g_entry[3].entry[65] to
                                u_lane0/u_read.skp_here, the 600 ps bound of the
                                crossing, the same in every lane
func   FF      hold   +5.2      scan_in[11] to u_lane0/u_read.write_seen[5]
shift  FF      hold   +7.7      u_flit_output.u_crc_check.stage_data[159] to
                                u_flit_output.u_crc_check.stage_data[152], SI
=====  ======  =====  ========  ==========================================================

Each of the four sessions timed 19,967 registers, with none unclocked and
no unconstrained endpoint.

11 Spare Cells
==============

Both levels carry spare cells for changes in the metal layers alone
(specification, 11.5). They stand in clusters on a grid about 14 um apart
in the partition and 20 um apart at the top, and each cluster is one run of
cells along a row: a TIELO and a TIEHI, inverters, NAND2, NOR2, an AO22 for
a mux, and in some clusters a clock gate and flops.

11.1 Finding Them
-----------------

Every spare is named spare_KIND_N. The kinds are listed in the following
table.

==========  ===============  ===============================================
kind        cell             connections as built
==========  ===============  ===============================================
inv         INVx2            A on spare_low_C, Y open
nand2       NAND2x1          A and B on spare_low_C, Y open
nor2        NOR2x1           A and B on spare_low_C, Y open
mux         AO22x1           all four inputs on spare_low_C, Y open
icg         ICGx1            CLK, ENA and SE on spare_low_C, GCLK open
flop        SDFHx1           CLK on the nearest scan flop's clock net, SE on
                             its scan enable net, D on spare_low_C, SI and QN
                             on a scan chain
async_flop  DFFASRHQNx1      CLK as a flop, D on spare_low_C, SETN and RESETN
                             on spare_high_C, QN open
tielo       TIELOx1          L drives spare_low_C
tiehi       TIEHIx1          H drives spare_high_C where an async_flop needs
                             it, open otherwise
==========  ===============  ===============================================

C is the cluster's number, so the cells of one cluster share their tie
nets. A gate or clock gate is free while its output is open, and a flop
while its D is on a spare_low net. An ECO script finds the free spares of a
kind by query and takes the one nearest the change, for example the NAND2
nearest a point (x, y) in microns:

.. code-block:: tcl

   set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
   set found {}
   foreach inst [get_cells spare_nand2_*] {
     set cell [sta::sta_to_db_inst $inst]
     if {[[$cell findITerm Y] getNet] ne "NULL"} continue
     lassign [$cell getLocation] cell_x cell_y
     set gap [expr {abs($cell_x / double($dbu) - $x) + abs($cell_y / double($dbu) - $y)}]
     lappend found [list $gap [$cell getName]]
   }
   set nearest [lindex [lsort -real -index 0 $found] 0 1]

11.2 Using Them
---------------

A change is a script on the routed database, as the project's ECO rule
asks. It disconnects each input of the chosen spare from the tie net,
connects it to the function's net, connects the output to its loads, and
routes the changed nets again. No cell is added or moved, so the base
layers stay as built, which the ECO's own sign-off holds with a [frozen]
table that keeps base_layers.

For a 2:1 mux, the AO22 takes the two data inputs on A1 and B1, the select
on A2 and the select inverted by a spare inv of the same cluster on B2. A
synchronous reset goes in front of a spare flop through a NAND2 or NOR2.
A spare flop is already clocked by its neighbours' clock net (at the top,
the nearest free-running core_clk or datapath gate net) and scan
enable, and its SI and QN stay on the chain, so its QN may take functional
loads but must keep driving the next SI. A flop needed in another domain
has its CLK moved to a leaf net of that domain nearby, and the chain that
it sits on then crosses domains, which the ECO must repair by taking it off
the chain (SI to spare_low_C, and the previous stage's QN to the next SI).
A spare clock gate is cut into the clock net it gates: CLK to that net,
ENA to the enable, SE to the scan enable net, and GCLK to the gated loads.
