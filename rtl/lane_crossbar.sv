// ============================================================================
// lane_crossbar.sv : physical to logical lane mapping with reversal
// ============================================================================

module lane_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             lane_reverse,
  input  logic [3:0]       active_logical,
  input  logic             path_abort,

  input  logic [3:0][63:0] in_data,
  input  logic [3:0][2:0]  in_kind,
  input  logic [3:0]       in_first,
  input  logic [3:0]       in_read,
  input  logic             in_run,

  output logic             lw_valid,
  output logic             lw_run,
  output logic [3:0][2:0]  lw_kind,
  output logic [3:0]       lw_first,
  output logic [3:0][63:0] lw_data
);

  // Logical lane l comes from physical lane l, or 3 - l when reversed. The
  // active lanes of x2 and x1 follow the same rule, so a 2:1 mux is enough.
  logic [3:0][63:0] mapped_data;
  logic [3:0][2:0]  mapped_kind;
  logic [3:0]       mapped_first;
  logic [3:0]       mapped_read;
  logic             all_read;

  for (genvar l = 0; l < 4; l++) begin : g_logical
    assign mapped_data[l]  = lane_reverse ? in_data[3 - l]  : in_data[l];
    assign mapped_kind[l]  = lane_reverse ? in_kind[3 - l]  : in_kind[l];
    assign mapped_first[l] = lane_reverse ? in_first[3 - l] : in_first[l];
    assign mapped_read[l]  = lane_reverse ? in_read[3 - l]  : in_read[l];
  end

  // Read cycles of only part of the lanes carry SKP words during a hold
  assign all_read = &(mapped_read | ~active_logical);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lw_valid <= 1'b0;
      lw_run   <= 1'b0;
    end else begin
      lw_valid <= all_read && !path_abort;
      lw_run   <= in_run;
    end
  end

  always_ff @(posedge clk) begin
    lw_data  <= mapped_data;
    lw_kind  <= mapped_kind;
    lw_first <= mapped_first;
  end

endmodule
