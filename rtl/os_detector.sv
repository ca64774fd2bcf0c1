// ============================================================================
// os_detector.sv : block framing and ordered-set tagging
// ============================================================================

module os_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  width,
  input  logic [63:0] aligned_data,
  input  logic        aligned_valid,
  input  logic        aligned_restart,
  output logic [63:0] detect_data,
  output logic [7:0]  detect_tag,
  output logic        detect_valid
);

  // --------------------------------------------------------------------------
  // Tag kinds
  // --------------------------------------------------------------------------

  localparam logic [2:0] KIND_FLIT    = 3'd0;
  localparam logic [2:0] KIND_TS1     = 3'd1;
  localparam logic [2:0] KIND_TS2     = 3'd2;
  localparam logic [2:0] KIND_EIEOS   = 3'd3;
  localparam logic [2:0] KIND_EIOS    = 3'd4;
  localparam logic [2:0] KIND_SKP     = 3'd5;
  localparam logic [2:0] KIND_SKP_END = 3'd6;

  // --------------------------------------------------------------------------
  // Identifier compares on the raw word
  // --------------------------------------------------------------------------

  logic is_zero;
  logic is_ts1;
  logic is_ts2;
  logic is_eios;
  logic is_skp;
  logic is_skp_end;

  assign is_zero    = (aligned_data == 64'h0);
  assign is_ts1     = (aligned_data[31:0] == 32'h1E1E_1E1E);
  assign is_ts2     = (aligned_data[31:0] == 32'h2D2D_2D2D);
  assign is_eios    = (aligned_data == 64'h6666_6666_6666_6666);
  assign is_skp     = (aligned_data == 64'hAAAA_AAAA_AAAA_AAAA);
  assign is_skp_end = (aligned_data[31:0] == 32'hE1E1_E1E1);

  // Chunk length less one: 8, 16 or 32 words
  logic [4:0] chunk_last;

  always_comb begin
    case (width)
      2'd0:    chunk_last = 5'd7;
      2'd1:    chunk_last = 5'd15;
      default: chunk_last = 5'd31;
    endcase
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic [4:0] words_left;
  logic [2:0] block_kind;
  logic       in_skp;
  logic       framed;
  logic [1:0] width_last;
  logic       resync;
  logic       at_position;

  logic [4:0] next_words_left;
  logic [2:0] next_block_kind;
  logic       next_in_skp;
  logic [2:0] kind;
  logic       first;
  logic       marker;

  // A SKP word and EIEOS word 0 are whole 64-bit identifiers, so they are
  // taken at every word and restart the framing there. A chunk misread as
  // an ordered set, or a chunk count of another width, is then mended at
  // the next SKP ordered set or EIEOS.
  assign resync      = aligned_restart || is_zero || (is_skp && !in_skp);
  assign at_position = resync || (framed && !in_skp && words_left == 5'd0);

  always_comb begin
    next_words_left = words_left;
    next_block_kind = block_kind;
    next_in_skp     = in_skp;
    kind            = block_kind;
    first           = 1'b0;
    marker          = 1'b0;

    if (at_position) begin
      first           = 1'b1;
      next_in_skp     = 1'b0;
      next_words_left = 5'd1;
      if (is_zero)
        kind = KIND_EIEOS;
      else if (is_ts1)
        kind = KIND_TS1;
      else if (is_ts2)
        kind = KIND_TS2;
      else if (is_eios)
        kind = KIND_EIOS;
      else if (is_skp) begin
        kind            = KIND_SKP;
        next_in_skp     = 1'b1;
        next_words_left = 5'd0;
      end else begin
        kind            = KIND_FLIT;
        next_words_left = chunk_last;
      end
      next_block_kind = kind;
    end else if (in_skp) begin
      if (is_skp) begin
        kind = KIND_SKP;
      end else if (is_skp_end) begin
        kind        = KIND_SKP_END;
        marker      = 1'b1;
        next_in_skp = 1'b0;
      end else begin
        // A stray word ends the SKP ordered set and opens a chunk
        kind            = KIND_FLIT;
        first           = 1'b1;
        next_in_skp     = 1'b0;
        next_words_left = chunk_last;
        next_block_kind = KIND_FLIT;
      end
    end else if (words_left == 5'd0) begin
      // No block starts until the framing is restarted
      kind            = KIND_FLIT;
      next_block_kind = KIND_FLIT;
    end else begin
      next_words_left = words_left - 5'd1;
      marker          = (block_kind == KIND_EIEOS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_left <= '0;
      block_kind <= KIND_FLIT;
      in_skp     <= 1'b0;
    end else if (aligned_valid) begin
      words_left <= next_words_left;
      block_kind <= next_block_kind;
      in_skp     <= next_in_skp;
    end
  end

  // A new width leaves the chunk count of the old one, so the framing is
  // dropped until the next SKP word or EIEOS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framed     <= 1'b0;
      width_last <= '0;
    end else begin
      framed     <= (aligned_valid && resync) || (framed && width == width_last);
      width_last <= width;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detect_valid <= 1'b0;
      detect_tag   <= '0;
    end else begin
      detect_valid <= aligned_valid;
      if (aligned_valid)
        detect_tag <= {3'b000, marker, first, kind};
    end
  end

  always_ff @(posedge clk) begin
    if (aligned_valid)
      detect_data <= aligned_data;
  end

endmodule
