// ============================================================================
// crc_check.sv : flit CRC-64 check, 256 bits a cycle
// ============================================================================

module crc_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [255:0] in_data,
  input  logic [3:0]   in_side,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic         out_crc_error,
  output logic [255:0] out_data,
  output logic [3:0]   out_side
);

  // --------------------------------------------------------------------------
  // Parallel CRC matrix
  // --------------------------------------------------------------------------

  localparam logic [63:0] POLYNOMIAL = 64'h42F0_E1EB_A9EA_3693;

  // Column p is the register after one 1 bit at stream position p of a
  // 256-bit word followed by the rest of the word as zeros, from a zero
  // register. Register bit i before the word acts as stream bit 63 - i, so
  // the same columns give the register feedback.
  function automatic logic [16383:0] build_columns();
    logic [16383:0] columns;
    logic [63:0]    register_value;
    register_value = POLYNOMIAL;
    for (int p = 255; p >= 0; p--) begin
      columns[64 * p +: 64] = register_value;
      register_value = {register_value[62:0], 1'b0} ^ (register_value[63] ? POLYNOMIAL : 64'h0);
    end
    return columns;
  endfunction

  // Row r marks the data bits (byte j, bit t at 8j + t, stream position
  // 8j + 7 - t) and register bits that feed CRC bit r.
  function automatic logic [16383:0] build_data_rows();
    logic [16383:0] columns;
    logic [16383:0] rows;
    columns = build_columns();
    for (int r = 0; r < 64; r++)
      for (int j = 0; j < 32; j++)
        for (int t = 0; t < 8; t++)
          rows[256 * r + 8 * j + t] = columns[64 * (8 * j + 7 - t) + r];
    return rows;
  endfunction

  function automatic logic [4095:0] build_register_rows();
    logic [16383:0] columns;
    logic [4095:0]  rows;
    columns = build_columns();
    for (int r = 0; r < 64; r++)
      for (int i = 0; i < 64; i++)
        rows[64 * r + i] = columns[64 * (63 - i) + r];
    return rows;
  endfunction

  localparam logic [16383:0] DATA_ROWS     = build_data_rows();
  localparam logic [4095:0]  REGISTER_ROWS = build_register_rows();

  // --------------------------------------------------------------------------
  // Stage 1: data contribution
  // --------------------------------------------------------------------------

  // Bytes 242 to 255 (bytes 18 to 31 of word 7) enter the CRC as zeros, and
  // the received CRC is folded into the last word's term so that stage 2 only
  // tests for zero. The select sits after the XOR trees because in_last
  // fans out to every row.
  logic [63:0] low_term;
  logic [63:0] high_term;
  logic [63:0] received_crc;
  logic [63:0] data_term;

  always_comb begin
    for (int r = 0; r < 64; r++) begin
      low_term[r]  = ^(in_data[143:0] & DATA_ROWS[256 * r +: 144]);
      high_term[r] = ^(in_data[255:144] & DATA_ROWS[256 * r + 144 +: 112]);
    end
  end

  // Byte 242 holds CRC bits 63 to 56
  always_comb begin
    for (int i = 0; i < 8; i++)
      received_crc[63 - 8 * i -: 8] = in_data[8 * (18 + i) +: 8];
  end

  assign data_term = low_term ^ (in_last ? received_crc : high_term);

  logic         stage_valid;
  logic         stage_first;
  logic         stage_last;
  logic [255:0] stage_data;
  logic [3:0]   stage_side;
  logic [63:0]  stage_term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      stage_first <= in_valid & in_first;
      stage_last  <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= in_data;
    stage_side <= in_side;
    stage_term <= data_term;
  end

  // --------------------------------------------------------------------------
  // Stage 2: register update and compare
  // --------------------------------------------------------------------------

  // The register holds the running CRC already multiplied through the
  // 256-bit feedback matrix, so the compare sees one XOR level and the
  // matrix sits on the register's own input.
  logic [63:0] crc_feedback;
  logic [63:0] next_crc;
  logic [63:0] next_feedback;

  assign next_crc = crc_feedback ^ stage_term;

  always_comb begin
    for (int r = 0; r < 64; r++)
      next_feedback[r] = ^(next_crc & REGISTER_ROWS[64 * r +: 64]);
  end

  // The register is cleared as a first word enters stage 1, which keeps the
  // first-word select out of the XOR trees. The value left by a last word
  // includes the received CRC and is never used.
  always_ff @(posedge clk) begin
    if (in_valid && in_first)
      crc_feedback <= 64'h0;
    else if (stage_valid)
      crc_feedback <= next_feedback;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_first     <= 1'b0;
      out_last      <= 1'b0;
      out_crc_error <= 1'b0;
    end else begin
      out_valid     <= stage_valid;
      out_first     <= stage_first;
      out_last      <= stage_last;
      out_crc_error <= stage_last & (next_crc != 64'h0);
    end
  end

  always_ff @(posedge clk) begin
    out_data <= stage_data;
    out_side <= stage_side;
  end

endmodule
