// ============================================================================
// input_register.sv : top capture register for one lane's read word
// ============================================================================

module input_register (
  input  logic        clk,
  input  logic [63:0] eb_data,
  input  logic [7:0]  eb_tag,
  input  logic        eb_valid,
  output logic [63:0] word_data,
  output logic [2:0]  word_kind,
  output logic        word_first,
  output logic        word_valid
);

  always_ff @(posedge clk) begin
    word_data  <= eb_data;
    word_kind  <= eb_tag[2:0];
    word_first <= eb_tag[3];
    word_valid <= eb_valid;
  end

endmodule
