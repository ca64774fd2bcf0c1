// ============================================================================
// block_aligner.sv : EIEOS search, block lock and barrel shifter
// ============================================================================

module block_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        idle_close,
  output logic [63:0] aligned_data,
  output logic        aligned_valid,
  output logic        aligned_restart,
  output logic        locked,
  output logic        lock_lost_toggle
);

  // --------------------------------------------------------------------------
  // Search stage
  // --------------------------------------------------------------------------

  logic [127:0] window;
  logic [127:0] window_next;
  logic         window_fresh;

  assign window_next = {in_data, window[127:64]};

  // Zero runs are built from bytes so that no long chain forms
  logic [14:0] byte_zero;
  logic [63:0] match;

  for (genvar j = 0; j < 15; j++) begin : g_byte
    assign byte_zero[j] = !(|window_next[8*j +: 8]);
  end

  // EIEOS word 0 at offset k = 8q + r: bits [k+63:k] zero and bit k+64 one
  for (genvar q = 0; q < 8; q++) begin : g_byte_offset
    logic middle_zero;

    assign middle_zero = &byte_zero[q+1 +: 7];

    for (genvar r = 0; r < 8; r++) begin : g_bit_offset
      logic tail_zero;
      logic head_zero;

      if (r == 0) begin : g_aligned
        assign tail_zero = byte_zero[q];
        assign head_zero = 1'b1;
      end else begin : g_unaligned
        assign tail_zero = !(|window_next[8*q+r +: 8-r]);
        assign head_zero = !(|window_next[8*q+64 +: r]);
      end

      assign match[8*q+r] = tail_zero && middle_zero && head_zero && window_next[8*q+r+64];
    end
  end

  // At most one offset can match, so an OR encoder gives the lowest
  logic [5:0] match_offset;

  for (genvar b = 0; b < 6; b++) begin : g_encode
    logic [63:0] offsets_with_bit;

    for (genvar k = 0; k < 64; k++) begin : g_offset
      assign offsets_with_bit[k] = (((k >> b) & 1) == 1) ? match[k] : 1'b0;
    end

    assign match_offset[b] = |offsets_with_bit;
  end

  // The previous word is stale after reset or idle, so it must not match
  logic       history;
  logic       found;
  logic       moved;
  logic       relock;
  logic [5:0] lock_offset;

  assign found  = in_valid && history && (|match);
  assign moved  = found && locked && (match_offset != lock_offset);
  assign relock = found && (!locked || moved);

  always_ff @(posedge clk) begin
    if (!rst_n || idle_close)
      history <= 1'b0;
    else if (in_valid)
      history <= 1'b1;
  end

  // At offset 0 the newest word is already whole, but only the next valid
  // word would push it out, and an EIOS that ends right before electrical
  // idle has none. A cycle without a valid word therefore moves it down at
  // once, and the valid word that follows does not pass it on again.
  logic drain;
  logic drained;

  assign drain = !in_valid && !drained && (lock_offset == 6'd0);

  always_ff @(posedge clk) begin
    if (in_valid)
      window[127:64] <= in_data;
  end

  always_ff @(posedge clk) begin
    if (in_valid || drain)
      window[63:0] <= window[127:64];
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      drained <= 1'b0;
    else if (drain)
      drained <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Lock
  // --------------------------------------------------------------------------

  // The lock offset is updated with the window, so the shifter below sees
  // the offset of its own window straight from a register
  logic restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked           <= 1'b0;
      lock_offset      <= '0;
      lock_lost_toggle <= 1'b0;
    end else if (idle_close) begin
      locked <= 1'b0;
    end else if (found) begin
      locked           <= 1'b1;
      lock_offset      <= match_offset;
      lock_lost_toggle <= lock_lost_toggle ^ moved;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_fresh <= 1'b0;
      restart      <= 1'b0;
    end else begin
      window_fresh <= (in_valid && (!drained || relock)) || drain;
      restart      <= relock && !idle_close;
    end
  end

  // --------------------------------------------------------------------------
  // Shift stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid   <= 1'b0;
      aligned_restart <= 1'b0;
    end else begin
      aligned_valid   <= window_fresh && locked && !idle_close;
      aligned_restart <= restart;
    end
  end

  always_ff @(posedge clk) begin
    if (window_fresh)
      aligned_data <= 64'(window[126:0] >> lock_offset);
  end

endmodule
