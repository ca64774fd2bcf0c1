// ============================================================================
// flit_assembler.sv : de-striping of lane words into flit store words
// ============================================================================

module flit_assembler (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           width,
  input  logic                 path_abort,
  input  logic                 path_flush_entered,

  input  logic                 lw_valid,
  input  logic                 lw_run,
  input  logic [2:0]           lead_kind,
  input  logic                 lead_first,
  input  logic [3:0][63:0]     lw_data,

  input  logic                 store_full,

  // bank registers, one copy in each bank's pin channel
  output logic [1:0]           bank_valid,
  output logic [1:0][255:0]    bank_data,
  output logic [1:0][7:0]      bank_address,

  // syndrome feed
  output logic                 word_valid,
  output logic [2:0]           word_index,
  output logic [255:0]         word_data,
  output logic [5:0]           word_slot,
  output logic                 flit_abort,

  // slot accounting
  output logic                 flit_open,
  output logic                 flit_close,
  output logic                 flit_cancel,
  output logic                 flit_gap,

  output logic                 word_discarded,
  output logic                 chunk_error,
  output logic                 err_store_full
);

  localparam logic [1:0] WIDTH_X4 = 2'd0;
  localparam logic [1:0] WIDTH_X2 = 2'd1;

  // ==========================================================================
  // Chunk framing
  // ==========================================================================

  logic [4:0] chunk_q;
  logic       open_q;
  logic       dropping_q;
  logic [5:0] slot_q;
  logic [5:0] next_slot_q;
  logic       gap_pending_q;

  logic       take;
  logic       is_flit;
  logic       chunk_start;
  logic       chunk_last;
  logic       misframed;
  logic       flit_word;
  logic       drop_now;
  logic       open_now;
  logic       storing;
  logic       close_now;
  logic       cancel_now;
  logic [2:0] store_word;
  logic       word_complete;
  logic       target_bank;

  assign take        = lw_valid && lw_run && !path_abort;
  assign is_flit     = (lead_kind == 3'd0);
  assign chunk_start = (chunk_q == 5'd0);

  always_comb begin
    case (width)
      WIDTH_X4: begin
        chunk_last    = (chunk_q[2:0] == 3'd7);
        store_word    = chunk_q[2:0];
        word_complete = 1'b1;
      end
      WIDTH_X2: begin
        chunk_last    = (chunk_q[3:0] == 4'd15);
        store_word    = chunk_q[3:1];
        word_complete = chunk_q[0];
      end
      default: begin
        chunk_last    = (chunk_q == 5'd31);
        store_word    = chunk_q[4:2];
        word_complete = (chunk_q[1:0] == 2'd3);
      end
    endcase
  end

  // A chunk must start exactly after the previous one ends, and no ordered
  // set may stand inside a chunk.
  assign misframed  = take && (is_flit ? (chunk_start != lead_first) : !chunk_start);
  assign flit_word  = take && is_flit && !misframed;
  assign drop_now   = flit_word && chunk_start && store_full;
  assign open_now   = flit_word && chunk_start && !store_full;
  assign storing    = flit_word && (open_now || (open_q && !dropping_q));
  assign close_now  = storing && chunk_last;
  assign cancel_now = open_q && (path_abort || misframed);

  assign target_bank = store_word[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_q       <= 5'd0;
      open_q        <= 1'b0;
      dropping_q    <= 1'b0;
      slot_q        <= 6'd0;
      next_slot_q   <= 6'd0;
      gap_pending_q <= 1'b0;
    end else begin
      if (path_abort || misframed || (flit_word && chunk_last))
        chunk_q <= 5'd0;
      else if (flit_word)
        chunk_q <= chunk_q + 5'd1;

      if (cancel_now || close_now)
        open_q <= 1'b0;
      else if (open_now)
        open_q <= 1'b1;

      if (path_abort || misframed || (flit_word && chunk_last))
        dropping_q <= 1'b0;
      else if (drop_now)
        dropping_q <= 1'b1;

      if (open_now)
        slot_q <= next_slot_q;
      if (close_now)
        next_slot_q <= next_slot_q + 6'd1;

      gap_pending_q <= (gap_pending_q && !close_now) || drop_now || path_flush_entered;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_open      <= 1'b0;
      flit_close     <= 1'b0;
      flit_cancel    <= 1'b0;
      flit_gap       <= 1'b0;
      word_discarded <= 1'b0;
      chunk_error    <= 1'b0;
      err_store_full <= 1'b0;
    end else begin
      flit_open      <= open_now;
      flit_close     <= close_now;
      flit_cancel    <= cancel_now;
      flit_gap       <= close_now && gap_pending_q;
      word_discarded <= take && is_flit && !storing;
      chunk_error    <= misframed;
      err_store_full <= drop_now;
    end
  end

  assign flit_abort = flit_cancel;

  // ==========================================================================
  // De-striping
  // ==========================================================================

  // Byte j of a store word, for each width: x4 takes lane j mod 4 symbol
  // (j div 4), x2 lane j mod 2 symbol (j mod 16) div 2 in half j div 16, and
  // x1 lane 0 symbol j mod 8 in quarter j div 8.
  logic [31:0][7:0] byte_value;
  logic [3:0]       quarter_enable;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      case (width)
        WIDTH_X4: byte_value[j] = lw_data[j % 4][8 * (j / 4) +: 8];
        WIDTH_X2: byte_value[j] = lw_data[j % 2][8 * ((j % 16) / 2) +: 8];
        default:  byte_value[j] = lw_data[0][8 * (j % 8) +: 8];
      endcase
    end
    for (int q = 0; q < 4; q++) begin
      case (width)
        WIDTH_X4: quarter_enable[q] = 1'b1;
        WIDTH_X2: quarter_enable[q] = (q / 2 == int'(chunk_q[0]));
        default:  quarter_enable[q] = (q == int'(chunk_q[1:0]));
      endcase
    end
  end

  // ==========================================================================
  // Bank registers
  // ==========================================================================

  // A complete word stays in its bank register for the following cycle too,
  // because the next word of the same bank is at least two cycles behind. The
  // store uses that second cycle when the word misses its bank's write slot.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic load;

    assign load = storing && (target_bank == 1'(b));

    // Each quarter of a bank register has its own clock gate, which replaces
    // the hold path of 64 enable muxes.
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic quarter_clk;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load && quarter_enable[q]),
        .test_enable (scan_en),
        .gated_clk   (quarter_clk)
      );

      logic [63:0] quarter_q;

      always_ff @(posedge quarter_clk) begin
        quarter_q <= byte_value[8 * q +: 8];
      end

      assign bank_data[b][64 * q +: 64] = quarter_q;
    end

    always_ff @(posedge clk) begin
      if (load && word_complete)
        bank_address[b] <= {open_now ? next_slot_q : slot_q, store_word[2:1]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        bank_valid[b] <= 1'b0;
      else
        bank_valid[b] <= load && word_complete;
    end
  end

  // ==========================================================================
  // Syndrome feed
  // ==========================================================================

  assign word_valid = |bank_valid;
  assign word_index = bank_valid[1] ? {bank_address[1][1:0], 1'b1} : {bank_address[0][1:0], 1'b0};
  assign word_data  = bank_valid[1] ? bank_data[1] : bank_data[0];
  assign word_slot  = bank_valid[1] ? bank_address[1][7:2] : bank_address[0][7:2];

endmodule
