// ============================================================================
// fec_syndrome.sv : codeword syndromes and correction entry per flit
// ============================================================================

module fec_syndrome (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic [2:0]   word_index,
  input  logic [255:0] word_data,
  input  logic [5:0]   word_slot,
  input  logic         flit_abort,
  output logic         entry_valid,
  output logic [5:0]   entry_slot,
  output logic [2:0]   entry_correct,
  output logic [23:0]  entry_byte,
  output logic [23:0]  entry_magnitude,
  output logic [2:0]   entry_fail
);

  // --------------------------------------------------------------------------
  // GF(2^8) arithmetic, field polynomial 11Dh
  // --------------------------------------------------------------------------

  function automatic logic [7:0] gf_multiply(input logic [7:0] value, input logic [7:0] factor);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = value;
    for (int i = 0; i < 8; i++) begin
      if (factor[i])
        product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] power;
    power = 8'h01;
    for (int i = 0; i < exponent; i++)
      power = gf_multiply(power, 8'h02);
    return power;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: group sums within the word
  // --------------------------------------------------------------------------

  // Bytes j = g, g+3, g+6 ... of one word sit at consecutive positions of one
  // codeword, so each group reduces to a plain sum and an alpha-weighted sum.
  logic [2:0][7:0] group_plain;
  logic [2:0][7:0] group_weighted;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      group_plain[g]    = 8'h00;
      group_weighted[g] = 8'h00;
      for (int m = 0; m < 11; m++) begin
        if (g + 3 * m < 32) begin
          group_plain[g]    = group_plain[g] ^ word_data[8 * (g + 3 * m) +: 8];
          group_weighted[g] = group_weighted[g] ^ gf_multiply(word_data[8 * (g + 3 * m) +: 8], alpha_power(m));
        end
      end
    end
  end

  logic            stage_valid;
  logic [7:0]      stage_word;
  logic [5:0]      stage_slot;
  logic [2:0][7:0] stage_plain;
  logic [2:0][7:0] stage_weighted;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= word_valid & ~flit_abort;
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      stage_word     <= 8'h01 << word_index;
      stage_slot     <= word_slot;
      stage_plain    <= group_plain;
      stage_weighted <= group_weighted;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: accumulate per codeword
  // --------------------------------------------------------------------------

  // Word w feeds codeword c from group g = (c + w) mod 3, whose first byte is
  // at position (32w + g) div 3, so the weighted sum is scaled by that power.
  logic [2:0][7:0][7:0] scaled_candidate;
  logic [2:0][7:0][7:0] plain_candidate;

  for (genvar c = 0; c < 3; c++) begin : g_codeword_terms
    for (genvar w = 0; w < 8; w++) begin : g_word_terms
      localparam int GROUP = (c + w) % 3;
      localparam int BASE  = (32 * w + GROUP) / 3;

      assign scaled_candidate[c][w] = gf_multiply(stage_weighted[GROUP], alpha_power(BASE));
      assign plain_candidate[c][w]  = stage_plain[GROUP];
    end
  end

  logic [2:0][7:0] term_s0;
  logic [2:0][7:0] term_s1;

  // The word index is kept one-hot so the selects are AND-OR trees
  for (genvar c = 0; c < 3; c++) begin : g_codeword_select
    always_comb begin
      term_s0[c] = 8'h00;
      term_s1[c] = 8'h00;
      for (int w = 0; w < 8; w++) begin
        term_s0[c] = term_s0[c] | ({8{stage_word[w]}} & plain_candidate[c][w]);
        term_s1[c] = term_s1[c] | ({8{stage_word[w]}} & scaled_candidate[c][w]);
      end
    end
  end

  // A flush kills the flit in progress, including its word in stage 1, unless
  // that word is word 7 and the flit is already complete.
  logic take_word;
  logic finish_flit;
  logic collecting;

  assign take_word   = stage_valid & ~(flit_abort & ~stage_word[7]);
  assign finish_flit = take_word & collecting & stage_word[7];

  logic [2:0][7:0] accumulator_s0;
  logic [2:0][7:0] accumulator_s1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      collecting <= 1'b0;
    else if (flit_abort)
      collecting <= 1'b0;
    else if (take_word && stage_word[0])
      collecting <= 1'b1;
    else if (finish_flit)
      collecting <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      for (int c = 0; c < 3; c++) begin
        if (stage_word[0]) begin
          accumulator_s0[c] <= term_s0[c];
          accumulator_s1[c] <= term_s1[c];
        end else begin
          accumulator_s0[c] <= accumulator_s0[c] ^ term_s0[c];
          accumulator_s1[c] <= accumulator_s1[c] ^ term_s1[c];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Final syndromes
  // --------------------------------------------------------------------------

  logic [2:0][7:0] final_s0;
  logic [2:0][7:0] final_s1;
  logic [5:0]      final_slot;
  logic [1:0]      lookup_step;
  logic            lookup_busy;
  logic            lookup_done;

  // The final syndromes rotate by one codeword per lookup, so the log tables
  // always read codeword 0's place without a select in front of them. After
  // three lookups they are back in order.
  always_ff @(posedge clk) begin
    if (finish_flit) begin
      for (int c = 0; c < 3; c++) begin
        final_s0[c] <= accumulator_s0[c] ^ term_s0[c];
        final_s1[c] <= accumulator_s1[c] ^ term_s1[c];
      end
      final_slot <= stage_slot;
    end else if (lookup_busy) begin
      final_s0 <= {final_s0[0], final_s0[2:1]};
      final_s1 <= {final_s1[0], final_s1[2:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Log lookup, one codeword per cycle
  // --------------------------------------------------------------------------

  // The next flit cannot finish for eight cycles, so the final syndromes hold
  // through the whole sequence.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_busy <= 1'b0;
      lookup_step <= 2'd0;
      lookup_done <= 1'b0;
    end else begin
      lookup_done <= lookup_busy & (lookup_step == 2'd2);
      if (finish_flit) begin
        lookup_busy <= 1'b1;
        lookup_step <= 2'd0;
      end else if (lookup_busy) begin
        lookup_busy <= lookup_step != 2'd2;
        lookup_step <= lookup_step + 2'd1;
      end
    end
  end

  logic [7:0] log_s0;
  logic [7:0] log_s1;

  gf_log_table u_log_s0 (
    .value     (final_s0[0]),
    .logarithm (log_s0)
  );

  gf_log_table u_log_s1 (
    .value     (final_s1[0]),
    .logarithm (log_s1)
  );

  logic [2:0][7:0] stored_log_s0;
  logic [2:0][7:0] stored_log_s1;

  always_ff @(posedge clk) begin
    if (lookup_busy) begin
      stored_log_s0 <= {log_s0, stored_log_s0[2:1]};
      stored_log_s1 <= {log_s1, stored_log_s1[2:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Error position
  // --------------------------------------------------------------------------

  // k = (log S1 - log S0) mod 255. Both candidate differences are formed in
  // parallel and a compare picks one, to keep the carry chains short.
  logic            position_valid;
  logic [2:0][7:0] position;
  logic [2:0]      both_zero;
  logic [2:0]      one_zero;

  always_ff @(posedge clk) begin
    if (!rst_n)
      position_valid <= 1'b0;
    else
      position_valid <= lookup_done;
  end

  for (genvar c = 0; c < 3; c++) begin : g_position
    logic [7:0] difference;
    logic [7:0] wrapped;

    assign difference = stored_log_s1[c] - stored_log_s0[c];
    assign wrapped    = stored_log_s1[c] + ~stored_log_s0[c];

    always_ff @(posedge clk) begin
      if (lookup_done) begin
        position[c]  <= (stored_log_s1[c] < stored_log_s0[c]) ? wrapped : difference;
        both_zero[c] <= (final_s0[c] == 8'h00) & (final_s1[c] == 8'h00);
        one_zero[c]  <= (final_s0[c] == 8'h00) ^ (final_s1[c] == 8'h00);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Correction entry
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= 1'b0;
    else
      entry_valid <= position_valid;
  end

  always_ff @(posedge clk) begin
    if (position_valid)
      entry_slot <= final_slot;
  end

  for (genvar c = 0; c < 3; c++) begin : g_entry
    localparam logic [7:0] LENGTH = (c == 0) ? 8'd86 : 8'd85;

    logic [7:0] byte_index;

    assign byte_index = {position[c][6:0], 1'b0} + position[c] + 8'(c);

    always_ff @(posedge clk) begin
      if (position_valid) begin
        if (both_zero[c] || one_zero[c] || position[c] >= LENGTH) begin
          entry_correct[c]            <= 1'b0;
          entry_byte[8 * c +: 8]      <= 8'h00;
          entry_magnitude[8 * c +: 8] <= 8'h00;
          entry_fail[c]               <= ~both_zero[c];
        end else begin
          entry_correct[c]            <= 1'b1;
          entry_byte[8 * c +: 8]      <= byte_index;
          entry_magnitude[8 * c +: 8] <= final_s0[c];
          entry_fail[c]               <= 1'b0;
        end
      end
    end
  end

endmodule
