.. ============================================================================
.. handoff_sdc_numbers.rst : hand-off SDC with port delays as numbers
.. ============================================================================

========================================
Hand-off SDC With Port Delays as Numbers
========================================

Runs
====

- handoff_sdc_views: ``make views views-readback`` with
  flow/common/handoff_sdc.tcl on the routed databases of the working build
  (the partition, equal to the release's byte for byte, and the top of run
  top_macro_leaf_eco3), pinned to two cores of the shared machine. Only the
  twelve SDC sessions ran, since every other view was up to date: 3 min
  22 s for the partition's six and 15 min 29 s for the top's.
- handoff_sdc_numbers: every level, mode and corner timed twice in
  OpenROAD on the same routed database and SPEF, once with the project's
  SDC and once with the hand-off SDC of that corner. Both sessions were set
  up as the generator's (clocks propagated, on-chip variation, recovery and
  removal checks, SPEF read again after the SDC, SE of every ICG held at
  0), and the worst setup and hold slack of every port were compared. The
  comparison script is not part of the repository.

Cause
=====

The project's SDC takes each synchronous port budget from the mean clock
arrival at the level's registers through at_mean_arrival, a procedure of
the sign-off installation that the SDC sources from /opt/signoff/sdc.tcl.
It returns the register nearest the mean as a reference pin. A chip flow
has neither the file nor the procedure, so the hand-off SDC must carry the
numbers.

First attempt
=============

The first generator took the early arrival of the reference register for
an output's -max delay and the late one for its -min delay, as for a
capturing clock. Every output then differed from the project's SDC by the
spread of its clock at the reference register. The comparison's lines for
the partition in functional mode at SS give the worst slack of each port
group in ps, first with the project's SDC, then with the hand-off SDC:

::

   lane.func.ss eb_data     setup    368.578    337.784  hold     89.556     58.761
   lane.func.ss dsk_marker  setup    234.224    203.429  hold    100.558     69.763
   lane.func.ss scan_out    setup    386.477    355.682  hold     69.312     30.982

The differences are 30.795 ps for core_clk (165.250 less 134.455 ps) and
38.330 ps for rx_clk (215.152 less 176.822 ps). OpenSTA times a reference
pin by the late arrival for -max and the early arrival for -min, on inputs
and outputs alike, and the generator now does the same. The inputs agreed
from the start.

Shift mode
==========

Without a hold on the gates' SE pins, the shift-mode session of the
partition chose u_control.skp_drop_last and u_control.u_rx_reset.stage1 as
reference registers (mean rx_clk arrival 170.55 ps at SS), because OpenSTA
stops the rising clock edge at every ICG once scan_en holds SE at 1, so
only the registers on free clocks were counted. Sign-off's shift-mode
timing (run lane_signoff_names) chose u_read.eb_data[18] and
u_storage.g_entry[24].entry[25], as in functional mode. With SE held at 0
in the session, the generator chose the same registers as sign-off in
every level, mode and corner (runs lane_signoff_names and
top_repaired_signoff, on the same databases).

The reference registers of the functional files are listed in the
following table. The shift-mode files name the same registers with the
same arrivals. At the top, rx_clk0 to rx_clk3 reach no register of the
level, so their budgets stand as written.

==========  ========  ======  =================================================  ========  =======
level       clock     corner  register                                           early ps  late ps
==========  ========  ======  =================================================  ========  =======
orust_lane  rx_clk    SS      u_storage.g_entry[24].entry[25]$_DFFE_PP_/CLK      176.822   215.152
orust_lane  core_clk  SS      u_read.eb_data[18]$_DFFE_PP_/CLK                   134.455   165.250
orust_lane  rx_clk    TT      u_storage.g_entry[3].entry[33]$_DFFE_PP_/CLK       130.516   157.373
orust_lane  core_clk  TT      u_read.eb_data[18]$_DFFE_PP_/CLK                   99.091    120.646
orust_lane  rx_clk    FF      u_storage.g_entry[8].entry[36]$_DFFE_PP_/CLK       105.782   126.378
orust_lane  core_clk  FF      u_read.eb_data[18]$_DFFE_PP_/CLK                   80.098    96.823
orust_pcs   core_clk  SS      u_flit_output.g_entry[3].entry_q[103]$_DFF_P_/CLK  409.954   468.795
orust_pcs   apb_clk   SS      u_apb_registers.apb_prdata[15]$_SDFFE_PN0P_/CLK    54.115    63.140
orust_pcs   core_clk  TT      u_flit_store.g_row[0].row_q[19]$_DFF_P_/CLK        305.415   349.154
orust_pcs   apb_clk   TT      u_apb_registers.apb_prdata[26]$_SDFFE_PN0P_/CLK    40.250    46.791
orust_pcs   core_clk  FF      u_flit_output.g_entry[5].entry_q[70]$_DFF_P_/CLK   246.334   281.458
orust_pcs   apb_clk   FF      u_apb_registers.apb_prdata[10]$_SDFFE_PN0P_/CLK    32.433    37.451
==========  ========  ======  =================================================  ========  =======

Results
=======

Each row of the following table compares the two sessions of one level,
mode and corner. The worst setup and hold slacks are the same with either
SDC, and equal those of sign-off's timing of the same databases (runs
lane_signoff_names and top_repaired_signoff). The largest difference is
the largest change in the worst setup or hold slack of any one port. It
comes from the three decimals to which the numbers are written and from
the timer's single-precision arithmetic near 9 ns.

==========  =====  ======  =====  ==============  =============  =====================
level       mode   corner  ports  worst setup ps  worst hold ps  largest difference ps
==========  =====  ======  =====  ==============  =============  =====================
orust_lane  func   SS      167    +27.914         +26.733        0.0004
orust_lane  func   TT      167    +95.982         +16.015        0.0005
orust_lane  func   FF      167    +127.918        +9.129         0.0004
orust_lane  shift  SS      167    +38.028         +26.733        0.0005
orust_lane  shift  TT      167    +95.982         +16.015        0.0003
orust_lane  shift  FF      167    +127.918        +9.129         0.0005
orust_pcs   func   SS      697    +9.301          +18.280        0.0010
orust_pcs   func   TT      697    +138.058        +11.562        0.0005
orust_pcs   func   FF      697    +208.953        +6.268         0.0005
orust_pcs   shift  SS      697    +185.955        +18.280        0.0020
orust_pcs   shift  TT      697    +317.584        +11.562        0.0020
orust_pcs   shift  FF      697    +389.928        +6.268         0.0006
==========  =====  ======  =====  ==============  =============  =====================

Read-back
=========

``make views views-readback`` (run handoff_sdc_views) ended with PASS at
both levels, each reading its six SDC files onto its netlist:

::

   READBACK netlist orust_lane: 13618 instances, 167 ports, every loaded driver annotated, 0 without load, 6 SDC files
   READBACK netlist orust_pcs: 41337 instances, 697 ports, every loaded driver annotated, 44 without load, 6 SDC files

Before that, the first read-back failed on the copies that the former rule
had left in the same folders (``FAIL  views readback orust_lane:
build/orust_lane/views_handoff/orust_lane.func.sdc sources another file at
line 48``). They were removed by hand. A build folder that holds them
fails the same way until they are removed.

Not checked
===========

The hand-off SDC was read and timed in OpenSTA and OpenROAD only. The
release's top, whose routes differ from the working build's, was not
written again. Sign-off was not run with the hand-off SDC, since sign-off
reads the project's own constraints.
