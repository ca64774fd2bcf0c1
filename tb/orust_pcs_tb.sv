// ============================================================================
// orust_pcs_tb.sv : self-checking testbench of the receive PHY
// ============================================================================

`timescale 1ns/1ps

module orust_pcs_tb;

  // ==========================================================================
  // Sizes and constants
  // ==========================================================================

  localparam int MAX_CYCLES    = 12288;
  localparam int MAX_FLITS     = 1024;
  localparam int MAX_SETS      = 64;
  localparam int PLAN_WORDS    = 64;
  localparam int WATCHDOG_NS   = 20000;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_ERROR         = 12'h00C;
  localparam logic [11:0] ADDR_FLIT_COUNT    = 12'h010;
  localparam logic [11:0] ADDR_CRC_COUNT     = 12'h014;
  localparam logic [11:0] ADDR_FEC_CORRECTED = 12'h018;
  localparam logic [11:0] ADDR_FEC_FAILED    = 12'h01C;
  localparam logic [11:0] ADDR_SKP_ADDED     = 12'h020;
  localparam logic [11:0] ADDR_SKP_DROPPED   = 12'h024;
  localparam logic [11:0] ADDR_EQ_PRESET     = 12'h028;

  localparam logic [31:0] ID_VALUE           = 32'h4F50_4353;

  localparam int ERR_OVERFLOW   = 0;
  localparam int ERR_UNDERFLOW  = 1;
  localparam int ERR_DESKEW     = 2;
  localparam int ERR_LOCK       = 3;
  localparam int ERR_STORE_FULL = 4;
  localparam int ERR_CRC        = 5;
  localparam int ERR_FEC        = 6;

  localparam logic [6:0] FLUSH_ERRORS = 7'b000_1111;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic       rx_clk [4];
  logic       core_clk = 1'b0;
  logic       apb_clk  = 1'b0;

  int         rx_period_ps [4] = '{1000, 1000, 1000, 1000};
  int         rx_phase_ps  [4] = '{0, 263, 517, 781};
  int         core_period_ps   = 941;
  int         apb_period_ps    = 10000;

  for (genvar n = 0; n < 4; n++) begin : g_rx_clock
    initial begin
      rx_clk[n] = 1'b0;
      #(rx_phase_ps[n] / 1000.0);
      forever begin
        rx_clk[n] = 1'b1;
        #((rx_period_ps[n] / 2) / 1000.0);
        rx_clk[n] = 1'b0;
        #((rx_period_ps[n] - rx_period_ps[n] / 2) / 1000.0);
      end
    end
  end

  initial begin
    #0.311;
    forever begin
      core_clk = 1'b1;
      #((core_period_ps / 2) / 1000.0);
      core_clk = 1'b0;
      #((core_period_ps - core_period_ps / 2) / 1000.0);
    end
  end

  initial begin
    #1.7;
    forever begin
      apb_clk = 1'b1;
      #(apb_period_ps / 2000.0);
      apb_clk = 1'b0;
      #(apb_period_ps / 2000.0);
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  // Resets start high and fall at time zero, so the reset synchronizers see
  // an asserting edge before the first clock even from a random start. With
  // +start=alone they stay high, and each domain runs from its random state
  // until the run resets it.
  logic [3:0]   rst_rx_n = '1;
  logic         rst_core_n = 1'b1;
  logic         rst_apb_n = 1'b1;

  initial begin
    if (!$test$plusargs("start=alone")) begin
      rst_rx_n   = '0;
      rst_core_n = 1'b0;
      rst_apb_n  = 1'b0;
    end
  end

  logic [63:0]  pipe_data  [4];
  logic         pipe_valid [4];
  logic         pipe_idle  [4];

  logic [255:0] flit_data;
  logic         flit_valid;
  logic         flit_first;
  logic         flit_last;
  logic         flit_gap;
  logic         flit_crc_err;
  logic         flit_fec_err;
  logic         flit_ready = 1'b1;

  logic         err_overflow;
  logic         err_underflow;
  logic         err_deskew;
  logic         err_lock;
  logic         err_store_full;
  logic         err_crc;
  logic         err_fec;

  logic         trn_eq_enable = 1'b0;
  logic         trn_flush = 1'b0;
  logic [1:0]   trn_eq_phase;
  logic [15:0]  trn_eq_preset;
  logic         trn_eq_update;
  logic         trn_ts1_rcvd;
  logic         trn_ts2_rcvd;
  logic         trn_rx_idle;
  logic         trn_rx_ready;
  logic         trn_l0s_exit;

  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [20:0]  scan_out;

  orust_pcs dut (
    .rx_clk0            (rx_clk[0]),
    .rx_clk1            (rx_clk[1]),
    .rx_clk2            (rx_clk[2]),
    .rx_clk3            (rx_clk[3]),
    .rst_rx0_n          (rst_rx_n[0]),
    .rst_rx1_n          (rst_rx_n[1]),
    .rst_rx2_n          (rst_rx_n[2]),
    .rst_rx3_n          (rst_rx_n[3]),
    .pipe0_rx_data      (pipe_data[0]),
    .pipe0_rx_valid     (pipe_valid[0]),
    .pipe0_rx_elec_idle (pipe_idle[0]),
    .pipe1_rx_data      (pipe_data[1]),
    .pipe1_rx_valid     (pipe_valid[1]),
    .pipe1_rx_elec_idle (pipe_idle[1]),
    .pipe2_rx_data      (pipe_data[2]),
    .pipe2_rx_valid     (pipe_valid[2]),
    .pipe2_rx_elec_idle (pipe_idle[2]),
    .pipe3_rx_data      (pipe_data[3]),
    .pipe3_rx_valid     (pipe_valid[3]),
    .pipe3_rx_elec_idle (pipe_idle[3]),
    .core_clk           (core_clk),
    .rst_core_n         (rst_core_n),
    .flit_data          (flit_data),
    .flit_valid         (flit_valid),
    .flit_first         (flit_first),
    .flit_last          (flit_last),
    .flit_gap           (flit_gap),
    .flit_crc_err       (flit_crc_err),
    .flit_fec_err       (flit_fec_err),
    .flit_ready         (flit_ready),
    .err_overflow       (err_overflow),
    .err_underflow      (err_underflow),
    .err_deskew         (err_deskew),
    .err_lock           (err_lock),
    .err_store_full     (err_store_full),
    .err_crc            (err_crc),
    .err_fec            (err_fec),
    .trn_eq_enable      (trn_eq_enable),
    .trn_flush          (trn_flush),
    .trn_eq_phase       (trn_eq_phase),
    .trn_eq_preset      (trn_eq_preset),
    .trn_eq_update      (trn_eq_update),
    .trn_ts1_rcvd       (trn_ts1_rcvd),
    .trn_ts2_rcvd       (trn_ts2_rcvd),
    .trn_rx_idle        (trn_rx_idle),
    .trn_rx_ready       (trn_rx_ready),
    .trn_l0s_exit       (trn_l0s_exit),
    .apb_clk            (apb_clk),
    .rst_apb_n          (rst_apb_n),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (21'd0),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  string test_name;
  int    failures = 0;
  bit    verbose = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("[%0t] CHECK %s", $time, message);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    if (seen != expected)
      fail($sformatf("%s: expected %0h, seen %0h", what, expected, seen));
  endfunction

  task automatic finish_run();
    $display("%0d flits checked, %0d lost as allowed, error pulses %0d %0d %0d %0d %0d %0d %0d",
             delivered_total, skipped, error_pulses[0], error_pulses[1], error_pulses[2],
             error_pulses[3], error_pulses[4], error_pulses[5], error_pulses[6]);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [255:0] expected_data   [MAX_FLITS * 8];
  logic [31:0]  expected_status [MAX_FLITS];
  logic [31:0]  expected_sets   [MAX_SETS];
  logic [31:0]  plan            [PLAN_WORDS];

  int flit_total;
  int set_total;
  bit case_loaded = 1'b0;

  function automatic string case_file(string suffix);
    return $sformatf("tests/cases/%s_%s.hex", test_name, suffix);
  endfunction

  // ==========================================================================
  // PIPE feeders
  // ==========================================================================

  bit  feed_start = 1'b0;
  int  release_count = 0;
  bit  [3:0] late_idle = '0;
  int  sync_reached [4] = '{0, 0, 0, 0};
  bit  stream_end [4] = '{0, 0, 0, 0};

  for (genvar n = 0; n < 4; n++) begin : g_feeder
    logic [67:0] stimulus [MAX_CYCLES];

    initial begin
      wait (case_loaded);
      $readmemh(case_file($sformatf("lane%0d", n)), stimulus);
    end

    initial begin
      int position;
      logic [67:0] word;

      pipe_data[n]  = '0;
      pipe_valid[n] = 1'b0;
      pipe_idle[n]  = 1'b0;
      position = 0;

      // inputs change on the falling edge, clear of the gated clocks inside
      while (!feed_start) begin
        @(negedge rx_clk[n]);
        pipe_data[n]  = {$urandom, $urandom};
        pipe_valid[n] = 1'b1;
      end

      forever begin
        @(negedge rx_clk[n]);
        word = stimulus[position];
        pipe_data[n]  = word[63:0];
        pipe_valid[n] = word[64];
        // A late fall lands just after the edge that takes the first valid
        // word, as when the synchronizer resolves it one edge later
        if (late_idle[n] && pipe_idle[n] && !word[65]) begin
          @(posedge rx_clk[n]);
          #0.1;
        end
        pipe_idle[n]  = word[65];
        position++;
        if (word[66]) begin
          sync_reached[n]++;
          if (word[67]) begin
            stream_end[n] = 1'b1;
            wait (1'b0);
          end
          wait (release_count >= sync_reached[n]);
        end
      end
    end
  end

  task automatic drive_ready(logic value);
    @(negedge core_clk);
    flit_ready = value;
  endtask

  task automatic wait_sync(int number);
    wait (sync_reached[0] >= number && sync_reached[1] >= number &&
          sync_reached[2] >= number && sync_reached[3] >= number);
  endtask

  task automatic release_lanes();
    if (verbose)
      $display("[%0t] lanes released", $time);
    release_count++;
  endtask

  // ==========================================================================
  // Core-cycle bookkeeping
  // ==========================================================================

  longint core_cycle = 0;
  int     core_reset_cycles = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_reset_cycles <= rst_core_n ? 0 : core_reset_cycles + 1;
  end

  // ==========================================================================
  // Flit checking
  // ==========================================================================

  int     last_index = -1;
  int     current_index = 0;
  int     word_index = 8;
  bit     gap_free = 1'b0;
  bit     gap_any = 1'b1;
  bit     checks_on = 1'b0;

  int     delivered = 0;
  int     delivered_total = 0;
  int     delivered_crc = 0;
  int     delivered_corrected = 0;
  int     delivered_failed = 0;
  int     skipped = 0;
  int     trigger_count = 0;

  int     gap_flits = 0;
  bit     gap_owed = 1'b0;
  int     gap_owed_after = 0;
  int     ready_cycles = 0;

  int     error_pulses [7] = '{0, 0, 0, 0, 0, 0, 0};
  logic [6:0] error_allowed = '0;
  logic [6:0] error_seen = '0;

  bit     measure_on = 1'b0;
  longint measure_cycle [64];
  int     measure_count = 0;

  logic         last_crc = 1'b0;
  logic         last_fec = 1'b0;
  logic         held_valid = 1'b0;
  logic [262:0] held_outputs;

  // Flits already in the store when the path flushes come out first, so the
  // gap is owed from the flit after the ones that may be held.
  function automatic void owe_gap(int held);
    if (!gap_owed)
      gap_owed_after = last_index + held;
    gap_owed = 1'b1;
    gap_free = 1'b1;
  endfunction

  // with flit_ready high for a while, at most a few flits wait in the store
  function automatic int held_bound();
    return ready_cycles > 200 ? 3 : 64;
  endfunction

  function automatic void start_flit(int index);
    if (verbose)
      $display("[%0t] flit %0d gap %0b cycle %0d", $time, index, flit_gap, core_cycle);
    if (index < 0 || index >= flit_total) begin
      fail($sformatf("flit index %0d out of range", index));
      current_index = 0;
      return;
    end

    if (expected_status[index][7])
      fail($sformatf("flit %0d was cut short but delivered", index));

    if (index <= last_index)
      fail($sformatf("flit %0d after flit %0d", index, last_index));
    else if (index != last_index + 1) begin
      for (int i = last_index + 1; i < index; i++)
        if (!expected_status[i][6] && !expected_status[i][7])
          fail($sformatf("flit %0d lost", i));
      skipped += index - last_index - 1;
      if (!flit_gap && !gap_any)
        fail($sformatf("flit %0d follows lost flits without flit_gap", index));
    end else if (!gap_free && !gap_any && flit_gap)
      fail($sformatf("flit %0d has flit_gap with nothing lost", index));

    if (gap_owed && !flit_gap && index > gap_owed_after) begin
      fail($sformatf("flit %0d is the first stored after a flush but has no flit_gap", index));
      gap_owed = 1'b0;
    end

    if (flit_gap) begin
      gap_free = 1'b0;
      gap_owed = 1'b0;
      gap_flits++;
    end
    gap_any = 1'b0;
    current_index = index;
    last_index = index;
  endfunction

  always @(posedge core_clk) begin
    logic [262:0] outputs;
    logic         transfer;
    logic [6:0]   flags;

    outputs  = {flit_data, flit_first, flit_last, flit_gap, flit_crc_err, flit_fec_err, 2'b00};
    transfer = flit_valid && flit_ready;

    if (checks_on && rst_core_n) begin

      // hold while stalled
      if (held_valid && !flit_valid)
        fail("flit_valid fell while flit_ready was low");
      if (held_valid && flit_valid && outputs != held_outputs)
        fail("flit outputs changed while flit_ready was low");

      if (transfer) begin
        if (flit_first) begin
          if (word_index != 8)
            fail($sformatf("flit_first inside flit %0d", current_index));
          start_flit(int'(flit_data[31:0]));
          word_index = 0;
          if (measure_on && measure_count < 64) begin
            measure_cycle[measure_count] = core_cycle;
            measure_count++;
          end
        end else if (word_index >= 8)
          fail("flit word without flit_first");

        if (word_index < 8) begin
          if (flit_data !== expected_data[current_index * 8 + word_index])
            fail($sformatf("flit %0d word %0d: expected %h, seen %h", current_index, word_index,
                           expected_data[current_index * 8 + word_index], flit_data));
          if (flit_last != (word_index == 7))
            fail($sformatf("flit %0d word %0d: flit_last %0b", current_index, word_index, flit_last));
          if (flit_last) begin
            if (flit_crc_err != expected_status[current_index][0])
              fail($sformatf("flit %0d: flit_crc_err %0b", current_index, flit_crc_err));
            if (flit_fec_err != expected_status[current_index][1])
              fail($sformatf("flit %0d: flit_fec_err %0b", current_index, flit_fec_err));
            delivered++;
            delivered_total++;
            delivered_crc += int'(expected_status[current_index][0]);
            delivered_corrected += int'(expected_status[current_index][3:2]);
            delivered_failed += int'(expected_status[current_index][5:4]);
            if (expected_status[current_index][8])
              trigger_count++;
            word_index = 8;
          end else
            word_index++;
        end
      end

      // flit error flags, registered after the flit_last transfer
      if (err_crc != last_crc)
        fail("err_crc does not follow the flit_last transfer");
      if (err_fec != last_fec)
        fail("err_fec does not follow the flit_last transfer");

      flags = {err_fec, err_crc, err_store_full, err_lock, err_deskew, err_underflow, err_overflow};
      foreach (error_pulses[i]) begin
        if (flags[i]) begin
          if (verbose)
            $display("[%0t] error flag %0d", $time, i);
          error_pulses[i]++;
          error_seen[i] = 1'b1;
          if (!error_allowed[i])
            fail($sformatf("unexpected error flag %0d", i));
          if (FLUSH_ERRORS[i])
            owe_gap(held_bound());
        end
      end
    end

    // quiet during core reset
    if (checks_on && core_reset_cycles >= 2) begin
      if (flit_valid)
        fail("flit_valid high in core reset");
      if ({err_overflow, err_underflow, err_deskew, err_lock, err_store_full, err_crc, err_fec} != '0)
        fail("err_* high in core reset");
      if ({trn_eq_phase, trn_eq_preset, trn_eq_update, trn_ts1_rcvd, trn_ts2_rcvd,
           trn_rx_idle, trn_rx_ready, trn_l0s_exit} != '0)
        fail("trn_* high in core reset");
    end

    last_crc     = rst_core_n && transfer && flit_last && flit_crc_err;
    last_fec     = rst_core_n && transfer && flit_last && flit_fec_err;
    held_valid   = checks_on && rst_core_n && flit_valid && !flit_ready;
    ready_cycles = flit_ready ? ready_cycles + 1 : 0;
    held_outputs = outputs;
  end

  // ==========================================================================
  // Training checking
  // ==========================================================================

  int          sets_seen = 0;
  int          updates_seen = 0;
  int          updates_expected = 0;
  int          l0s_exits = 0;

  logic [1:0]  phase_expected [MAX_SETS + 1];
  logic [15:0] preset_expected [MAX_SETS + 1];
  int          phase_changes_expected = 0;
  int          preset_changes_expected = 0;
  int          phase_changes = 0;
  int          preset_changes = 0;
  logic [1:0]  phase_last = '0;
  logic [15:0] preset_last = '0;

  logic        enable_target = 1'b0;

  always @(negedge core_clk)
    trn_eq_enable = enable_target;

  // phases and presets are compared as sequences of values, free of latency
  always @(posedge core_clk) begin
    if (checks_on && rst_core_n && set_total > 0) begin
      if (verbose && (trn_eq_phase != phase_last || trn_eq_preset != preset_last))
        $display("[%0t] phase %0d preset %h", $time, trn_eq_phase, trn_eq_preset);
      if (trn_eq_phase != phase_last) begin
        if (phase_changes >= phase_changes_expected)
          fail($sformatf("trn_eq_phase moved to %0d unexpectedly", trn_eq_phase));
        else
          expect_equal($sformatf("trn_eq_phase value %0d", phase_changes + 1), trn_eq_phase,
                       phase_expected[phase_changes + 1]);
        phase_changes++;
        phase_last = trn_eq_phase;
      end
      if (trn_eq_preset != preset_last) begin
        if (preset_changes >= preset_changes_expected)
          fail($sformatf("trn_eq_preset moved to %h unexpectedly", trn_eq_preset));
        else
          expect_equal($sformatf("trn_eq_preset value %0d", preset_changes + 1), trn_eq_preset,
                       preset_expected[preset_changes + 1]);
        preset_changes++;
        preset_last = trn_eq_preset;
      end
    end
  end

  always @(posedge core_clk) begin
    if (checks_on && rst_core_n) begin
      if (trn_eq_update)
        updates_seen++;
      if (trn_l0s_exit)
        l0s_exits++;
      if (trn_ts1_rcvd && trn_ts2_rcvd)
        fail("trn_ts1_rcvd and trn_ts2_rcvd together");
      if (trn_ts1_rcvd || trn_ts2_rcvd) begin
        if (verbose)
          $display("[%0t] set %0d ts%0d enable %0b update %0b", $time, sets_seen,
                   trn_ts1_rcvd ? 1 : 2, trn_eq_enable, trn_eq_update);
        if (sets_seen >= set_total)
          fail("training set beyond the expected ones");
        else begin
          if (int'(expected_sets[sets_seen][1:0]) != (trn_ts1_rcvd ? 1 : 2))
            fail($sformatf("training set %0d has the wrong kind", sets_seen));
          if (sets_seen + 1 < set_total)
            enable_target = expected_sets[sets_seen + 1][2];
        end
        sets_seen++;
      end
    end
  end

  task automatic load_training();
    phase_expected[0]  = '0;
    preset_expected[0] = '0;
    for (int i = 0; i < set_total; i++) begin
      if (expected_sets[i][5:4] != phase_expected[phase_changes_expected]) begin
        phase_changes_expected++;
        phase_expected[phase_changes_expected] = expected_sets[i][5:4];
      end
      if (expected_sets[i][23:8] != preset_expected[preset_changes_expected]) begin
        preset_changes_expected++;
        preset_expected[preset_changes_expected] = expected_sets[i][23:8];
      end
      updates_expected += int'(expected_sets[i][3]);
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit apb_abandon = 1'b0;

  // An access at once is set up at the next rising edge of apb_clk, for an
  // access in the first cycle after a reset ends.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, input bit at_once = 1'b0);
    int waited;

    if (!at_once)
      @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    if (at_once)
      @(posedge apb_clk);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    rdata  = 'x;
    slverr = 1'b1;
    forever begin
      #1;
      if (apb_abandon)
        break;
      if (apb_pready) begin
        rdata  = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
      @(negedge apb_clk);
    end
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic slverr;
    apb_access(1'b0, address, '0, rdata, slverr);
    if (verbose)
      $display("[%0t] read %03h: %h", $time, address, rdata);
    if (slverr)
      fail($sformatf("APB read of %03h ended with pslverr", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, address, wdata, rdata, slverr);
    if (verbose)
      $display("[%0t] write %03h: %h", $time, address, wdata);
    if (slverr)
      fail($sformatf("APB write of %03h ended with pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    apb_read(address, rdata);
    expect_equal($sformatf("register %03h", address), rdata, expected);
  endtask

  // CTRL is rewritten until it sticks, for accesses that can meet a core reset
  task automatic enable_link(input logic [31:0] ctrl);
    logic [31:0] rdata;
    logic        slverr;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_access(1'b1, ADDR_CTRL, ctrl, rdata, slverr);
      if (!slverr) begin
        apb_access(1'b0, ADDR_CTRL, '0, rdata, slverr);
        if (!slverr && rdata[3:0] == ctrl[3:0])
          return;
      end
    end
    fail("CTRL could not be written");
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic load_case();
    $readmemh(case_file("flits"), expected_data);
    $readmemh(case_file("status"), expected_status);
    $readmemh(case_file("plan"), plan);
    flit_total = int'(plan[0]);
    set_total  = int'(plan[1]);
    if (set_total > 0) begin
      $readmemh(case_file("training"), expected_sets);
      load_training();
    end
    enable_target = set_total > 0 ? expected_sets[0][2] : 1'b0;
    case_loaded = 1'b1;
  endtask

  task automatic reset_all(int rx_ns = 16, int core_ns = 16, int apb_ns = 50);
    rst_rx_n   = '0;
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    fork
      begin #(rx_ns * 1.0);   rst_rx_n = '1;     end
      begin #(core_ns * 1.0); rst_core_n = 1'b1; end
      begin #(apb_ns * 1.0);  rst_apb_n = 1'b1;  end
    join
    checks_on = 1'b1;
  endtask

  task automatic core_reset_pulse(int length_ns);
    rst_core_n = 1'b0;
    #(length_ns * 1.0);
    rst_core_n = 1'b1;
  endtask

  task automatic core_reset_clear();
    gap_owed            = 1'b0;
    delivered           = 0;
    delivered_crc       = 0;
    delivered_corrected = 0;
    delivered_failed    = 0;
    error_seen          = '0;
    gap_any             = 1'b1;
    word_index          = 8;
  endtask

  task automatic start_link(logic [31:0] ctrl);
    enable_link(ctrl);
    #300;
    feed_start = 1'b1;
    if (verbose)
      $display("[%0t] streams start", $time);
  endtask

  task automatic wait_flit(int index);
    wait (last_index >= index && word_index == 8);
  endtask

  task automatic wait_trigger(int number);
    wait (trigger_count >= number);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    apb_expect(ADDR_FLIT_COUNT, delivered);
    apb_expect(ADDR_CRC_COUNT, delivered_crc);
    apb_expect(ADDR_FEC_CORRECTED, delivered_corrected);
    apb_expect(ADDR_FEC_FAILED, delivered_failed);
    apb_read(ADDR_ERROR, value);
    expect_equal("ERROR", value, {25'd0, error_seen});
    apb_expect(ADDR_EQ_PRESET, {16'd0, trn_eq_preset});
  endtask

  // the stream ends with an EIOS and electrical idle on every lane
  task automatic check_end(logic [3:0] active);
    logic [31:0] status;
    wait_flit(flit_total - 1);
    wait (stream_end[0] && stream_end[1] && stream_end[2] && stream_end[3]);
    #400;
    if (last_index != flit_total - 1)
      fail($sformatf("last flit %0d of %0d", last_index, flit_total));
    if (!trn_rx_idle)
      fail("trn_rx_idle low in electrical idle");
    if (trn_rx_ready)
      fail("trn_rx_ready high in electrical idle");
    apb_read(ADDR_STATUS, status);
    expect_equal("STATUS locked", status[3:0], 4'h0);
    expect_equal("STATUS electrical idle", status[7:4] & active, active);
    expect_equal("STATUS rx ready", status[12], 1'b0);
    expect_equal("STATUS equalization phase", status[14:13], trn_eq_phase);
    expect_equal("STATUS rx idle", status[15], 1'b1);
    expect_equal("STATUS flits held", status[22:16], 7'd0);
    check_counters();
  endtask

  task automatic check_idle_state(logic [3:0] active);
    logic [31:0] status;
    #300;
    if (!trn_rx_idle)
      fail("trn_rx_idle low in electrical idle");
    if (trn_rx_ready)
      fail("trn_rx_ready high in electrical idle");
    apb_read(ADDR_STATUS, status);
    expect_equal("STATUS locked in idle", status[3:0], 4'h0);
    expect_equal("STATUS electrical idle", status[7:4] & active, active);
    expect_equal("STATUS rx idle", status[15], 1'b1);
  endtask

  task automatic rx_reset_pulse(logic [3:0] lanes, int length_ns, int phase_ps);
    @(posedge rx_clk[0]);
    #(phase_ps / 1000.0);
    if (verbose)
      $display("[%0t] rx reset %b for %0d ns", $time, lanes, length_ns);
    rst_rx_n = rst_rx_n & ~lanes;
    #(length_ns * 1.0);
    rst_rx_n = rst_rx_n | lanes;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    logic [31:0] status;
    real         figure;

    reset_all();
    flit_ready = 1'b0;
    start_link(32'h1);

    // fill part of the store
    status = '0;
    while ((status[22:16] < 7'd40) !== 1'b0)
      apb_read(ADDR_STATUS, status);
    if (status[22:16] > 7'd64)
      fail($sformatf("STATUS flits held %0d", status[22:16]));

    // drain and time it
    if (verbose)
      $display("[%0t] drain from %0d flits held", $time, status[22:16]);
    // The first flit out of a full stall waits one extra cycle for the read-out
    // pipeline to refill, so the rate is taken from the second flit on.
    measure_on = 1'b1;
    drive_ready(1'b1);
    wait (measure_count >= 34);
    figure = real'(measure_cycle[33] - measure_cycle[1]) / 32.0;
    $display("FIGURE cycles_per_flit %0.2f", figure);
    if (figure > 8.0)
      fail($sformatf("drain rate %0.2f cycles a flit, above 8.0", figure));

    check_end(4'hF);
  endtask

  // The first flit after an idle exit follows exactly one L0s exit
  task automatic check_wake(int period, int first_flit, int exits);
    localparam int WAKE_LIMIT_NS = 1000;

    logic [31:0] status;

    for (int waited = 0; waited < WAKE_LIMIT_NS && last_index < first_flit; waited += 10)
      #10;
    if (last_index < first_flit) begin
      apb_read(ADDR_STATUS, status);
      fail($sformatf("idle exit %0d: no flit within %0d ns, STATUS locked %h ready %h, trn_l0s_exit %0d",
                     period, WAKE_LIMIT_NS, status[3:0], status[11:8], l0s_exits - exits));
      finish_run();
    end

    expect_equal($sformatf("trn_l0s_exit pulses at idle exit %0d", period), l0s_exits - exits, 1);
    if (!trn_rx_ready)
      fail($sformatf("trn_rx_ready low after idle exit %0d", period));
    apb_read(ADDR_STATUS, status);
    expect_equal($sformatf("STATUS locked after idle exit %0d", period), status[3:0], 4'hF);
    expect_equal($sformatf("STATUS electrical idle after idle exit %0d", period), status[7:4], 4'h0);
  endtask

  // From period 7 on, the first valid word after each idle holds EIEOS
  // word 0. Ahead of the idle of period 8 every lane is at offset 0 with
  // its EIOS on its last valid word, and idle falls late on some lanes at
  // the exits of periods 8 and 9.
  task automatic run_idle();
    logic [31:0] status;
    int          exits;

    reset_all();
    start_link(32'h1);

    for (int period = 1; period <= 9; period++) begin
      int underflows;
      underflows = error_pulses[ERR_UNDERFLOW];
      error_allowed[ERR_UNDERFLOW] = (period == 6);
      wait_sync(period);
      wait_flit(period < 6 ? 10 * period - 1 : 10 * period + 9);
      if (period != 6)
        check_idle_state(4'hF);
      else begin
        // The path reads on in RUN with no EIOS, so the lanes run empty.
        #300;
        if (error_pulses[ERR_UNDERFLOW] == underflows)
          fail("no err_underflow after idle entry without EIOS");
        if (trn_rx_idle)
          fail("trn_rx_idle high with no EIOS read");
        if (trn_rx_ready)
          fail("trn_rx_ready high with every lane idle");
        apb_read(ADDR_STATUS, status);
        expect_equal("STATUS locked in idle", status[3:0], 4'h0);
        expect_equal("STATUS electrical idle", status[7:4], 4'hF);
        expect_equal("STATUS rx idle", status[15], 1'b0);
      end

      case (period)
        2: rx_reset_pulse(4'b0001, 16, 300);
        3: begin
          core_reset_pulse(16);
          core_reset_clear();
          enable_link(32'h1);
        end
        4: begin
          rst_apb_n = 1'b0;
          #50;
          rst_apb_n = 1'b1;
          apb_expect(ADDR_CTRL, 32'h1);
        end
        8: late_idle = 4'b1010;
        9: late_idle = 4'b1111;
        default: ;
      endcase
      #100;
      exits = l0s_exits;
      release_lanes();
      if (period >= 7)
        check_wake(period, 10 * period + 10, exits);
      late_idle = '0;
    end

    check_end(4'hF);
    expect_equal("trn_l0s_exit pulses", l0s_exits, 7);
  endtask

  task automatic run_deskew();
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;

    reset_all();
    start_link(32'h1);

    // skews up to MAX_SKEW and holds of DESKEW_RANGE run without error
    for (int period = 1; period <= 15; period++) begin
      wait_sync(period);
      #200;
      if (period == 15) begin
        apb_read(ADDR_SKP_DROPPED, dropped_before);
        error_allowed[ERR_DESKEW] = 1'b1;
      end
      release_lanes();
    end

    // A SKP word dropped on the long lane shortens its hold back to the range.
    check_end(4'hF);
    apb_read(ADDR_SKP_DROPPED, dropped_after);
    if (error_pulses[ERR_DESKEW] == 0 && dropped_after[7:0] == dropped_before[7:0])
      fail("no deskew error for a hold of eleven slots");
  endtask

  function automatic void check_skp_count(string what, int lane, int seen, int low, int high);
    if (seen < low || seen > high)
      fail($sformatf("lane %0d %s %0d, outside %0d to %0d", lane, what, seen, low, high));
  endfunction

  // The latest lane is four words late, lane 3 with the fast clocks and lane 0
  // with the slow ones. Its fill starts between EB_START
  // and EB_START + 7, so its adds or drops follow the drift within that margin
  // and the sampling, while the early lanes drop in every set it does.
  task automatic run_skp();
    localparam real READ_PERIOD_PS = 941.0 * 17.0 / 16.0;
    localparam int  LATEST_FAST    = 3;
    localparam int  LATEST_SLOW    = 0;

    logic [31:0] added;
    logic [31:0] dropped;
    logic [31:0] added_after;
    logic [31:0] dropped_after;
    real         drift;
    int          latest;
    int          count;

    rx_period_ps = '{994, 994, 994, 994};
    reset_all();
    start_link(32'h1);

    // receive clocks fast
    wait_sync(1);
    #200;
    apb_read(ADDR_SKP_ADDED, added);
    apb_read(ADDR_SKP_DROPPED, dropped);
    drift = real'(plan[2]) * (1.0 - 994.0 / READ_PERIOD_PS);
    $display("fast clocks, drift %0.1f words: SKP_ADDED %h SKP_DROPPED %h", drift, added, dropped);
    latest = int'(dropped[8 * LATEST_FAST +: 8]);
    check_skp_count("drops", LATEST_FAST, latest, int'(drift) - 14, int'(drift) + 3);
    for (int lane = 0; lane < 4; lane++) begin
      expect_equal($sformatf("lane %0d SKP words added with a fast clock", lane), added[8 * lane +: 8], 0);
      if (lane != LATEST_FAST)
        check_skp_count("drops", lane, int'(dropped[8 * lane +: 8]), latest, int'(plan[3]));
    end

    // receive clocks slow
    rx_period_ps = '{1005, 1005, 1005, 1005};
    release_lanes();
    check_end(4'hF);
    apb_read(ADDR_SKP_ADDED, added_after);
    apb_read(ADDR_SKP_DROPPED, dropped_after);
    drift = real'(plan[4]) * (1005.0 / READ_PERIOD_PS - 1.0);
    $display("slow clocks, drift %0.1f words: SKP_ADDED %h SKP_DROPPED %h", drift, added_after, dropped_after);
    for (int lane = 0; lane < 4; lane++) begin
      count = int'(added_after[8 * lane +: 8] - added[8 * lane +: 8]);
      if (lane == LATEST_SLOW)
        check_skp_count("adds", lane, count, int'(drift) - 13, int'(drift) + 3);
      else
        expect_equal($sformatf("lane %0d SKP words added while early", lane), count, 0);
      count = int'(dropped_after[8 * lane +: 8] - dropped[8 * lane +: 8]);
      check_skp_count("drops with a slow clock", lane, count, 0, lane == LATEST_SLOW ? 2 : int'(plan[5]));
    end
  endtask

  task automatic run_fec();
    error_allowed[ERR_CRC] = 1'b1;
    error_allowed[ERR_FEC] = 1'b1;
    reset_all();
    start_link(32'h1);
    fork
      begin
        while (last_index < flit_total - 1)
          drive_ready($urandom_range(0, 9) < 7);
        drive_ready(1'b1);
      end
    join_none
    check_end(4'hF);

    apb_write(ADDR_ERROR, 32'h0000_0020);
    apb_expect(ADDR_ERROR, 32'h0000_0040);
    apb_write(ADDR_ERROR, 32'hFFFF_FFFF);
    apb_expect(ADDR_ERROR, 32'h0);
  endtask

  task automatic run_width();
    int segment_last [8];
    int segment;

    foreach (segment_last[s])
      segment_last[s] = -1;
    for (int i = 0; i < flit_total; i++)
      segment_last[expected_status[i][15:12]] = i;

    error_allowed = '0;
    reset_all();
    start_link(plan[2]);

    for (segment = 0; segment < 6; segment++) begin
      if (segment == 0) begin
        // a width written while flits run waits for the next flush
        wait_trigger(1);
        apb_write(ADDR_CTRL, plan[3]);
      end
      if (segment == 1) begin
        // lanes outside the link are reset without effect
        wait_trigger(2);
        rx_reset_pulse(4'b1100, 16, 100);
      end

      // every flit is out, so the next one is the first stored after the flush
      wait_sync(segment + 1);
      wait_flit(segment_last[segment]);
      #200;
      apb_write(ADDR_CTRL, plan[segment + 3] & ~32'h1);
      owe_gap(0);
      #100;
      apb_write(ADDR_CTRL, plan[segment + 3]);
      #300;
      release_lanes();
    end

    check_end(4'hF);
    check_training();
  endtask

  task automatic run_store_full();
    logic [31:0] status;

    error_allowed[ERR_STORE_FULL] = 1'b1;
    reset_all();
    flit_ready = 1'b0;
    start_link(32'h1);

    wait (error_pulses[ERR_STORE_FULL] >= 12);
    apb_read(ADDR_STATUS, status);
    expect_equal("STATUS flits held at full", status[22:16], 7'd64);
    drive_ready(1'b1);

    check_end(4'hF);
    expect_equal("flits discarded at full", skipped, error_pulses[ERR_STORE_FULL]);
  endtask

  task automatic run_apb();
    logic [31:0] rdata;
    logic        slverr;
    logic [11:0] unmapped [5] = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC};
    logic [31:0] outcome;

    error_allowed[ERR_CRC] = 1'b1;
    error_allowed[ERR_FEC] = 1'b1;
    reset_all();
    #100;

    // reset values
    check_reset_values();

    // byte offsets are ignored
    apb_expect(ADDR_ID | 12'h3, ID_VALUE);
    apb_expect(ADDR_CTRL | 12'h1, 32'h0);

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, rdata, slverr);
      if (!slverr)
        fail($sformatf("read of unmapped %03h without pslverr", unmapped[i]));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, rdata, slverr);
      if (!slverr)
        fail($sformatf("write of unmapped %03h without pslverr", unmapped[i]));
    end

    // read-only registers ignore writes
    for (int address = 0; address <= 12'h028; address += 4) begin
      if (address == ADDR_CTRL || address == ADDR_ERROR)
        continue;
      apb_access(1'b1, address[11:0], 32'hFFFF_FFFF, rdata, slverr);
      if (slverr)
        fail($sformatf("write to read-only %03h ended with pslverr", address));
    end
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_FLIT_COUNT, 32'h0);
    apb_expect(ADDR_EQ_PRESET, 32'h0);
    apb_expect(ADDR_ERROR, 32'h0);

    // CTRL fields
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_expect(ADDR_CTRL, 32'h0000_000E);
    apb_write(ADDR_CTRL, 32'h0000_0006);
    apb_expect(ADDR_CTRL, 32'h0000_0006);
    apb_write(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_CTRL, 32'h0);

    start_link(32'h1);

    // CRC error, cleared by writing one
    wait_sync(1);
    wait_flit(8);
    apb_expect(ADDR_ERROR, 32'h0000_0020);
    apb_write(ADDR_ERROR, 32'h0000_0000);
    apb_expect(ADDR_ERROR, 32'h0000_0020);
    apb_write(ADDR_ERROR, 32'h0000_0020);
    apb_expect(ADDR_ERROR, 32'h0);
    release_lanes();

    // uncorrectable codeword, which also fails the CRC
    wait_sync(2);
    wait_flit(11);
    apb_expect(ADDR_ERROR, 32'h0000_0060);
    apb_write(ADDR_ERROR, 32'h0000_0040);
    apb_expect(ADDR_ERROR, 32'h0000_0020);
    apb_write(ADDR_ERROR, 32'h0000_0020);
    apb_expect(ADDR_ERROR, 32'h0);

    // a clear and a CRC event close together
    outcome = '0;
    for (int step = 0; step < 8; step++) begin
      stall_target = 14 + 5 * step;
      stall_armed  = 1'b1;
      release_lanes();
      wait_sync(3 + step);
      wait (!stall_armed);
      #100;
      fork
        apb_write(ADDR_ERROR, 32'h0000_0020);
        begin
          repeat (step * 3) @(posedge core_clk);
          drive_ready(1'b1);
        end
      join
      wait_flit(stall_target + 2);
      apb_read(ADDR_ERROR, rdata);
      outcome[step] = rdata[5];
      apb_write(ADDR_ERROR, 32'h0000_0020);
      apb_expect(ADDR_ERROR, 32'h0);
    end
    $display("clear against event, bit kept per step: %b", outcome[7:0]);
    error_seen = '0;
    release_lanes();

    check_end(4'hF);
  endtask

  // holds a flit with only its last word left
  bit stall_armed = 1'b0;
  int stall_target = 0;

  always @(negedge core_clk) begin
    if (stall_armed && last_index == stall_target && word_index == 7) begin
      flit_ready  = 1'b0;
      stall_armed = 1'b0;
    end
  end

  task automatic check_training();
    expect_equal("training sets", sets_seen, set_total);
    expect_equal("trn_eq_phase changes", phase_changes, phase_changes_expected);
    expect_equal("trn_eq_preset changes", preset_changes, preset_changes_expected);
    expect_equal("trn_eq_update pulses", updates_seen, updates_expected);
    apb_expect(ADDR_EQ_PRESET, {16'd0, expected_sets[set_total - 1][23:8]});
  endtask

  task automatic flush_pulse();
    @(negedge core_clk);
    trn_flush = 1'b1;
    owe_gap(held_bound());
    @(negedge core_clk);
    trn_flush = 1'b0;
  endtask

  task automatic run_training();
    reset_all();
    start_link(32'h1);

    wait_trigger(1);
    flush_pulse();

    // path held in flush while an EIOS passes the lanes, and enabled again
    // while the lanes wait one chunk later
    wait_trigger(2);
    apb_write(ADDR_CTRL, 32'h0);
    owe_gap(held_bound());
    wait_sync(1);
    #100;
    release_lanes();
    wait_sync(2);
    apb_write(ADDR_CTRL, 32'h1);
    #300;
    release_lanes();

    // x2 and then x4 written while the path is held in flush and TS1 sets
    // run, which must still run once the path is enabled
    wait_trigger(3);
    apb_write(ADDR_CTRL, 32'h0);
    owe_gap(held_bound());
    wait_sync(3);
    release_lanes();
    apb_write(ADDR_CTRL, 32'h2);
    apb_write(ADDR_CTRL, 32'h1);
    #100;
    if (sync_reached[0] >= 4 || sync_reached[1] >= 4 || sync_reached[2] >= 4 || sync_reached[3] >= 4)
      fail("TS1 sets ended before the width change had passed");
    wait_sync(4);
    #100;
    release_lanes();

    check_end(4'hF);
    check_training();
  endtask

  task automatic run_reset_lanes();
    int locks;

    error_allowed = FLUSH_ERRORS;
    reset_all();
    start_link(32'h1);

    // one err_lock for each single-lane rx reset in RUN
    for (int event_number = 0; event_number < 6; event_number++) begin
      wait_trigger(event_number + 1);
      if (event_number > 0 && event_number < 5)
        expect_equal($sformatf("err_lock pulses for the rx reset of lane %0d", event_number - 1),
                     error_pulses[ERR_LOCK] - locks, 1);
      if (event_number == 5 && error_pulses[ERR_LOCK] == locks)
        fail("no err_lock for the rx reset of every lane");
      locks = error_pulses[ERR_LOCK];
      gap_free = 1'b1;
      if (event_number < 4)
        rx_reset_pulse(4'b0001 << event_number, 16, 250 * event_number);
      else if (event_number == 4)
        rx_reset_pulse(4'b1111, 16, 600);
      else begin
        fork
          rx_reset_pulse(4'b1111, 16, 0);
          core_reset_pulse(16);
          begin
            rst_apb_n = 1'b0;
            #50;
            rst_apb_n = 1'b1;
          end
        join
        core_reset_clear();
        enable_link(32'h1);
      end
    end

    // rx reset of minimum length in each core cycle after a flush request,
    // each time waiting for the flit with flit_gap that shows recovery
    wait_trigger(7);
    for (int step = 0; step < 36; step++) begin
      int gaps;
      gaps = gap_flits;
      flush_pulse();
      repeat (step) @(posedge core_clk);
      #((step * 137 % 941) / 1000.0);
      rst_rx_n[step % 4] = 1'b0;
      #16;
      rst_rx_n[step % 4] = 1'b1;
      wait (gap_flits > gaps && word_index == 8);
    end

    check_end(4'hF);
    if (error_pulses[ERR_LOCK] < 4)
      fail($sformatf("%0d err_lock pulses for five lane resets", error_pulses[ERR_LOCK]));
  endtask

  // An APB reset of 50 ns, from the given cycle of the access in progress,
  // which the master then abandons
  task automatic abandon_access(int cycles, bit falling);
    wait (apb_psel);
    repeat (cycles) @(posedge apb_clk);
    if (falling)
      @(negedge apb_clk);
    #1;
    rst_apb_n   = 1'b0;
    apb_abandon = 1'b1;
    #50;
    rst_apb_n   = 1'b1;
    apb_abandon = 1'b0;
  endtask

  task automatic run_reset_core();
    logic [31:0] rdata;
    logic        slverr;

    error_allowed = FLUSH_ERRORS;
    reset_all();
    start_link(32'h1);

    // core reset alone, then an access in its first APB cycle
    wait_trigger(1);
    gap_free = 1'b1;
    core_reset_pulse(16);
    core_reset_clear();
    apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, slverr);
    apb_access(1'b0, ADDR_CTRL, '0, rdata, slverr);
    if (!slverr && rdata[0] == 1'b0)
      enable_link(32'h1);

    // APB reset alone: the flit path runs on
    wait_trigger(2);
    @(negedge apb_clk);
    rst_apb_n = 1'b0;
    #50;
    rst_apb_n = 1'b1;
    apb_access(1'b0, ADDR_CTRL, '0, rdata, slverr);
    if (slverr || rdata != 32'h1)
      fail($sformatf("first access after APB reset: CTRL %h pslverr %0b", rdata, slverr));

    // an access held inside a long core reset
    wait_trigger(3);
    gap_free = 1'b1;
    rst_core_n = 1'b0;
    core_reset_clear();
    apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, slverr);
    if (!slverr)
      fail("write in core reset without pslverr");
    apb_access(1'b0, ADDR_ID, '0, rdata, slverr);
    if (!slverr)
      fail("read in core reset without pslverr");
    rst_core_n = 1'b1;
    enable_link(32'h1);

    check_end(4'hF);

    // core reset in each cycle of an APB transfer
    for (int delay = 0; delay < 32; delay++) begin
      fork
        apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, slverr);
        begin
          wait (apb_psel);
          repeat (delay) @(posedge core_clk);
          core_reset_pulse(16);
        end
      join
      #30;
      apb_expect(ADDR_ID, ID_VALUE);
    end

    // APB reset in each cycle of a transfer
    for (int delay = 0; delay < 5; delay++) begin
      fork
        apb_access(1'b0, ADDR_CTRL, '0, rdata, slverr);
        abandon_access(delay, 1'b0);
      join
      apb_expect(ADDR_ID, ID_VALUE);
    end
    core_reset_clear();
  endtask

  task automatic run_errors();
    int pulses_before [7];
    int change [7];

    error_allowed = FLUSH_ERRORS;
    reset_all();
    start_link(32'h1);

    for (int stage = 0; stage < 5; stage++) begin
      pulses_before = error_pulses;
      if (stage == 4) begin
        // The flush empties the lanes before the EIOS behind the cut chunk
        // is read, so the path is not in IDLE.
        wait_sync(1);
        #200;
        if (trn_rx_idle)
          fail("trn_rx_idle high after an EIOS that followed a chunk cut short");
        release_lanes();
      end
      wait_trigger(stage + 1);
      foreach (change[i])
        change[i] = error_pulses[i] - pulses_before[i];
      if (verbose)
        $display("[%0t] stage %0d error pulses %p", $time, stage, change);
      case (stage)
        0: begin
          if (change[ERR_UNDERFLOW] == 0)
            fail("no err_underflow after a PIPE pause on every lane");
          expect_equal("err_lock pulses after a PIPE pause", change[ERR_LOCK], 0);
        end
        1, 2: begin
          expect_equal($sformatf("err_lock pulses for a moved lock on lane %0d", 2 * stage - 1),
                       change[ERR_LOCK], 1);
          expect_equal("err_underflow pulses after a moved lock", change[ERR_UNDERFLOW], 0);
        end
        3: begin
          if (change[ERR_DESKEW] == 0)
            fail("no err_deskew for a SKP ordered set without SKP_END");
          expect_equal("err_lock pulses after a broken SKP set", change[ERR_LOCK], 0);
          expect_equal("err_underflow pulses after a broken SKP set", change[ERR_UNDERFLOW], 0);
        end
        default: begin
          expect_equal("err_deskew pulses for a chunk cut short", change[ERR_DESKEW], 1);
          expect_equal("err_lock pulses after a chunk cut short", change[ERR_LOCK], 0);
          expect_equal("err_underflow pulses after a chunk cut short", change[ERR_UNDERFLOW], 0);
          expect_equal("err_overflow pulses after a chunk cut short", change[ERR_OVERFLOW], 0);
        end
      endcase
    end

    // The stale EIOS is read in ALIGN after the idle, and the path recovers
    wait_trigger(6);
    flush_pulse();
    wait_sync(2);
    #200;
    release_lanes();
    fork
      wait (last_index > flit_total - 7);
      #3000;
    join_any
    disable fork;
    if (last_index <= flit_total - 7) begin
      fail("no flit within 3 us of an idle exit with an EIOS left from a flush");
      finish_run();
    end

    check_end(4'hF);
  endtask

  // ==========================================================================
  // Reset runs
  // ==========================================================================

  // Domains 0 to 3 are the lanes' rx_clk, then core_clk and apb_clk
  localparam int CORE = 4;
  localparam int APB  = 5;

  function automatic int minimum_ns(int domain);
    return domain == APB ? 50 : 16;
  endfunction

  function automatic int period_ps(int domain);
    case (domain)
      CORE:    return core_period_ps;
      APB:     return apb_period_ps;
      default: return rx_period_ps[domain];
    endcase
  endfunction

  function automatic string reset_name(int domain);
    case (domain)
      CORE:    return "rst_core_n";
      APB:     return "rst_apb_n";
      default: return $sformatf("rst_rx%0d_n", domain);
    endcase
  endfunction

  task automatic domain_edge(int domain);
    case (domain)
      0:       @(posedge rx_clk[0]);
      1:       @(posedge rx_clk[1]);
      2:       @(posedge rx_clk[2]);
      3:       @(posedge rx_clk[3]);
      CORE:    @(posedge core_clk);
      default: @(posedge apb_clk);
    endcase
  endtask

  task automatic set_reset(int domain, logic value);
    case (domain)
      CORE:    rst_core_n = value;
      APB:     rst_apb_n = value;
      default: rst_rx_n[domain] = value;
    endcase
  endtask

  task automatic hold_reset(int domain, int length_ns);
    if (verbose)
      $display("[%0t] %s for %0d ns", $time, reset_name(domain), length_ns);
    set_reset(domain, 1'b0);
    if (domain == CORE)
      core_reset_clear();
    #(length_ns * 1.0);
    set_reset(domain, 1'b1);
  endtask

  // The reset lasts exactly length_ns and ends lead_ps ahead of a rising edge
  // of its own clock, which is then the first edge out of reset.
  task automatic pulse_reset(int domain, int length_ns, int lead_ps);
    int period;
    int offset;

    period = period_ps(domain);
    offset = ((-lead_ps - length_ns * 1000) % period + period) % period;
    domain_edge(domain);
    #(offset / 1000.0);
    hold_reset(domain, length_ns);
  endtask

  // A trn_flush pulse, with the reset of one domain at its minimum length
  // from the given core cycle after it
  task automatic flush_against_reset(int domain, int cycles, int phase_ps);
    @(negedge core_clk);
    trn_flush = 1'b1;
    fork
      begin
        @(negedge core_clk);
        trn_flush = 1'b0;
      end
      begin
        repeat (cycles) @(posedge core_clk);
        #(phase_ps / 1000.0);
        hold_reset(domain, minimum_ns(domain));
      end
    join
  endtask

  // After resets one at a time, the domains that ran before their own reset
  // may have sent the core an APB access, a lane error or a SKP drop, so
  // CTRL, ERROR and SKP_DROPPED are not judged and ERROR is cleared.
  task automatic check_reset_values(bit one_at_a_time = 1'b0);
    logic [31:0] status;

    apb_expect(ADDR_ID, ID_VALUE);
    if (one_at_a_time) begin
      apb_write(ADDR_ERROR, 32'hFFFF_FFFF);
      error_seen = '0;
    end else begin
      apb_expect(ADDR_CTRL, 32'h0);
      apb_expect(ADDR_ERROR, 32'h0);
      apb_expect(ADDR_SKP_DROPPED, 32'h0);
    end
    apb_expect(ADDR_FLIT_COUNT, 32'h0);
    apb_expect(ADDR_CRC_COUNT, 32'h0);
    apb_expect(ADDR_FEC_CORRECTED, 32'h0);
    apb_expect(ADDR_FEC_FAILED, 32'h0);
    apb_expect(ADDR_SKP_ADDED, 32'h0);
    apb_expect(ADDR_EQ_PRESET, 32'h0);
    apb_read(ADDR_STATUS, status);
    expect_equal("STATUS after reset", status[22:12], 11'h0);
  endtask

  // checks made while the reset of one domain is held
  task automatic check_in_reset(int domain);
    logic [31:0] rdata;
    logic        slverr;

    case (domain)
      CORE: begin
        #20;
        apb_access(1'b0, ADDR_ID, '0, rdata, slverr);
        if (!slverr)
          fail("read in rst_core_n without pslverr");
      end
      APB: ;
      default: begin
        // EIEOS words pass the lane while it is held, and none may lock it
        #100;
        apb_read(ADDR_STATUS, rdata);
        expect_equal($sformatf("STATUS locked lane %0d in its rx reset", domain), rdata[domain], 1'b0);
        expect_equal($sformatf("STATUS ready lane %0d in its rx reset", domain), rdata[8 + domain], 1'b0);
      end
    endcase
  endtask

  // checks made from the first cycle after the reset of one domain ends
  task automatic check_after_reset(int domain);
    logic [31:0] rdata;
    logic        slverr;
    logic        refused;

    case (domain)
      CORE: begin
        // the store was cleared and CTRL.enable is 0, so no word can be offered
        if (flit_valid)
          fail("flit_valid high in the first core cycle after rst_core_n");
        fork
          apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, refused, 1'b1);
          repeat (16) begin
            @(negedge core_clk);
            if (flit_valid)
              fail("flit_valid high within 16 core cycles after rst_core_n");
          end
        join
        apb_read(ADDR_CTRL, rdata);
        expect_equal($sformatf("CTRL after a first write that ended with pslverr %0b", refused),
                     rdata, refused ? 32'h0 : 32'h1);
        if (rdata != 32'h1)
          enable_link(32'h1);
      end
      APB: begin
        if (!flit_valid)
          fail("no word offered in the first core cycle after rst_apb_n");
        apb_access(1'b0, ADDR_CTRL, '0, rdata, slverr, 1'b1);
        if (slverr)
          fail("first access after rst_apb_n ended with pslverr");
        expect_equal("CTRL in the first access after rst_apb_n", rdata, 32'h1);
        apb_read(ADDR_ERROR, rdata);
        expect_equal("ERROR after rst_apb_n", rdata, {25'd0, error_seen});
      end
      default: begin
        if (!flit_valid)
          fail($sformatf("no word offered in the first core cycle after %s", reset_name(domain)));
        apb_access(1'b0, ADDR_ID, '0, rdata, slverr, 1'b1);
        if (slverr)
          fail($sformatf("first access after %s ended with pslverr", reset_name(domain)));
        expect_equal($sformatf("ID in the first access after %s", reset_name(domain)), rdata, ID_VALUE);
      end
    endcase
  endtask

  // Each reset alone in mid-traffic, with the flit port stalled on a waiting
  // word. In the first cycle after the reset ends, flit_ready rises, an APB
  // access starts and every lane has a valid PIPE word.
  task automatic run_reset_alone();
    int length_ns [6] = '{200, 200, 200, 200, 100, 120};
    int locks;

    reset_all();
    start_link(32'h1);

    for (int domain = 0; domain < 6; domain++) begin
      wait_trigger(domain + 1);
      if (domain > 0 && domain <= 4)
        expect_equal($sformatf("err_lock pulses for %s", reset_name(domain - 1)),
                     error_pulses[ERR_LOCK] - locks, 1);
      locks = error_pulses[ERR_LOCK];

      // flags that the reset and the flushes after it may raise
      case (domain)
        CORE:    error_allowed = (7'd1 << ERR_OVERFLOW) | (7'd1 << ERR_DESKEW);
        APB:     error_allowed = '0;
        default: error_allowed = FLUSH_ERRORS;
      endcase
      if (domain != APB)
        gap_free = 1'b1;

      drive_ready(1'b0);
      wait (flit_valid);
      @(negedge core_clk);

      fork
        pulse_reset(domain, length_ns[domain], domain == APB ? 1000 : 200);
        check_in_reset(domain);
      join
      flit_ready = 1'b1;
      check_after_reset(domain);
    end

    check_end(4'hF);
  endtask

  // Each reset at its minimum length from a random start, alone in turn with
  // +start=alone or else together, then all together in mid-traffic.
  task automatic run_reset_minimum();
    int order [5] = '{APB, 2, 0, 3, 1};

    error_allowed = FLUSH_ERRORS;
    if ($test$plusargs("start=alone")) begin
      // The core reset comes first, at time zero, because the design's
      // assertions judge the core domain from its first edge.
      hold_reset(CORE, minimum_ns(CORE));
      foreach (order[i]) begin
        #(20 + $urandom_range(0, 20));
        pulse_reset(order[i], minimum_ns(order[i]), 100 + 150 * i);
      end
      checks_on = 1'b1;
    end else
      reset_all();
    #100;
    check_reset_values($test$plusargs("start=alone"));
    start_link(32'h1);

    wait_trigger(1);
    gap_free = 1'b1;
    core_reset_clear();
    reset_all();
    enable_link(32'h1);

    check_end(4'hF);
  endtask

  // The core reset at its minimum length in each core cycle of a flush
  // handshake started by trn_flush
  task automatic run_reset_flush();
    error_allowed = (7'd1 << ERR_OVERFLOW) | (7'd1 << ERR_DESKEW);
    reset_all();
    start_link(32'h1);

    wait_trigger(1);
    for (int step = 0; step < 24; step++) begin
      int previous;

      flush_against_reset(CORE, step, step * 211 % 941);

      // the store was cleared, so the next flit is one written after the reset
      previous = last_index;
      enable_link(32'h1);
      wait (last_index > previous && word_index == 8);
    end

    check_end(4'hF);
  endtask

  // Resets at their minimum length in each cycle of an APB access, the core
  // reset in each core cycle and the APB reset at each edge of apb_clk
  task automatic run_reset_access();
    localparam int ACCESS_CYCLES = 48;

    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] kept;
    logic        slverr;
    logic        refused;
    logic [ACCESS_CYCLES - 1:0] write_refused;
    logic [ACCESS_CYCLES - 1:0] read_refused;

    reset_all();
    #100;

    // a write to CTRL and a read of ID, against a core reset
    for (int step = 0; step < 2 * ACCESS_CYCLES; step++) begin
      bit write;

      write = step % 2 == 0;
      value = step % 4 == 0 ? 32'h6 : 32'h8;
      fork
        apb_access(write, write ? ADDR_CTRL : ADDR_ID, value, rdata, refused);
        begin
          wait (apb_psel);
          repeat (step / 2) @(posedge core_clk);
          #((step * 137 % 941) / 1000.0);
          hold_reset(CORE, minimum_ns(CORE));
        end
      join
      if (write)
        write_refused[step / 2] = refused;
      else
        read_refused[step / 2] = refused;
      if (!write && !refused)
        expect_equal($sformatf("ID read against rst_core_n at core cycle %0d", step / 2), rdata, ID_VALUE);

      // The first access after the reset may still meet its synchronized
      // release, but never answers with another register's value.
      apb_access(1'b0, write ? ADDR_CTRL : ADDR_ID, '0, rdata, slverr, 1'b1);
      if (slverr && write)
        apb_read(ADDR_CTRL, rdata);
      if (!write) begin
        if (!slverr)
          expect_equal($sformatf("ID read after rst_core_n at core cycle %0d", step / 2), rdata, ID_VALUE);
      end else if (refused)
        expect_equal($sformatf("CTRL after a write refused at core cycle %0d", step / 2), rdata, 32'h0);
      else if (rdata != 32'h0 && rdata != value)
        fail($sformatf("CTRL %h after a write of %h against rst_core_n at core cycle %0d", rdata, value, step / 2));
    end

    $display("pslverr of a write against rst_core_n, by core cycle from 47 to 0: %b", write_refused);
    $display("pslverr of a read against rst_core_n, by core cycle from 47 to 0:  %b", read_refused);

    // a write to CTRL against an APB reset; core registers keep their values
    apb_read(ADDR_CTRL, kept);
    for (int step = 0; step < 16; step++) begin
      value = kept ^ 32'h6 ^ {28'd0, step[1:0], 2'b00};
      fork
        apb_access(1'b1, ADDR_CTRL, value, rdata, slverr);
        abandon_access(step / 2, step % 2 == 1);
      join
      apb_access(1'b0, ADDR_CTRL, '0, rdata, slverr, 1'b1);
      if (slverr)
        fail($sformatf("first access after rst_apb_n at apb_clk edge %0d ended with pslverr", step));
      else if (rdata != kept && rdata != value)
        fail($sformatf("CTRL %h after a write of %h against rst_apb_n at apb_clk edge %0d, %h before",
                       rdata, value, step, kept));
      apb_expect(ADDR_ID, ID_VALUE);
      kept = rdata;
    end

    // the link comes up after all of them
    start_link(32'h1);
    check_end(4'hF);
  endtask

  // Resets at their minimum length in each core cycle of a configuration
  // capture. With the lanes in electrical idle, CTRL takes the next width and
  // reversal and a trn_flush pulse captures them. Even steps reset one lane
  // of the new link, odd steps the core.
  task automatic run_reset_capture();
    int          segments;
    int          segment_last [64];
    logic [31:0] ctrl;

    segments = int'(plan[2]);
    foreach (segment_last[s])
      segment_last[s] = -1;
    for (int i = 0; i < flit_total; i++)
      segment_last[expected_status[i][19:12]] = i;

    error_allowed = (7'd1 << ERR_OVERFLOW) | (7'd1 << ERR_DESKEW) | (7'd1 << ERR_LOCK);
    reset_all();
    start_link(plan[3]);

    for (int step = 0; step < segments - 1; step++) begin
      int width;
      int lane;

      ctrl  = plan[4 + step];
      width = ctrl[2:1] == 2'd0 ? 4 : ctrl[2:1] == 2'd1 ? 2 : 1;
      lane  = (step / 2) % width;
      if (ctrl[3])
        lane = 3 - lane;

      wait_sync(step + 1);
      wait_flit(segment_last[step]);
      #100;
      if (verbose)
        $display("[%0t] CTRL %h, reset at core cycle %0d of the capture", $time, ctrl, step / 2);
      apb_write(ADDR_CTRL, ctrl);
      owe_gap(0);

      flush_against_reset(step % 2 == 1 ? CORE : lane, step / 2, step * 137 % 941);

      // a core reset cleared CTRL, which is written again while the path waits in flush
      if (step % 2 == 1)
        enable_link(ctrl);
      #100;
      release_lanes();
    end

    check_end(4'hF);
  endtask

  // ==========================================================================
  // Framing runs
  // ==========================================================================

  // Ordered sets that have passed the pins of lane 0, found at any bit offset
  // by their last two words
  localparam logic [127:0] SKP_TAIL   = {64'h0000_0000_E1E1_E1E1, 64'hAAAA_AAAA_AAAA_AAAA};
  localparam logic [127:0] EIEOS_PAIR = {64'hFFFF_FFFF_FFFF_FFFF, 64'h0};

  logic [191:0] pin_window = '0;
  int           sets_passed = 0;
  int           eieos_passed = 0;

  always @(posedge rx_clk[0]) begin
    if (pipe_valid[0]) begin
      pin_window = {pipe_data[0], pin_window[191:64]};
      for (int k = 0; k < 64; k++) begin
        if (pin_window[k +: 128] == SKP_TAIL)
          sets_passed++;
        if (pin_window[k +: 128] == EIEOS_PAIR) begin
          sets_passed++;
          eieos_passed++;
        end
      end
    end
  end

  function automatic logic [31:0] width_field(int width);
    return width == 1 ? 32'h4 : width == 2 ? 32'h2 : 32'h0;
  endfunction

  function automatic logic [3:0] lane_mask(int width);
    return width == 1 ? 4'h1 : width == 2 ? 4'h3 : 4'hF;
  endfunction

  // The three CTRL writes of a link set-up. The second follows the first
  // after hold_ns, or once an ordered set has passed the pins if hold_ns is
  // negative, and an EIEOS passes the pins ahead of the third if asked.
  // quiet tells that no ordered set passed from the second write to the
  // end of the third.
  task automatic set_width(int width, int hold_ns, bit eieos_between, output bit quiet);
    int sets_before;
    int eieos_before;

    apb_write(ADDR_CTRL, 32'h0);
    sets_before = sets_passed;
    if (hold_ns < 0)
      wait (sets_passed > sets_before);
    else
      #(hold_ns * 1.0);
    sets_before = sets_passed;
    apb_write(ADDR_CTRL, width_field(width));
    eieos_before = eieos_passed;
    if (eieos_between)
      wait (eieos_passed > eieos_before);
    apb_write(ADDR_CTRL, width_field(width) | 32'h1);
    quiet = (sets_passed == sets_before);
    if (verbose)
      $display("[%0t] CTRL written, %0d ordered sets during the last two writes", $time,
               sets_passed - sets_before);
  endtask

  // TS1 sets reported before the deskew completes
  int ts1_before_run = 0;

  always @(posedge core_clk) begin
    if (checks_on && rst_core_n && trn_ts1_rcvd && !trn_rx_ready)
      ts1_before_run++;
  end

  // Flits after the last one delivered may be lost from here on
  task automatic allow_loss();
    wait (word_index == 8);
    for (int i = last_index + 1; i < flit_total; i++)
      expected_status[i][6] = 1'b1;
  endtask

  // Every flit from the first one after the next ordered set on the pins
  // must be delivered, and the first few within limit_ns
  task automatic expect_from_next_set(int limit_ns);
    int first;

    if (sets_passed >= int'(plan[3])) begin
      fail("no ordered set left in the stream");
      finish_run();
    end
    first = int'(plan[4 + sets_passed]);
    if (verbose)
      $display("[%0t] %0d ordered sets passed, flits due from %0d", $time, sets_passed, first);
    for (int i = first; i < flit_total; i++)
      expected_status[i][6] = 1'b0;
    wait_index(first + 8, limit_ns);
  endtask

  task automatic wait_index(int index, int limit_ns);
    if (index >= flit_total)
      index = flit_total - 1;
    fork
      wait_flit(index);
      #(limit_ns * 1.0);
    join_any
    disable fork;
    if (last_index < index) begin
      fail($sformatf("flit %0d not delivered within %0d ns, last %0d", index, limit_ns, last_index));
      finish_run();
    end
  endtask

  // A chunk whose first word reads as a TS1 on logical lane 0, right ahead
  // of an ordered set. The flits up to the next ordered set may be lost.
  task automatic run_misread();
    int width;

    width = int'(plan[2]);
    error_allowed[ERR_DESKEW] = 1'b1;
    reset_all();
    start_link(width_field(width) | 32'h1);
    wait_index(flit_total - 1, 6000);
    check_end(lane_mask(width));
    expect_equal("err_deskew pulses", error_pulses[ERR_DESKEW], 1);
    if (set_total > 0)
      check_training();
  endtask

  // The partner sends flits of the case's width from power-up while CTRL
  // holds x4, and the link is set up again three times with the lanes held
  // at x4 for a while
  task automatic run_width_start();
    int width;

    width = int'(plan[2]);
    reset_all();
    #100;
    feed_start = 1'b1;
    #400;
    for (int round = 0; round < 4; round++) begin
      bit quiet;

      if (round > 0) begin
        allow_loss();
        owe_gap(held_bound());
      end
      set_width(width, 100 + 47 * round, 1'b1, quiet);
      expect_from_next_set(1000);
    end
    wait_index(flit_total - 1, 4000);
    check_end(lane_mask(width));
  endtask

  // Core resets in RUN, each returning CTRL to x4 while flits and SKP sets
  // go on, and the link set up again about 200 ns later. Where no SKP set
  // passes between the second and the end of the third CTRL write, the
  // TS1 set ahead of the next SKP set comes after the width change and
  // must not be read.
  task automatic run_core_reset();
    int width;
    int ts1_early;
    int checked;

    width = int'(plan[2]);
    checked = 0;
    reset_all();
    start_link(width_field(width) | 32'h1);
    wait_index(7, 1000);
    for (int round = 0; round < 4; round++) begin
      bit quiet;

      #(37 * round);
      allow_loss();
      gap_free = 1'b1;
      core_reset_pulse(16);
      core_reset_clear();
      #(200 + 29 * round);
      set_width(width, -1, 1'b0, quiet);
      ts1_early = ts1_before_run;
      expect_from_next_set(1000);
      if (quiet) begin
        expect_equal($sformatf("TS1 sets read ahead of the deskew in round %0d", round),
                     ts1_before_run - ts1_early, 0);
        checked++;
      end
    end
    if (checked == 0)
      fail("no round without a SKP set during the CTRL writes");
    wait_index(flit_total - 1, 4000);
    check_end(lane_mask(width));
  endtask

  // ==========================================================================
  // Idle entry and exit resets, inactive lanes and mixed markers
  // ==========================================================================

  localparam logic [63:0] WIRE_EIOS    = {8{8'h66}};
  localparam logic [63:0] WIRE_SKP_END = 64'h0000_0000_E1E1_E1E1;
  localparam int          ENTRY_CYCLES = 40;

  // ordered-set words on the pins of lanes at bit offset 0
  int  eios_words    [4] = '{0, 0, 0, 0};
  int  skp_end_words [4] = '{0, 0, 0, 0};
  real idle_fall_ns  [4] = '{0.0, 0.0, 0.0, 0.0};

  for (genvar n = 0; n < 4; n++) begin : g_wire_watch
    always @(posedge rx_clk[n]) begin
      if (feed_start && pipe_valid[n]) begin
        if (pipe_data[n] == WIRE_EIOS)
          eios_words[n]++;
        if (pipe_data[n] == WIRE_SKP_END)
          skp_end_words[n]++;
      end
    end

    always @(negedge pipe_idle[n])
      idle_fall_ns[n] = $realtime;
  end

  // RUN is entered only with the lanes deskewed, so no deskew error may
  // follow soon after trn_rx_ready rises or trn_l0s_exit pulses
  bit     entry_checks = 1'b0;
  bit     ready_last = 1'b0;
  longint entry_cycle = -1000;

  always @(posedge core_clk) begin
    if (entry_checks && checks_on && rst_core_n) begin
      if ((trn_rx_ready && !ready_last) || trn_l0s_exit)
        entry_cycle = core_cycle;
      if (err_deskew && core_cycle - entry_cycle <= ENTRY_CYCLES)
        fail($sformatf("err_deskew %0d core cycles after RUN was entered", core_cycle - entry_cycle));
    end
    ready_last = trn_rx_ready;
  end

  // last flit of each segment that may not be lost
  int kept_last [256];

  task automatic find_kept();
    foreach (kept_last[s])
      kept_last[s] = -1;
    for (int i = 0; i < flit_total; i++)
      if (!expected_status[i][6])
        kept_last[expected_status[i][19:12]] = i;
  endtask

  task automatic expect_flit(int index, int limit_ns, string what);
    logic [31:0] status;

    for (int waited = 0; waited < limit_ns && !(last_index >= index && word_index == 8); waited += 10)
      #10;
    if (last_index < index) begin
      apb_read(ADDR_STATUS, status);
      fail($sformatf("%s: flit %0d not delivered within %0d ns, last %0d, STATUS %h, trn_rx_ready %0b",
                     what, index, limit_ns, last_index, status, trn_rx_ready));
      finish_run();
    end
  endtask

  task automatic lane_reset(int lane, int length_ns);
    if (verbose)
      $display("[%0t] rst_rx%0d_n for %0d ns", $time, lane, length_ns);
    rst_rx_n[lane] = 1'b0;
    #(length_ns * 1.0);
    rst_rx_n[lane] = 1'b1;
  endtask

  // x2 on lanes 3 and 2. At each idle entry rst_rx2_n is pulsed at its
  // minimum length 4.0 to 7.8 ns after the edge that takes the last EIOS
  // word on lane 2, which places it between the reads of the two EIOS
  // words in some entries. Either the path flushes with err_lock or it
  // reaches IDLE, and in both cases the link comes back at the exit.
  task automatic run_reset_eios();
    int entries;
    int locks;
    int delay_ps;

    entries = int'(plan[2]);
    find_kept();
    error_allowed = FLUSH_ERRORS;
    reset_all();
    start_link(32'hB);

    for (int entry = 0; entry < entries; entry++) begin
      locks    = error_pulses[ERR_LOCK];
      delay_ps = 4000 + 130 * entry;
      wait (eios_words[2] >= 2 * (entry + 1));
      #(delay_ps / 1000.0);
      lane_reset(2, 16);

      wait_sync(entry + 1);
      #300;
      if (error_pulses[ERR_LOCK] == locks && !trn_rx_idle)
        fail($sformatf("idle entry %0d, rx reset %0.1f ns after the EIOS: neither err_lock nor trn_rx_idle",
                       entry, delay_ps / 1000.0));
      release_lanes();
      expect_flit(kept_last[entry + 1], 1500, $sformatf("exit after idle entry %0d", entry));
    end

    check_end(4'hC);
  endtask

  // At each idle exit one active lane's rx reset of minimum length starts
  // from 16 ns before to 25 ns after the lane's first valid word, which
  // arrives with its EIEOS as pipe_rx_elec_idle falls.
  task automatic run_reset_wake();
    int   exits;
    int   width;
    int   lane;
    int   locks;
    int   shift_ps;
    real  start_ns;
    real  shift_ns;

    exits = int'(plan[2]);
    width = plan[3][2:1] == 2'd0 ? 4 : 1;
    find_kept();
    error_allowed = FLUSH_ERRORS;
    entry_checks = 1'b1;
    reset_all();
    start_link(plan[3]);

    for (int number = 0; number < exits; number++) begin
      lane     = number % width;
      shift_ps = -16000 + number * 41000 / (exits - 1);
      wait_sync(number + 1);
      wait_flit(kept_last[number]);
      #200;
      locks = error_pulses[ERR_LOCK];

      @(negedge rx_clk[lane]);
      #0.2;
      if (shift_ps < 0) begin
        start_ns = $realtime;
        fork
          lane_reset(lane, 16);
          begin
            if (-shift_ps > 1000)
              #((-shift_ps - 1000) / 1000.0);
            release_lanes();
          end
        join
      end else begin
        release_lanes();
        wait (idle_fall_ns[lane] > $realtime - 2.0);
        #(shift_ps / 1000.0);
        start_ns = $realtime;
        lane_reset(lane, 16);
      end

      expect_flit(kept_last[number + 1], 3000, $sformatf("idle exit %0d", number));
      shift_ns = start_ns - idle_fall_ns[lane];
      if (verbose)
        $display("[%0t] exit %0d: rst_rx%0d_n from %0.2f ns", $time, number, lane, shift_ns);
      if (shift_ns > -15.0 && error_pulses[ERR_LOCK] == locks)
        fail($sformatf("idle exit %0d: rst_rx%0d_n from %0.2f ns after the first valid word, no err_lock",
                       number, lane, shift_ns));
    end

    check_end(width == 4 ? 4'hF : 4'h1);
  endtask

  // rst_rx1_n is held from power-up while lane 1 is outside the link, at x1
  // and then at x2 reversed
  task automatic run_reset_inactive();
    logic [31:0] status;

    find_kept();
    error_allowed = '0;
    rst_rx_n   = '0;
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    fork
      begin #16; rst_rx_n = 4'b1101; end
      begin #16; rst_core_n = 1'b1;  end
      begin #50; rst_apb_n = 1'b1;   end
    join
    checks_on = 1'b1;
    start_link(plan[2]);

    expect_flit(3, 2000, "x1 with rst_rx1_n held");
    if (!trn_rx_ready)
      fail("trn_rx_ready low while x1 flits run");
    apb_read(ADDR_STATUS, status);
    expect_equal("STATUS locked at x1", status[3:0], 4'h1);

    wait_sync(1);
    wait_flit(kept_last[0]);
    #200;
    apb_write(ADDR_CTRL, plan[3] & ~32'h1);
    owe_gap(0);
    #100;
    apb_write(ADDR_CTRL, plan[3]);
    #300;
    release_lanes();

    expect_flit(kept_last[0] + 3, 2000, "x2 reversed with rst_rx1_n held");
    apb_read(ADDR_STATUS, status);
    expect_equal("STATUS locked at x2 reversed", status[3:0], 4'hC);
    check_end(4'hC);
  endtask

  // x4, lane 3 four words late and a SKP ordered set right before each
  // EIOS. rst_rx1_n is pulsed from 50 to 20 ns ahead of the edge that takes
  // EIOS word 0 on lane 0, 71 rx_clk cycles after the fifth SKP_END of the
  // segment, so that the flush it causes releases around the last SKP set.
  task automatic run_marker_reset();
    int entries;
    int lead_ps;

    entries = int'(plan[2]);
    error_allowed = FLUSH_ERRORS;
    entry_checks = 1'b1;
    reset_all();
    start_link(32'h1);

    for (int entry = 0; entry < entries; entry++) begin
      lead_ps = 50000 - entry * 30000 / (entries - 1);
      wait (skp_end_words[0] >= 7 * entry + 5);
      #((71 * rx_period_ps[0] - lead_ps) / 1000.0);
      fork
        lane_reset(1, 16);
        if (verbose) begin
          wait (eios_words[0] >= 2 * entry + 1);
          $display("[%0t] entry %0d: EIOS on lane 0, %0d ps lead", $time, entry, lead_ps);
        end
      join
      wait_sync(entry + 1);
      #200;
      release_lanes();
    end

    check_end(4'hF);
  endtask

  // x4, lane 3 four words late and every SKP ordered set followed by an
  // EIEOS. trn_flush pulses step through the interval between two SKP
  // ordered sets, so that some flushes release the late lane ahead of its
  // SKP ordered set and the others after theirs.
  task automatic run_marker_flush();
    localparam int STEPS = 36;

    error_allowed = FLUSH_ERRORS;
    entry_checks = 1'b1;
    reset_all();
    start_link(32'h1);
    wait_flit(7);

    for (int step = 0; step < STEPS; step++) begin
      int gaps;
      int sets;

      gaps = gap_flits;
      sets = skp_end_words[0];
      wait (skp_end_words[0] > sets);
      #(step * 37.0 / STEPS);
      flush_pulse();
      wait (gap_flits > gaps && word_index == 8);
    end

    check_end(4'hF);
  endtask

  // ==========================================================================
  // Underflow of one lane
  // ==========================================================================

  // x4, the PIPE stream of physical lanes 0 to 3 in turn pauses until that
  // lane alone runs empty. Each pause must raise err_underflow and the
  // ERROR underflow bit, and the link must come back before the next.
  // ERROR is cleared after each check, well ahead of the next pause.
  task automatic run_underflow_lane();
    int          pulses_before [7];
    int          change [7];
    logic [31:0] value;

    error_allowed = FLUSH_ERRORS;
    entry_checks = 1'b1;
    reset_all();
    start_link(32'h1);

    for (int lane = 0; lane < 4; lane++) begin
      pulses_before = error_pulses;
      wait_trigger(lane + 1);
      foreach (change[i])
        change[i] = error_pulses[i] - pulses_before[i];
      if (verbose)
        $display("[%0t] pause on lane %0d: error pulses %p", $time, lane, change);
      if (change[ERR_UNDERFLOW] == 0)
        fail($sformatf("no err_underflow after a PIPE pause on lane %0d", lane));
      expect_equal($sformatf("err_lock pulses after a PIPE pause on lane %0d", lane),
                   change[ERR_LOCK], 0);
      expect_equal($sformatf("err_overflow pulses after a PIPE pause on lane %0d", lane),
                   change[ERR_OVERFLOW], 0);

      apb_read(ADDR_ERROR, value);
      if (!value[ERR_UNDERFLOW])
        fail($sformatf("ERROR underflow bit clear after a PIPE pause on lane %0d", lane));
      expect_equal($sformatf("ERROR after a PIPE pause on lane %0d", lane), value, {25'd0, error_seen});
      pulses_before = error_pulses;
      apb_write(ADDR_ERROR, 32'h7F);
      error_seen = '0;
      if (error_pulses != pulses_before)
        fail($sformatf("flush cause before ERROR was cleared, after the pause on lane %0d", lane));
    end

    check_end(4'hF);
  endtask

  // ==========================================================================
  // SKP drops across a flush
  // ==========================================================================

  // x1 on lane 0 with slow receive clocks, so that lane 0 adds SKP words.
  // After an add its write-side fill is far below EB_HIGH, and a flush writes
  // nothing, so SKP_DROPPED of lane 0 must hold across a trn_flush pulse 2 to
  // 6 ns ahead of a SKP set on its pins. Each flush waits with the lane
  // paused before the next set.
  task automatic run_flush_skp();
    localparam int  FLUSHES   = 3;
    localparam real PERIOD_NS = 1.005;

    logic [31:0] added;
    logic [31:0] added_before;
    logic [31:0] dropped;
    logic [31:0] dropped_after;
    int          last_end;
    real         delay_ns;

    rx_period_ps = '{1005, 1005, 1005, 1005};
    reset_all();
    start_link(32'h5);
    added = '0;

    for (int flush = 0; flush < FLUSHES; flush++) begin
      last_end = int'(plan[3 + flush]);
      wait (skp_end_words[0] >= last_end - 2);
      apb_read(ADDR_SKP_ADDED, added_before);
      apb_read(ADDR_SKP_DROPPED, dropped);
      if (verbose)
        $display("[%0t] ahead of flush %0d: SKP_ADDED %h SKP_DROPPED %h", $time, flush, added_before, dropped);
      if (added_before[7:0] == added[7:0])
        fail($sformatf("lane 0 added no SKP word ahead of flush %0d", flush));
      if (skp_end_words[0] >= last_end)
        fail($sformatf("SKP counts read too late ahead of flush %0d", flush));

      // the set's first SKP word is on the pins plan[2] + 1 cycles after the SKP_END
      delay_ns = real'(plan[2] + 1) * PERIOD_NS - 6.0 + 2.0 * flush;
      wait (skp_end_words[0] >= last_end);
      #(delay_ns);
      flush_pulse();
      wait_sync(flush + 1);
      apb_read(ADDR_SKP_DROPPED, dropped_after);
      expect_equal($sformatf("lane 0 SKP words dropped across flush %0d", flush),
                   dropped_after[7:0], dropped[7:0]);
      apb_read(ADDR_SKP_ADDED, added);
      release_lanes();
    end

    check_end(4'h1);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    load_case();
    $display("run %s: %0d flits, %0d training sets", test_name, flit_total, set_total);

    case (test_name)
      "workload":      run_workload();
      "idle":          run_idle();
      "deskew":        run_deskew();
      "skp":           run_skp();
      "fec":           run_fec();
      "width":         run_width();
      "store_full":    run_store_full();
      "apb":           run_apb();
      "training":      run_training();
      "reset_lanes":   run_reset_lanes();
      "reset_core":    run_reset_core();
      "errors":        run_errors();
      "reset_alone":   run_reset_alone();
      "reset_minimum": run_reset_minimum();
      "reset_flush":   run_reset_flush();
      "reset_access":  run_reset_access();
      "reset_capture": run_reset_capture();
      "misread_x1", "misread_x2", "misread_x4":   run_misread();
      "width_start_x1", "width_start_x2":         run_width_start();
      "core_reset_x1", "core_reset_x2":           run_core_reset();
      "reset_eios":     run_reset_eios();
      "reset_wake":     run_reset_wake();
      "reset_wake_x1":  run_reset_wake();
      "reset_inactive": run_reset_inactive();
      "marker_reset":   run_marker_reset();
      "marker_flush":   run_marker_flush();
      "underflow_lane": run_underflow_lane();
      "flush_skp":      run_flush_skp();
      default:         fail({"unknown run ", test_name});
    endcase

    finish_run();
  end

  initial begin
    #(WATCHDOG_NS * 1.0);
    fail($sformatf("watchdog at %0d ns, flit %0d of %0d delivered", WATCHDOG_NS, last_index, flit_total));
    finish_run();
  end

endmodule
