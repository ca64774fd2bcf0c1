// ============================================================================
// lane_input.sv : PIPE receive input registers
// ============================================================================

module lane_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] pipe_rx_data,
  input  logic        pipe_rx_valid,
  input  logic        pipe_rx_elec_idle,
  output logic [63:0] in_data,
  output logic        in_valid,
  output logic        idle
);

  // South-edge registers
  always_ff @(posedge clk) begin
    in_data <= pipe_rx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= pipe_rx_valid;
  end

  // Electrical idle is asynchronous in PIPE
  sync_bit u_idle_sync (
    .clk      (clk),
    .data_in  (pipe_rx_elec_idle),
    .data_out (idle)
  );

endmodule
