// ============================================================================
// readback_case.v : small block netlist for the views readback test
// ============================================================================

module readback_case (clock, data_in, scan_enable, scan_in, data_out);
  input  clock;
  input  data_in;
  input  scan_enable;
  input  scan_in;
  output data_out;

  wire data_q;

  SDFHx1_ASAP7_75t_R flop (.CLK(clock), .D(data_in), .SE(scan_enable), .SI(scan_in), .QN(data_q));
  INVx2_ASAP7_75t_R output_inverter (.A(data_q), .Y(data_out));
endmodule
