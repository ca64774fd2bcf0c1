// ============================================================================
// orust_lane.sv : receive lane partition
// ============================================================================

module orust_lane #(
  parameter int EB_DEPTH = 28
) (
  // South edge
  input  logic        rx_clk,
  input  logic        rst_rx_n,
  input  logic [63:0] pipe_rx_data,
  input  logic        pipe_rx_valid,
  input  logic        pipe_rx_elec_idle,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]  scan_out,

  // North edge
  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic [63:0] eb_data,
  output logic [7:0]  eb_tag,
  output logic        eb_valid,
  output logic        dsk_marker,
  input  logic        dsk_read,
  input  logic        dsk_flush,
  input  logic [1:0]  cfg_lane_num,
  input  logic [1:0]  cfg_width,
  output logic        sts_ready,
  output logic        sts_flushed,
  output logic        sts_locked,
  output logic        sts_idle,
  output logic        sts_overflow,
  output logic        sts_underflow,
  output logic        sts_lock_lost,
  output logic        sts_skp_add,
  output logic        sts_skp_drop
);

  // Each entry above 20 holds one word of lane skew. Below 20 the buffer
  // overflows at link-up even without skew.
  if (EB_DEPTH < 20 || EB_DEPTH > 28) begin : g_depth_check
    $fatal(1, "orust_lane: EB_DEPTH must be 20 to 28");
  end

  // --------------------------------------------------------------------------
  // Clocks, resets and control
  // --------------------------------------------------------------------------

  logic       rx_gated_clk;
  logic       core_gated_clk;
  logic       rx_rst_n;
  logic       core_rst_n;
  logic       rx_flush;
  logic       idle_close;
  logic [1:0] lane_num;
  logic [1:0] width;
  logic       read_hold;
  logic       read_clear;
  logic       read_ready;
  logic       read_quiet;

  logic       idle_rx;
  logic       locked;
  logic       lock_lost_toggle;
  logic       overflow;
  logic       skp_drop_toggle;
  logic       eios_stop;

  lane_control u_control (
    .rx_clk            (rx_clk),
    .core_clk          (core_clk),
    .rst_rx_n          (rst_rx_n),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .pipe_rx_elec_idle (pipe_rx_elec_idle),
    .idle_rx           (idle_rx),
    .eios_stop         (eios_stop),
    .locked            (locked),
    .lock_lost_toggle  (lock_lost_toggle),
    .overflow          (overflow),
    .skp_drop_toggle   (skp_drop_toggle),
    .rx_gated_clk      (rx_gated_clk),
    .rx_rst_n          (rx_rst_n),
    .rx_flush          (rx_flush),
    .idle_close        (idle_close),
    .lane_num          (lane_num),
    .width             (width),
    .read_ready        (read_ready),
    .read_quiet        (read_quiet),
    .dsk_read          (dsk_read),
    .dsk_flush         (dsk_flush),
    .cfg_lane_num      (cfg_lane_num),
    .cfg_width         (cfg_width),
    .core_gated_clk    (core_gated_clk),
    .core_rst_n        (core_rst_n),
    .read_hold         (read_hold),
    .read_clear        (read_clear),
    .sts_flushed       (sts_flushed),
    .sts_locked        (sts_locked),
    .sts_idle          (sts_idle),
    .sts_overflow      (sts_overflow),
    .sts_underflow     (sts_underflow),
    .sts_lock_lost     (sts_lock_lost),
    .sts_skp_drop      (sts_skp_drop)
  );

  // --------------------------------------------------------------------------
  // rx pipeline
  // --------------------------------------------------------------------------

  logic [63:0] in_data;
  logic        in_valid;

  lane_input u_input (
    .clk               (rx_clk),
    .rst_n             (rx_rst_n),
    .pipe_rx_data      (pipe_rx_data),
    .pipe_rx_valid     (pipe_rx_valid),
    .pipe_rx_elec_idle (pipe_rx_elec_idle),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .idle              (idle_rx)
  );

  logic [63:0] aligned_data;
  logic        aligned_valid;
  logic        aligned_restart;

  block_aligner u_aligner (
    .clk              (rx_gated_clk),
    .rst_n            (rx_rst_n),
    .in_data          (in_data),
    .in_valid         (in_valid),
    .idle_close       (idle_close),
    .aligned_data     (aligned_data),
    .aligned_valid    (aligned_valid),
    .aligned_restart  (aligned_restart),
    .locked           (locked),
    .lock_lost_toggle (lock_lost_toggle)
  );

  logic [63:0] detect_data;
  logic [7:0]  detect_tag;
  logic        detect_valid;

  os_detector u_detector (
    .clk             (rx_gated_clk),
    .rst_n           (rx_rst_n),
    .width           (width),
    .aligned_data    (aligned_data),
    .aligned_valid   (aligned_valid),
    .aligned_restart (aligned_restart),
    .detect_data     (detect_data),
    .detect_tag      (detect_tag),
    .detect_valid    (detect_valid)
  );

  logic [63:0] plain_data;

  descrambler u_descrambler (
    .clk          (rx_gated_clk),
    .rst_n        (rx_rst_n),
    .lane_num     (lane_num),
    .detect_data  (detect_data),
    .detect_kind  (detect_tag[2:0]),
    .detect_first (detect_tag[3]),
    .detect_valid (detect_valid),
    .plain_data   (plain_data)
  );

  // --------------------------------------------------------------------------
  // Elastic buffer
  // --------------------------------------------------------------------------

  logic                   write_enable;
  logic [4:0]             write_slot;
  logic [7:0]             write_tag;
  logic [5:0]             write_gray;
  logic [5:0]             read_gray;
  logic [EB_DEPTH*72-1:0] entries;

  eb_write #(.EB_DEPTH(EB_DEPTH)) u_write (
    .clk             (rx_gated_clk),
    .rst_n           (rx_rst_n),
    .flush           (rx_flush),
    .idle            (idle_rx),
    .idle_close      (idle_close),
    .detect_tag      (detect_tag),
    .detect_valid    (detect_valid),
    .read_gray       (read_gray),
    .write_enable    (write_enable),
    .write_slot      (write_slot),
    .write_tag       (write_tag),
    .write_gray      (write_gray),
    .overflow        (overflow),
    .skp_drop_toggle (skp_drop_toggle),
    .eios_stop       (eios_stop)
  );

  eb_storage #(.EB_DEPTH(EB_DEPTH)) u_storage (
    .clk          (rx_gated_clk),
    .write_enable (write_enable),
    .write_slot   (write_slot),
    .write_data   (plain_data),
    .write_tag    (write_tag),
    .entries      (entries)
  );

  eb_read #(.EB_DEPTH(EB_DEPTH)) u_read (
    .clk           (core_gated_clk),
    .rst_n         (core_rst_n),
    .hold          (read_hold),
    .clear         (read_clear),
    .write_gray    (write_gray),
    .entries       (entries),
    .dsk_read      (dsk_read),
    .eb_data       (eb_data),
    .eb_tag        (eb_tag),
    .eb_valid      (eb_valid),
    .dsk_marker    (dsk_marker),
    .read_gray     (read_gray),
    .sts_ready     (sts_ready),
    .sts_skp_add   (sts_skp_add),
    .ready         (read_ready),
    .quiet         (read_quiet)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after synthesis, which rewires these pins
  assign scan_out = 3'b000;

endmodule
