// ============================================================================
// power_window.sv : activity dump over one window of a run
// ============================================================================

// Bound into the testbench of a separate build, so the bench itself writes
// no file. +power_window=idle opens once the block reports idle and every
// lane's PIPE input is in electrical idle, and +power_window=workload at the
// first cycle in RUN. The run ends when the window closes.
module power_window (
  input logic trn_rx_idle,
  input logic trn_rx_ready,
  input logic pipe_idle [4]
);

  logic all_idle;
  assign all_idle = pipe_idle[0] === 1'b1 && pipe_idle[1] === 1'b1 && pipe_idle[2] === 1'b1 && pipe_idle[3] === 1'b1;

  string window;
  string file;
  real   length_ns;
  real   settle_ns;
  real   start_ns;

  initial begin
    if (!$value$plusargs("power_window=%s", window))
      $fatal(1, "no +power_window");
    if (!$value$plusargs("power_file=%s", file))
      $fatal(1, "no +power_file");
    if (!$value$plusargs("power_length_ns=%f", length_ns))
      length_ns = 1000.0;

    // Both windows follow the first entry into RUN, since outputs before
    // reset mean nothing. The root gates close a few cycles after idle
    // entry.
    wait (trn_rx_ready === 1'b0);
    wait (trn_rx_ready === 1'b1);
    if (window == "idle") begin
      wait (trn_rx_idle === 1'b1 && all_idle);
      settle_ns = 50.0;
    end else if (window == "workload")
      settle_ns = 0.0;
    else
      $fatal(1, "unknown +power_window=%s", window);

    #(settle_ns);
    start_ns = $realtime;
    $dumpfile(file);
    $dumpvars(0, orust_pcs_tb.dut);
    if (window == "idle")
      wait (trn_rx_idle !== 1'b1 || !all_idle || $realtime >= start_ns + length_ns);
    else
      #(length_ns);
    $display("POWER WINDOW %s %0.1f ns from %0.1f ns", window, $realtime - start_ns, start_ns);
    $dumpflush;
    $finish;
  end

endmodule

bind orust_pcs_tb power_window u_power_window (
  .trn_rx_idle  (trn_rx_idle),
  .trn_rx_ready (trn_rx_ready),
  .pipe_idle    (pipe_idle)
);
