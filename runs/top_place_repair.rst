.. ============================================================================
.. top_place_repair.rst : top placement, crossings and flit_ready setup
.. ============================================================================

=====================================
Top Placement, Setup Repair
=====================================

Runs
====

The first placement of the top ran in a scratch copy with the endpoint check
skipped. It is compared here with ``make top-place`` on the committed flow
and with a trial copy of that run, which skips the same check and nothing
else. The committed run stops at the check, as it must while the partition's
placement-stage view has no arcs to its scan outputs::

   Warning: There are 12 unconstrained endpoints.
     scan_out[10]
     ...
     scan_out[9]
   Error: place.tcl, 41 unconstrained endpoints or unclocked registers

scan_out[9] to scan_out[20] are the partitions' chains. The check stays as
it is and passes once the partition's stitched views are in
build/orust_lane/views/.

Tool lines
==========

The scratch run missed core_clk and the APB crossing bound::

   core_clk     max         -31.7       -754.8
   crossings    max          -8.7        -54.9

   Startpoint: flit_ready (input port clocked by core_clk)
   Endpoint: u_flit_output.port_q[67]$_SDFFE_PN0P_
        380.0  380.0 v input external delay
         ...
   21   18.6   79.0   82.1  706.5 v place2839/Y (BUFx3_ASAP7_75t_R)
                             920.3   data arrival time
                             -31.7   slack (VIOLATED)

   Startpoint: u_apb_registers.access_address[9]$_DFFE_PP_
   Endpoint: u_apb_registers.response_data[19]$_DFFE_PP_
                             -8.7   slack (VIOLATED)

Diagnosis
=========

flit_ready arrives 380 ps into the 941 ps cycle and selects the next word
for every port register of the flit output, about 260 flops, through a
buffer tree three levels deep and a three-gate enable and reset cone. The
stage ran no setup repair at all, only repair_design.

The APB request payload was decoded in core_clk straight from the apb_clk
registers, so the read mux sat inside the 600 ps crossing bound. The RTL now
copies the payload into core_clk registers (core_address, core_write,
core_wdata) once the synchronized request is seen. The crossing exception
was moved from "payload to any core_clk endpoint" to "payload to its core
copy", which names both ends.

Fix
===

place.tcl legalizes once after global placement and electrical repair, runs
repair_timing -setup at SS on placement parasitics, and legalizes again.
The repair needed 12 Vt swaps and no new buffers. The constraints now bound
access_* to core_address, core_write and core_wdata only.

Results
=======

The placement figures are compared in the following table (SS, ideal
clocks, placement parasitics).

=========================  ==============  ============================
figure                     scratch run     trial of the committed flow
=========================  ==============  ============================
cells                      37,913          37,966
core_clk WNS               -31.7 ps        +4.7 ps
core_clk TNS               -754.8 ps       0
crossings WNS              -8.7 ps         +124.1 ps
rx_clk WNS                 +410.9 ps       +410.9 ps
hold WNS (SS, ideal)       +39.8 ps        +40.3 ps
utilization                44.4 %          41.7 %
=========================  ==============  ============================

The worst crossing is now the lane configuration into the partitions'
rx_clk side, and the APB payload copy no longer appears among the five
worst paths. The flit_ready path is met by 4.7 ps only, because the port
and its fan-out take 499 ps of the 504 ps left after the input budget,
uncertainty and setup time. A
registered flit_ready with a skid entry in flit_output would remove the
path from the critical list.

Not checked here: hold at FF and anything that needs a built clock tree.
The run ran 4 min 44 s on 4 threads.
