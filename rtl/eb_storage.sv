// ============================================================================
// eb_storage.sv : elastic buffer entries in flip-flops
// ============================================================================

module eb_storage #(
  parameter int EB_DEPTH = 28
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [4:0]               write_slot,
  input  logic [63:0]              write_data,
  input  logic [7:0]               write_tag,
  output logic [EB_DEPTH*72-1:0]   entries
);

  // Entry i holds {tag, data} in bits [72i+71:72i]
  for (genvar i = 0; i < EB_DEPTH; i++) begin : g_entry
    logic [71:0] entry;

    always_ff @(posedge clk) begin
      if (write_enable && write_slot == 5'(i))
        entry <= {write_tag, write_data};
    end

    assign entries[72*i +: 72] = entry;
  end

endmodule
