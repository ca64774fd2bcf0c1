// ============================================================================
// four_state_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic [3:0] rx_clk   = '0;
  logic       core_clk = 1'b0;
  logic       apb_clk  = 1'b0;

  always #0.500 rx_clk[0] = ~rx_clk[0];
  always #0.500 rx_clk[1] = ~rx_clk[1];
  always #0.500 rx_clk[2] = ~rx_clk[2];
  always #0.500 rx_clk[3] = ~rx_clk[3];
  always #0.4705 core_clk = ~core_clk;
  always #5.000 apb_clk   = ~apb_clk;

  // --------------------------------------------------------------------------
  // Resets, minimum lengths of the specification
  // --------------------------------------------------------------------------

  localparam real RX_RESET_NS   = 16.0;
  localparam real CORE_RESET_NS = 16.0;
  localparam real APB_RESET_NS  = 50.0;

  logic [3:0] rst_rx_n   = '0;
  logic       rst_core_n = 1'b0;
  logic       rst_apb_n  = 1'b0;

  initial begin
    #(RX_RESET_NS);
    rst_rx_n = '1;
  end

  // +skip_core_reset leaves the core side unreset, to show that the
  // registers start unknown.
  initial begin
    if ($test$plusargs("skip_core_reset"))
      rst_core_n = 1'b1;
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
  end

  initial begin
    #(APB_RESET_NS);
    rst_apb_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic [11:0] apb_paddr   = '0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;

  wire [255:0] flit_data;
  wire         flit_valid;
  wire         flit_first;
  wire         flit_last;
  wire         flit_gap;
  wire         flit_crc_err;
  wire         flit_fec_err;
  wire         err_overflow;
  wire         err_underflow;
  wire         err_deskew;
  wire         err_lock;
  wire         err_store_full;
  wire         err_crc;
  wire         err_fec;
  wire [1:0]   trn_eq_phase;
  wire [15:0]  trn_eq_preset;
  wire         trn_eq_update;
  wire         trn_ts1_rcvd;
  wire         trn_ts2_rcvd;
  wire         trn_rx_idle;
  wire         trn_rx_ready;
  wire         trn_l0s_exit;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [20:0]  scan_out;

  orust_pcs dut (
    .rx_clk0            (rx_clk[0]),
    .rx_clk1            (rx_clk[1]),
    .rx_clk2            (rx_clk[2]),
    .rx_clk3            (rx_clk[3]),
    .rst_rx0_n          (rst_rx_n[0]),
    .rst_rx1_n          (rst_rx_n[1]),
    .rst_rx2_n          (rst_rx_n[2]),
    .rst_rx3_n          (rst_rx_n[3]),
    .pipe0_rx_data      (64'd0),
    .pipe1_rx_data      (64'd0),
    .pipe2_rx_data      (64'd0),
    .pipe3_rx_data      (64'd0),
    .pipe0_rx_valid     (1'b0),
    .pipe1_rx_valid     (1'b0),
    .pipe2_rx_valid     (1'b0),
    .pipe3_rx_valid     (1'b0),
    .pipe0_rx_elec_idle (1'b0),
    .pipe1_rx_elec_idle (1'b0),
    .pipe2_rx_elec_idle (1'b0),
    .pipe3_rx_elec_idle (1'b0),
    .core_clk           (core_clk),
    .rst_core_n         (rst_core_n),
    .flit_data          (flit_data),
    .flit_valid         (flit_valid),
    .flit_first         (flit_first),
    .flit_last          (flit_last),
    .flit_gap           (flit_gap),
    .flit_crc_err       (flit_crc_err),
    .flit_fec_err       (flit_fec_err),
    .flit_ready         (1'b1),
    .err_overflow       (err_overflow),
    .err_underflow      (err_underflow),
    .err_deskew         (err_deskew),
    .err_lock           (err_lock),
    .err_store_full     (err_store_full),
    .err_crc            (err_crc),
    .err_fec            (err_fec),
    .trn_eq_enable      (1'b0),
    .trn_flush          (1'b0),
    .trn_eq_phase       (trn_eq_phase),
    .trn_eq_preset      (trn_eq_preset),
    .trn_eq_update      (trn_eq_update),
    .trn_ts1_rcvd       (trn_ts1_rcvd),
    .trn_ts2_rcvd       (trn_ts2_rcvd),
    .trn_rx_idle        (trn_rx_idle),
    .trn_rx_ready       (trn_rx_ready),
    .trn_l0s_exit       (trn_l0s_exit),
    .apb_clk            (apb_clk),
    .rst_apb_n          (rst_apb_n),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (32'd0),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (21'd0),
    .scan_out           (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 39;

  wire [OUTPUTS-1:0] control = {
    flit_valid, flit_first, flit_last, flit_gap, flit_crc_err, flit_fec_err,
    err_overflow, err_underflow, err_deskew, err_lock, err_store_full, err_crc, err_fec,
    trn_eq_phase, trn_eq_preset, trn_eq_update, trn_ts1_rcvd, trn_ts2_rcvd,
    trn_rx_idle, trn_rx_ready, trn_l0s_exit,
    apb_pready, apb_pslverr
  };

  // Names by bit, lowest first
  string names [OUTPUTS] = '{
    "apb_pslverr", "apb_pready", "trn_l0s_exit", "trn_rx_ready", "trn_rx_idle",
    "trn_ts2_rcvd", "trn_ts1_rcvd", "trn_eq_update",
    "trn_eq_preset[0]", "trn_eq_preset[1]", "trn_eq_preset[2]", "trn_eq_preset[3]",
    "trn_eq_preset[4]", "trn_eq_preset[5]", "trn_eq_preset[6]", "trn_eq_preset[7]",
    "trn_eq_preset[8]", "trn_eq_preset[9]", "trn_eq_preset[10]", "trn_eq_preset[11]",
    "trn_eq_preset[12]", "trn_eq_preset[13]", "trn_eq_preset[14]", "trn_eq_preset[15]",
    "trn_eq_phase[0]", "trn_eq_phase[1]",
    "err_fec", "err_crc", "err_store_full", "err_lock", "err_deskew", "err_underflow",
    "err_overflow", "flit_fec_err", "flit_crc_err", "flit_gap", "flit_last",
    "flit_first", "flit_valid"
  };

  // --------------------------------------------------------------------------
  // APB reads after reset
  // --------------------------------------------------------------------------

  task automatic apb_read(input logic [11:0] address);
    @(posedge apb_clk);
    apb_paddr <= address;
    apb_psel  <= 1'b1;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do
      @(posedge apb_clk);
    while (apb_pready !== 1'b1 && $time < 3000);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  // Checking starts once every reset and its synchronizer has released, and
  // lasts two microseconds, sampled on every core_clk and apb_clk edge.
  localparam real CHECK_FROM_NS = 100.0;
  localparam real CHECK_TO_NS   = 2100.0;

  bit   checking = 1'b0;
  bit   seen [OUTPUTS];
  real  first_ns [OUTPUTS];
  int   unknown = 0;

  task automatic sample();
    for (int i = 0; i < OUTPUTS; i++) begin
      if (control[i] === 1'bx || control[i] === 1'bz) begin
        if (!seen[i])
          first_ns[i] = $realtime;
        seen[i] = 1'b1;
      end
    end
  endtask

  always @(negedge core_clk) if (checking) sample();
  always @(negedge apb_clk)  if (checking) sample();

  // A deliberate unknown on one output shows that the check can fail.
  string inject;
  initial begin
    if ($value$plusargs("inject_x=%s", inject)) begin
      #(CHECK_FROM_NS + 300.0);
      if (inject == "flit_valid")
        force flit_valid = 1'bx;
      else if (inject == "err_lock")
        force err_lock = 1'bx;
      else if (inject == "apb_pslverr")
        force apb_pslverr = 1'bz;
      else
        $display("unknown +inject_x=%s", inject);
    end
  end

  initial begin
    #(CHECK_FROM_NS);
    checking = 1'b1;
    apb_read(12'h000);
    apb_read(12'h008);
    apb_read(12'hFF0);
    #(CHECK_TO_NS - $realtime);
    checking = 1'b0;

    for (int i = OUTPUTS - 1; i >= 0; i--) begin
      if (seen[i]) begin
        $display("UNKNOWN %s from %0.3f ns", names[i], first_ns[i]);
        unknown++;
      end
    end
    if (unknown == 0)
      $display("FOUR STATE PASS: no control output unknown from %0.0f to %0.0f ns", CHECK_FROM_NS, CHECK_TO_NS);
    else
      $display("FOUR STATE FAIL: %0d control output bits unknown after reset", unknown);
    $finish;
  end

endmodule
