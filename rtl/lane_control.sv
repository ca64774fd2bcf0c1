// ============================================================================
// lane_control.sv : lane clock gates, resets, flush and status
// ============================================================================

module lane_control (
  input  logic       rx_clk,
  input  logic       core_clk,
  input  logic       rst_rx_n,
  input  logic       rst_core_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       pipe_rx_elec_idle,

  // rx side
  input  logic       idle_rx,
  input  logic       eios_stop,
  input  logic       locked,
  input  logic       lock_lost_toggle,
  input  logic       overflow,
  input  logic       skp_drop_toggle,
  output logic       rx_gated_clk,
  output logic       rx_rst_n,
  output logic       rx_flush,
  output logic       idle_close,
  output logic [1:0] lane_num,
  output logic [1:0] width,

  // core side
  input  logic       read_ready,
  input  logic       read_quiet,
  input  logic       dsk_read,
  input  logic       dsk_flush,
  input  logic [1:0] cfg_lane_num,
  input  logic [1:0] cfg_width,
  output logic       core_gated_clk,
  output logic       core_rst_n,
  output logic       read_hold,
  output logic       read_clear,
  output logic       sts_flushed,
  output logic       sts_locked,
  output logic       sts_idle,
  output logic       sts_overflow,
  output logic       sts_underflow,
  output logic       sts_lock_lost,
  output logic       sts_skp_drop
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic rx_reset_core_n;
  logic core_reset_rx_n;

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_in_n  (rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Each reset also clears the far side of the crossings that it owns
  reset_sync u_rx_reset_core (
    .clk       (core_clk),
    .rst_in_n  (rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rx_reset_core_n)
  );

  reset_sync u_core_reset_rx (
    .clk       (rx_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_rx_n)
  );

  // Clean copy for control flops, which must not see an asynchronous edge
  logic rx_reset_seen_n;

  sync_bit u_rx_reset_seen (
    .clk      (core_clk),
    .data_in  (rx_reset_core_n),
    .data_out (rx_reset_seen_n)
  );

  // --------------------------------------------------------------------------
  // Flush handshake, core side
  // --------------------------------------------------------------------------

  logic flush_ack_seen;
  logic flush_request;
  logic flush_done;
  logic flush_release;

  // Request, then flushed, then release until the acknowledge falls again
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !rx_reset_seen_n) begin
      flush_request <= 1'b1;
      flush_done    <= 1'b0;
      flush_release <= 1'b0;
    end else if (flush_release) begin
      flush_release <= flush_ack_seen;
    end else if (!flush_request) begin
      flush_request <= dsk_flush;
    end else if (!flush_done) begin
      flush_done <= flush_ack_seen;
    end else if (!flush_ack_seen) begin
      flush_done <= 1'b0;
    end else if (!dsk_flush) begin
      flush_request <= 1'b0;
      flush_done    <= 1'b0;
      flush_release <= 1'b1;
    end
  end

  // The read pointer moves only once the rx side ignores it. The rx reset
  // holds reads through its synchronized copy, which arrives before the
  // cleared write pointer and in step with sts_lock_lost, so the top sees
  // the lock loss ahead of the missing words.
  assign read_hold   = flush_request || flush_release || !rx_reset_seen_n;
  assign read_clear  = flush_request && flush_ack_seen;
  assign sts_flushed = flush_done;

  // --------------------------------------------------------------------------
  // Flush handshake, rx side
  // --------------------------------------------------------------------------

  logic flush_request_rx;
  logic flush_seen;
  logic flush_ack;

  sync_bit u_request_sync (
    .clk      (rx_clk),
    .data_in  (flush_request),
    .data_out (flush_request_rx)
  );

  sync_bit u_ack_sync (
    .clk      (core_clk),
    .data_in  (flush_ack),
    .data_out (flush_ack_seen)
  );

  // Acknowledge one cycle after the write pointer has been cleared
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      flush_seen <= 1'b0;
      flush_ack  <= 1'b0;
    end else begin
      flush_seen <= flush_request_rx;
      flush_ack  <= flush_request_rx && flush_seen;
    end
  end

  assign rx_flush = flush_request_rx || flush_ack || !core_reset_rx_n;

  // --------------------------------------------------------------------------
  // Configuration into the rx domain
  // --------------------------------------------------------------------------

  logic [1:0] lane_num_sync;
  logic [1:0] width_sync;

  for (genvar i = 0; i < 2; i++) begin : g_cfg_sync
    sync_bit u_lane_num_sync (
      .clk      (rx_clk),
      .data_in  (cfg_lane_num[i]),
      .data_out (lane_num_sync[i])
    );

    sync_bit u_width_sync (
      .clk      (rx_clk),
      .data_in  (cfg_width[i]),
      .data_out (width_sync[i])
    );
  end

  // Captured only during a flush, while the core side holds them still
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      lane_num <= '0;
      width    <= '0;
    end else if (flush_request_rx || flush_ack) begin
      lane_num <= lane_num_sync;
      width    <= width_sync;
    end
  end

  // --------------------------------------------------------------------------
  // rx clock gate
  // --------------------------------------------------------------------------

  logic [4:0] idle_count;
  logic       rx_gate_closed;
  logic       rx_enable;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || !idle_rx)
      idle_count <= '0;
    else if (!idle_count[4])
      idle_count <= idle_count + 5'd1;
  end

  // Close after the EIOS is written, or 16 cycles into idle without one
  assign idle_close = idle_rx && (rx_gate_closed || eios_stop || idle_count[4]);

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n)
      rx_gate_closed <= 1'b0;
    else
      rx_gate_closed <= idle_close;
  end

  // The gate opens on the synchronized idle, one edge before
  // rx_gate_closed falls, so that the aligner takes the first word after
  // idle from the input stages. A parked flush needs no clock, only its
  // entry and exit do.
  assign rx_enable = !rx_gate_closed || !idle_rx || (flush_request_rx != flush_ack);

  clock_gate u_rx_gate (
    .clk         (rx_clk),
    .enable      (rx_enable),
    .test_enable (scan_en),
    .gated_clk   (rx_gated_clk)
  );

  // --------------------------------------------------------------------------
  // core clock gate
  // --------------------------------------------------------------------------

  logic idle_core;
  logic core_gate_closed;
  logic core_enable;

  sync_bit u_idle_sync (
    .clk      (core_clk),
    .data_in  (pipe_rx_elec_idle),
    .data_out (idle_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      core_gate_closed <= 1'b0;
    else
      core_gate_closed <= idle_core && read_quiet;
  end

  assign core_enable = !core_gate_closed || (flush_request && !flush_done) || flush_release;

  clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_gated_clk)
  );

  // Underflow is taken on the free clock. A strobe while the gate is closed
  // clocks nothing behind it, and the gate may close with a pulse pending.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      sts_underflow <= 1'b0;
    else
      sts_underflow <= dsk_read && !read_ready && !read_hold;
  end

  // --------------------------------------------------------------------------
  // Status into the core domain
  // --------------------------------------------------------------------------

  logic lock_lost_sync;
  logic lock_lost_last;
  logic skp_drop_sync;
  logic skp_drop_last;
  logic rx_reset_last_n;

  sync_bit u_locked_sync (
    .clk      (core_clk),
    .data_in  (locked),
    .data_out (sts_locked)
  );

  sync_bit u_overflow_sync (
    .clk      (core_clk),
    .data_in  (overflow),
    .data_out (sts_overflow)
  );

  sync_bit u_lock_lost_sync (
    .clk      (core_clk),
    .data_in  (lock_lost_toggle),
    .data_out (lock_lost_sync)
  );

  sync_bit u_skp_drop_sync (
    .clk      (core_clk),
    .data_in  (skp_drop_toggle),
    .data_out (skp_drop_sync)
  );

  assign sts_idle = idle_core;

  always_ff @(posedge core_clk) begin
    lock_lost_last  <= lock_lost_sync;
    skp_drop_last   <= skp_drop_sync;
    rx_reset_last_n <= rx_reset_seen_n;
  end

  // A toggle cleared by an rx reset is not an event. The unsynchronized
  // reset masks it, because the cleared toggle needs two more core edges.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sts_lock_lost <= 1'b0;
      sts_skp_drop  <= 1'b0;
    end else begin
      sts_lock_lost <= (rx_reset_core_n && (lock_lost_sync != lock_lost_last)) ||
                       (rx_reset_last_n && !rx_reset_seen_n);
      sts_skp_drop  <= rx_reset_core_n && (skp_drop_sync != skp_drop_last);
    end
  end

endmodule
