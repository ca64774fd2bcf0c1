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

  logic [63:0] capture_data;
  logic [63:0] delay_data;
  logic        capture_valid;
  logic        delay_valid;

  // South-edge registers
  always_ff @(posedge clk) begin
    capture_data <= pipe_rx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= pipe_rx_valid;
  end

  // Two more stages hold the first word after idle until the rx gate,
  // opened from the synchronized idle, clocks the aligner. The third stage
  // covers a synchronizer that resolves the falling idle one edge late.
  always_ff @(posedge clk) begin
    delay_data <= capture_data;
    in_data    <= delay_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      in_valid    <= 1'b0;
    end else begin
      delay_valid <= capture_valid;
      in_valid    <= delay_valid;
    end
  end

  // Electrical idle is asynchronous in PIPE
  sync_bit u_idle_sync (
    .clk      (clk),
    .data_in  (pipe_rx_elec_idle),
    .data_out (idle)
  );

endmodule
