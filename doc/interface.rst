.. ============================================================================
.. interface.rst : Orust-PCS ports and their behaviour
.. ============================================================================

==========================
Orust-PCS Interface
==========================

1 Top Ports
===========

The ports of orust_pcs are listed in the following table, with their edge
and clock. N is the physical lane, 0 to 3. Budgets are from the mean clock
arrival at the port registers.

=========================  ===  =====  =============  ==================  =================
port                       dir  width  edge           clock               budget
=========================  ===  =====  =============  ==================  =================
rx_clkN                    in   1      south, lane N                      clock
rst_rxN_n                  in   1      south, lane N                      asynchronous
pipeN_rx_data              in   64     south, lane N  rx_clkN             input 450 ps
pipeN_rx_valid             in   1      south, lane N  rx_clkN             input 450 ps
pipeN_rx_elec_idle         in   1      south, lane N                      asynchronous
core_clk                   in   1      south centre                       clock
rst_core_n                 in   1      south centre                       asynchronous
flit_data                  out  256    north          core_clk            output 380 ps
flit_valid                 out  1      north          core_clk            output 380 ps
flit_first                 out  1      north          core_clk            output 380 ps
flit_last                  out  1      north          core_clk            output 380 ps
flit_gap                   out  1      north          core_clk            output 380 ps
flit_crc_err               out  1      north          core_clk            output 380 ps
flit_fec_err               out  1      north          core_clk            output 380 ps
flit_ready                 in   1      north          core_clk            input 380 ps
err_overflow               out  1      north          core_clk            output 380 ps
err_underflow              out  1      north          core_clk            output 380 ps
err_deskew                 out  1      north          core_clk            output 380 ps
err_lock                   out  1      north          core_clk            output 380 ps
err_store_full             out  1      north          core_clk            output 380 ps
err_crc                    out  1      north          core_clk            output 380 ps
err_fec                    out  1      north          core_clk            output 380 ps
trn_eq_enable              in   1      north          core_clk            input 470 ps
trn_flush                  in   1      north          core_clk            input 470 ps
trn_eq_phase               out  2      north          core_clk            output 470 ps
trn_eq_preset              out  16     north          core_clk            output 470 ps
trn_eq_update              out  1      north          core_clk            output 470 ps
trn_ts1_rcvd               out  1      north          core_clk            output 470 ps
trn_ts2_rcvd               out  1      north          core_clk            output 470 ps
trn_rx_idle                out  1      north          core_clk            output 470 ps
trn_rx_ready               out  1      north          core_clk            output 470 ps
trn_l0s_exit               out  1      north          core_clk            output 470 ps
apb_clk                    in   1      west                               clock
rst_apb_n                  in   1      west                               asynchronous
apb_paddr                  in   12     west           apb_clk             input 5 ns
apb_psel                   in   1      west           apb_clk             input 5 ns
apb_penable                in   1      west           apb_clk             input 5 ns
apb_pwrite                 in   1      west           apb_clk             input 5 ns
apb_pwdata                 in   32     west           apb_clk             input 5 ns
apb_prdata                 out  32     west           apb_clk             output 5 ns
apb_pready                 out  1      west           apb_clk             output 5 ns
apb_pslverr                out  1      west           apb_clk             output 5 ns
scan_en                    in   1      west                               shift mode
test_mode                  in   1      west                               static
scan_in                    in   21     west, south    shift clock         shift mode
scan_out                   out  21     west, south    shift clock         shift mode
=========================  ===  =====  =============  ==================  =================

Scan chains 0 to 7 are the top's core_clk chains and chain 8 its apb_clk
chain, with pins on the west edge. Chains 9+3N to 11+3N belong to lane N and
have pins on the south edge beside that lane: 9+3N and 10+3N on rx_clkN,
11+3N on core_clk.

2 Partition Ports
=================

The ports of orust_lane are listed in the following table. Core-side
signals are in the core_clk domain and registered on both sides of the
boundary, except that dsk_read reaches the read pointer and marker register
in the same cycle (4.4 of the specification).

=================  ===  =====  ======  ==========  ==================================
port               dir  width  edge    clock       function
=================  ===  =====  ======  ==========  ==================================
rx_clk             in   1      south               lane clock
rst_rx_n           in   1      south               asynchronous
pipe_rx_data       in   64     south   rx_clk      PIPE data
pipe_rx_valid      in   1      south   rx_clk      PIPE valid
pipe_rx_elec_idle  in   1      south               asynchronous
scan_in            in   3      south               chains 0, 1 rx_clk, chain 2 core_clk
scan_out           out  3      south
core_clk           in   1      north               core clock
rst_core_n         in   1      north               asynchronous
scan_en            in   1      north
test_mode          in   1      north
eb_data            out  64     north   core_clk    read register data
eb_tag             out  8      north   core_clk    read register tag
eb_valid           out  1      north   core_clk    read register holds a word
dsk_marker         out  1      north   core_clk    marker bit at the read pointer
dsk_read           in   1      north   core_clk    read strobe
dsk_flush          in   1      north   core_clk    flush request
cfg_lane_num       in   2      north   core_clk    logical lane number, seed select
cfg_width          in   2      north   core_clk    0 x4, 1 x2, 2 and 3 x1
sts_ready          out  1      north   core_clk    out of flush, writing, fill at
                                                   least EB_START
sts_flushed        out  1      north   core_clk    flush request acknowledged
sts_locked         out  1      north   core_clk    block lock
sts_idle           out  1      north   core_clk    pipe_rx_elec_idle synchronized to
                                                   core_clk
sts_overflow       out  1      north   core_clk    sticky overflow
sts_underflow      out  1      north   core_clk    one pulse for each read strobe
                                                   while empty
sts_lock_lost      out  1      north   core_clk    lock lost or rx reset, pulse
sts_skp_add        out  1      north   core_clk    SKP word added, pulse
sts_skp_drop       out  1      north   core_clk    SKP word dropped, pulse
=================  ===  =====  ======  ==========  ==================================

cfg_lane_num and cfg_width change only while dsk_flush is high, and reach the
rx side through synchronizers that the flush handshake waits for. While the
handshake runs, dsk_read is ignored: it loads no word and raises no
sts_underflow. The window opens at the core_clk edge after the one that
first samples dsk_flush high. It closes a few edges after sts_flushed falls,
since the lane still waits for the acknowledgement to fall after the request
(3.5 of the specification). Call C0 the core_clk edge at which sts_flushed
falls, which is also the edge at which the request falls. A strobe sampled
at C1 to C5 is always ignored, and one sampled at C9 or later is always
taken. At C6 to C8 a strobe may or may not be taken, so the core side must
either hold dsk_read low there or accept either outcome. The bounds follow
from the handshake with core_clk at 0.941 ns and rx_clk at 1.0 ns. The
request reaches the rx side through a two-stage synchronizer on rx_clk, the
acknowledgement falls at the next rx_clk edge and returns through a
two-stage synchronizer on core_clk, the read hold ends at the next core_clk
edge, and the strobe is sampled at the edge after that. When each
synchronizer resolves at its first edge, the first strobe taken is at C6
or C7, depending on the phase of rx_clk. When one or both of them resolve
an edge late, it comes up to two edges later.
