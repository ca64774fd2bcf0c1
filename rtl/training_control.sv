// ============================================================================
// training_control.sv : TS1/TS2 tracking, equalization and L0s exit
// ============================================================================

module training_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             lw_valid,
  input  logic [3:0][2:0]  lw_kind,
  input  logic [3:0]       lw_first,
  input  logic [3:0][63:0] lw_data,
  input  logic [3:0]       active_logical,
  input  logic             path_run,
  input  logic             path_idle,
  input  logic             lanes_elec_idle,
  input  logic             deskew_done,
  input  logic             trn_eq_enable,
  output logic [1:0]       trn_eq_phase,
  output logic [15:0]      trn_eq_preset,
  output logic             trn_eq_update,
  output logic             trn_ts1_rcvd,
  output logic             trn_ts2_rcvd,
  output logic             trn_rx_idle,
  output logic             trn_rx_ready,
  output logic             trn_l0s_exit
);

  localparam logic [2:0] KIND_TS1 = 3'd1;
  localparam logic [2:0] KIND_TS2 = 3'd2;

  // --------------------------------------------------------------------------
  // Set detection
  // --------------------------------------------------------------------------

  logic ts1_head;
  logic ts1_tail;
  logic ts2_head;
  logic ts2_tail;

  always_comb begin
    ts1_head = lw_valid;
    ts1_tail = lw_valid;
    ts2_head = lw_valid;
    ts2_tail = lw_valid;
    for (int l = 0; l < 4; l++) begin
      if (active_logical[l]) begin
        ts1_head = ts1_head & (lw_kind[l] == KIND_TS1) &  lw_first[l];
        ts1_tail = ts1_tail & (lw_kind[l] == KIND_TS1) & ~lw_first[l];
        ts2_head = ts2_head & (lw_kind[l] == KIND_TS2) &  lw_first[l];
        ts2_tail = ts2_tail & (lw_kind[l] == KIND_TS2) & ~lw_first[l];
      end
    end
  end

  // Symbols 6 and 7 of the first word carry the phase and the preset
  logic        ts1_pending;
  logic        ts2_pending;
  logic [1:0]  pending_phase;
  logic [15:0] pending_preset;
  logic [15:0] head_preset;

  for (genvar l = 0; l < 4; l++) begin : g_head_preset
    assign head_preset[4 * l +: 4] = active_logical[l] ? lw_data[l][59:56] : trn_eq_preset[4 * l +: 4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts1_pending <= 1'b0;
      ts2_pending <= 1'b0;
    end else if (lw_valid) begin
      ts1_pending <= ts1_head;
      ts2_pending <= ts2_head;
    end
  end

  always_ff @(posedge clk) begin
    if (ts1_head) begin
      pending_phase  <= lw_data[0][49:48];
      pending_preset <= head_preset;
    end
  end

  logic ts1_set;
  logic ts2_set;

  assign ts1_set = ts1_pending & ts1_tail;
  assign ts2_set = ts2_pending & ts2_tail;

  // --------------------------------------------------------------------------
  // Equalization phase and presets
  // --------------------------------------------------------------------------

  // The candidate phase is forgotten at a TS2 set and while equalization is
  // disabled, so both sets of a pair must be seen with it enabled.
  logic       candidate_valid;
  logic [1:0] candidate_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_phase <= 2'd0;
      trn_eq_phase    <= 2'd0;
      trn_eq_preset   <= 16'h0;
      trn_eq_update   <= 1'b0;
    end else begin
      trn_eq_update <= 1'b0;
      if (!trn_eq_enable || ts2_set) begin
        candidate_valid <= 1'b0;
      end else if (ts1_set) begin
        candidate_valid <= 1'b1;
        candidate_phase <= pending_phase;
        if (candidate_valid && candidate_phase == pending_phase && pending_phase != trn_eq_phase)
          trn_eq_phase <= pending_phase;
        trn_eq_preset <= pending_preset;
        trn_eq_update <= pending_preset != trn_eq_preset;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Link status
  // --------------------------------------------------------------------------

  logic idle_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trn_ts1_rcvd <= 1'b0;
      trn_ts2_rcvd <= 1'b0;
      trn_rx_idle  <= 1'b0;
      trn_rx_ready <= 1'b0;
      trn_l0s_exit <= 1'b0;
      idle_seen    <= 1'b0;
    end else begin
      trn_ts1_rcvd <= ts1_set;
      trn_ts2_rcvd <= ts2_set;
      trn_rx_idle  <= path_idle & lanes_elec_idle;
      trn_rx_ready <= path_run;
      trn_l0s_exit <= idle_seen & deskew_done;
      if (path_idle)
        idle_seen <= 1'b1;
      else if (deskew_done)
        idle_seen <= 1'b0;
    end
  end

endmodule
