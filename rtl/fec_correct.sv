// ============================================================================
// fec_correct.sv : single-symbol correction of a store word
// ============================================================================

module fec_correct (
  input  logic         clk,
  input  logic [2:0]   word_index,
  input  logic [255:0] in_data,
  input  logic [2:0]   entry_correct,
  input  logic [23:0]  entry_byte,
  input  logic [23:0]  entry_magnitude,
  output logic [255:0] out_data
);

  // Byte select per codeword
  logic [2:0][31:0] byte_select;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic word_hit;
      word_hit       = entry_correct[c] & (entry_byte[8 * c + 5 +: 3] == word_index);
      byte_select[c] = word_hit ? (32'h1 << entry_byte[8 * c +: 5]) : 32'h0;
    end
  end

  // The three codewords never share a byte, so their magnitudes are merged
  // with an OR ahead of the XOR into the data.
  logic [255:0] correction;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      correction[8 * j +: 8] = ({8{byte_select[0][j]}} & entry_magnitude[7:0])
                             | ({8{byte_select[1][j]}} & entry_magnitude[15:8])
                             | ({8{byte_select[2][j]}} & entry_magnitude[23:16]);
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data ^ correction;
  end

endmodule
