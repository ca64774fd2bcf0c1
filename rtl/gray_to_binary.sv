// ============================================================================
// gray_to_binary.sv : reflected Gray code to binary
// ============================================================================

module gray_to_binary #(
  parameter int WIDTH = 6
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign binary[i] = ^gray[WIDTH-1:i];
  end

endmodule
