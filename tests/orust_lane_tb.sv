// ============================================================================
// orust_lane_tb.sv : self-checking testbench of the lane partition
// ============================================================================

`timescale 1ns/1fs

module orust_lane_tb #(
  parameter int EB_DEPTH = 28
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int WATCHDOG_NS  = 200000;
  localparam int DESKEW_RANGE = 10;
  localparam int EB_LOW       = 4;

  localparam logic [2:0] KIND_FLIT    = 3'd0;
  localparam logic [2:0] KIND_EIEOS   = 3'd3;
  localparam logic [2:0] KIND_EIOS    = 3'd4;
  localparam logic [2:0] KIND_SKP     = 3'd5;
  localparam logic [2:0] KIND_SKP_END = 3'd6;

  localparam logic [7:0] TAG_FIRST  = 8'h08;
  localparam logic [7:0] TAG_MARKER = 8'h10;

  localparam logic [63:0] WORD_SKP     = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [63:0] WORD_SKP_END = 64'h0000_0000_E1E1_E1E1;
  localparam logic [63:0] WORD_EIOS    = 64'h6666_6666_6666_6666;

  localparam logic [22:0] SEED [4] = '{23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB};

  // x4 chunks, and a SKP ordered set after every 21 flits (171 words)
  localparam int CHUNK_WORDS = 8;
  localparam int SET_CHUNKS  = 21;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic rx_clk   = 1'b0;
  logic core_clk = 1'b0;

  // rx_clk may be offset from its nominal 1 ns by +rx_ppm
  int  rx_ppm = 0;
  real rx_period_ns;
  real core_period_ns = 0.941;

  initial begin
    void'($value$plusargs("rx_ppm=%d", rx_ppm));
    rx_period_ns = 1.0 / (1.0 + rx_ppm * 1.0e-6);
    #0.137;
    forever begin
      rx_clk = 1'b1;
      #(rx_period_ns / 2.0);
      rx_clk = 1'b0;
      #(rx_period_ns / 2.0);
    end
  end

  initial begin
    #0.311;
    forever begin
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        rst_rx_n   = 1'b1;
  logic        rst_core_n = 1'b1;

  logic [63:0] pipe_rx_data      = '0;
  logic        pipe_rx_valid     = 1'b0;
  logic        pipe_rx_elec_idle = 1'b1;

  logic [63:0] eb_data;
  logic [7:0]  eb_tag;
  logic        eb_valid;
  logic        dsk_marker;
  logic        dsk_read  = 1'b0;
  logic        dsk_flush = 1'b1;
  logic [1:0]  cfg_lane_num = '0;
  logic [1:0]  cfg_width    = '0;
  logic        sts_ready;
  logic        sts_flushed;
  logic        sts_locked;
  logic        sts_idle;
  logic        sts_overflow;
  logic        sts_underflow;
  logic        sts_lock_lost;
  logic        sts_skp_add;
  logic        sts_skp_drop;
  logic [2:0]  scan_out;

  orust_lane #(.EB_DEPTH(EB_DEPTH)) dut (
    .rx_clk            (rx_clk),
    .rst_rx_n          (rst_rx_n),
    .pipe_rx_data      (pipe_rx_data),
    .pipe_rx_valid     (pipe_rx_valid),
    .pipe_rx_elec_idle (pipe_rx_elec_idle),
    .scan_in           (3'b000),
    .scan_out          (scan_out),
    .core_clk          (core_clk),
    .rst_core_n        (rst_core_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .eb_data           (eb_data),
    .eb_tag            (eb_tag),
    .eb_valid          (eb_valid),
    .dsk_marker        (dsk_marker),
    .dsk_read          (dsk_read),
    .dsk_flush         (dsk_flush),
    .cfg_lane_num      (cfg_lane_num),
    .cfg_width         (cfg_width),
    .sts_ready         (sts_ready),
    .sts_flushed       (sts_flushed),
    .sts_locked        (sts_locked),
    .sts_idle          (sts_idle),
    .sts_overflow      (sts_overflow),
    .sts_underflow     (sts_underflow),
    .sts_lock_lost     (sts_lock_lost),
    .sts_skp_add       (sts_skp_add),
    .sts_skp_drop      (sts_skp_drop)
  );

  // A second lane takes the same words +skew rx_clk cycles earlier and is
  // read in the same cycles as dut, held at its markers as the top does
  logic [63:0] early_pipe_data      = '0;
  logic        early_pipe_valid     = 1'b0;
  logic        early_pipe_elec_idle = 1'b1;

  logic [63:0] early_eb_data;
  logic [7:0]  early_eb_tag;
  logic        early_eb_valid;
  logic        early_dsk_marker;
  logic        early_dsk_read = 1'b0;
  logic        early_sts_flushed;
  logic        early_sts_overflow;
  logic        early_sts_underflow;

  orust_lane #(.EB_DEPTH(EB_DEPTH)) u_early (
    .rx_clk            (rx_clk),
    .rst_rx_n          (rst_rx_n),
    .pipe_rx_data      (early_pipe_data),
    .pipe_rx_valid     (early_pipe_valid),
    .pipe_rx_elec_idle (early_pipe_elec_idle),
    .scan_in           (3'b000),
    .scan_out          (),
    .core_clk          (core_clk),
    .rst_core_n        (rst_core_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .eb_data           (early_eb_data),
    .eb_tag            (early_eb_tag),
    .eb_valid          (early_eb_valid),
    .dsk_marker        (early_dsk_marker),
    .dsk_read          (early_dsk_read),
    .dsk_flush         (dsk_flush),
    .cfg_lane_num      (cfg_lane_num),
    .cfg_width         (cfg_width),
    .sts_ready         (),
    .sts_flushed       (early_sts_flushed),
    .sts_locked        (),
    .sts_idle          (),
    .sts_overflow      (early_sts_overflow),
    .sts_underflow     (early_sts_underflow),
    .sts_lock_lost     (),
    .sts_skp_add       (),
    .sts_skp_drop      ()
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  string test_name;
  int    failures = 0;
  bit    verbose = $test$plusargs("verbose");

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("[%0t] CHECK %s", $time, message);
  endfunction

  // ==========================================================================
  // Lane stream
  // ==========================================================================

  // One aligned word on the wire: its PIPE flags, the raw word, and the tag
  // and descrambled data that the buffer must hold for it
  typedef struct packed {
    logic        idle;
    logic        valid;
    logic        record;
    logic [7:0]  tag;
    logic [63:0] plain;
    logic [63:0] raw;
  } wire_word_t;

  wire_word_t  wire_queue [$];
  logic [71:0] expect_queue [$];
  logic [22:0] lfsr;
  int          bit_offset = 0;
  int          sequence_number = 0;
  int          chunks_since_set = 0;
  bit          stream_on = 1'b0;
  bit          recording = 1'b0;
  bit          idle_level = 1'b1;

  function automatic logic [63:0] scramble(logic [63:0] data);
    logic [63:0] result;
    logic        scramble_bit;
    for (int i = 0; i < 64; i++) begin
      scramble_bit = lfsr[22];
      result[i] = data[i] ^ scramble_bit;
      lfsr = {lfsr[21:0], 1'b0} ^ (scramble_bit ? 23'h210125 : 23'h0);
    end
    return result;
  endfunction

  function automatic void push_word(logic [7:0] tag, logic [63:0] plain, logic [63:0] raw,
                                    logic valid = 1'b1);
    wire_word_t word;
    word.idle   = idle_level;
    word.valid  = valid;
    word.record = recording && valid;
    word.tag    = tag;
    word.plain  = plain;
    word.raw    = raw;
    wire_queue.push_back(word);
  endfunction

  function automatic void push_eieos();
    push_word({5'b0, KIND_EIEOS} | TAG_FIRST, '0, '0);
    push_word({5'b0, KIND_EIEOS} | TAG_MARKER, '1, '1);
    lfsr = SEED[cfg_lane_num];
    chunks_since_set = 0;
  endfunction

  function automatic void push_skp_set();
    push_word({5'b0, KIND_SKP} | TAG_FIRST, WORD_SKP, WORD_SKP);
    push_word({5'b0, KIND_SKP}, WORD_SKP, WORD_SKP);
    push_word({5'b0, KIND_SKP_END} | TAG_MARKER, WORD_SKP_END, WORD_SKP_END);
    chunks_since_set = 0;
  endfunction

  function automatic void push_eios();
    push_word({5'b0, KIND_EIOS} | TAG_FIRST, WORD_EIOS, WORD_EIOS);
    push_word({5'b0, KIND_EIOS}, WORD_EIOS, WORD_EIOS);
  endfunction

  // Flit words carry a running number, so that a lost or repeated word shows
  function automatic void push_flits(int count);
    logic [63:0] plain;
    for (int i = 0; i < count; i++) begin
      plain = {32'(sequence_number), ~32'(sequence_number)};
      push_word(i == 0 ? TAG_FIRST : 8'h00, plain, scramble(plain));
      sequence_number++;
    end
  endfunction

  function automatic void push_chunk();
    push_flits(CHUNK_WORDS);
    chunks_since_set++;
  endfunction

  function automatic void push_stream_block();
    if (chunks_since_set == SET_CHUNKS)
      push_skp_set();
    else
      push_chunk();
  endfunction

  function automatic void push_random(int count, logic valid = 1'b1);
    for (int i = 0; i < count; i++)
      push_word(8'h00, '0, {$urandom, $urandom}, valid);
  endfunction

  function automatic void set_idle(bit level);
    idle_level = level;
  endfunction

  // Inputs change on the falling edge. A word that is not on a word
  // boundary carries its low bits in the next PIPE word.
  int          skew = 0;
  logic [63:0] carry_bits = 64'h5A3C_96E1_0F78_C3A5;
  logic [63:0] pipe_data = '0;
  logic [65:0] skew_line [$];

  always @(negedge rx_clk) begin
    wire_word_t word;
    logic       pipe_idle;
    logic       pipe_valid;

    if (stream_on && wire_queue.size() < 16)
      push_stream_block();
    pipe_idle  = idle_level;
    pipe_valid = 1'b0;
    if (wire_queue.size() != 0) begin
      word = wire_queue.pop_front();
      pipe_idle  = word.idle;
      pipe_valid = word.valid;
      if (word.valid) begin
        if (bit_offset == 0)
          pipe_data = word.raw;
        else begin
          pipe_data  = (word.raw << bit_offset) | carry_bits;
          carry_bits = word.raw >> (64 - bit_offset);
        end
        if (word.record)
          expect_queue.push_back({word.tag, word.plain});
      end
    end

    early_pipe_elec_idle <= pipe_idle;
    early_pipe_valid     <= pipe_valid;
    early_pipe_data      <= pipe_data;
    skew_line.push_back({pipe_idle, pipe_valid, pipe_data});
    if (skew_line.size() > skew)
      {pipe_rx_elec_idle, pipe_rx_valid, pipe_rx_data} <= skew_line.pop_front();
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  bit     read_enable = 1'b0;
  int     cadence = 0;
  bit     strobe_once = 1'b0;
  bit     strobe_last = 1'b0;
  bit     early_strobe_last = 1'b0;
  bit     marker_last = 1'b0;
  bit     early_marker_last = 1'b0;
  bit     marker_read = 1'b0;
  bit     early_marker_read = 1'b0;
  int     hold_slots = 0;
  bit     stop_at_eios = 1'b0;
  bit     flush_phase = 1'b0;

  int     words_read = 0;
  int     overflow_cycles = 0;
  int     underflows = 0;
  int     strobes_empty = 0;
  int     skp_added = 0;
  int     skp_dropped = 0;
  int     add_word = 0;
  bit     expect_underflow = 1'b0;
  bit     previous_skp = 1'b0;
  bit     check_first_read = 1'b0;

  // The buffer holds the recorded words in order. A SKP ordered set may lose
  // one SKP word or have one read twice, and its first word read is marked
  // first.
  function automatic void check_word(logic [7:0] tag, logic [63:0] data);
    logic [71:0] expected;
    logic [2:0]  kind;

    words_read++;
    if (check_first_read) begin
      check_first_read = 1'b0;
      if (tag != ({5'b0, KIND_EIEOS} | TAG_FIRST))
        fail($sformatf("first word read after the idle exit has tag %02h, expected EIEOS word 0 (0b)", tag));
    end

    kind = tag[2:0];
    if (kind == KIND_SKP || kind == KIND_SKP_END) begin
      if (tag[3] != !previous_skp)
        fail($sformatf("SKP set word with tag %02h, first flag wrong", tag));
      tag[3] = 1'b0;
    end

    if (kind == KIND_SKP && previous_skp && expect_queue.size() != 0 &&
        expect_queue[0][66:64] == KIND_SKP_END)
      return;

    if (kind == KIND_SKP_END)
      while (expect_queue.size() != 0 && expect_queue[0][66:64] == KIND_SKP)
        void'(expect_queue.pop_front());

    if (expect_queue.size() == 0) begin
      fail($sformatf("word %02h %016h read, none expected", tag, data));
      return;
    end

    expected = expect_queue.pop_front();
    if (expected[66:64] == KIND_SKP || expected[66:64] == KIND_SKP_END)
      expected[67] = 1'b0;
    if ({tag, data} != expected)
      fail($sformatf("word %02h %016h read, expected %02h %016h", tag, data,
                     expected[71:64], expected[63:0]));
    previous_skp = (kind == KIND_SKP);
  endfunction

  // Outputs are sampled and dsk_read driven on the falling edge. Each strobe
  // gives, at the next rising edge, either a word or an underflow pulse.
  always @(negedge core_clk) begin
    bit markers_read;

    if (rst_core_n) begin
      if (eb_valid && sts_underflow)
        fail("eb_valid and sts_underflow together");
      if ((eb_valid || sts_underflow) != strobe_last)
        fail($sformatf("strobe %0b gave eb_valid %0b sts_underflow %0b", strobe_last, eb_valid,
                       sts_underflow));
      if (eb_valid)
        check_word(eb_tag, eb_data);
      if (sts_underflow) begin
        underflows++;
        if (!expect_underflow)
          fail("underflow");
      end
      if (strobe_last && !eb_valid)
        strobes_empty++;
      // A flush clears the sticky flag
      if (sts_overflow && !flush_phase) begin
        overflow_cycles++;
        fail("overflow");
      end

      if ((early_eb_valid || early_sts_underflow) != early_strobe_last)
        fail($sformatf("early lane: strobe %0b gave eb_valid %0b sts_underflow %0b", early_strobe_last,
                       early_eb_valid, early_sts_underflow));
      if (early_sts_underflow && !expect_underflow)
        fail("early lane: underflow");
      if (early_sts_overflow && !flush_phase) begin
        overflow_cycles++;
        fail("early lane: overflow");
      end
      if (eb_valid && early_eb_valid)
        compare_lanes();
      if (sts_skp_add)
        add_word = words_read;
      skp_added   += int'(sts_skp_add);
      skp_dropped += int'(sts_skp_drop);
    end

    // The top stops reading at the EIOS
    if (stop_at_eios && eb_valid && eb_tag == {5'b0, KIND_EIOS}) begin
      read_enable  = 1'b0;
      stop_at_eios = 1'b0;
    end

    // Deskew hold. A lane that has read its marker is held until the other
    // has read its own, and both are read in the cycle after that.
    marker_read       |= strobe_last && marker_last;
    early_marker_read |= early_strobe_last && early_marker_last;
    markers_read = marker_read && early_marker_read;
    if (markers_read || !read_enable) begin
      marker_read       = 1'b0;
      early_marker_read = 1'b0;
    end
    hold_slots = (marker_read || early_marker_read) ? hold_slots + 1 : 0;
    if (hold_slots > DESKEW_RANGE)
      fail("deskew hold beyond DESKEW_RANGE");
    marker_last       = dsk_marker;
    early_marker_last = early_dsk_marker;

    cadence = (cadence == 16) ? 0 : cadence + 1;
    if (markers_read && cadence == 16)
      cadence = 15;
    strobe_last       = ((read_enable && cadence != 16) || strobe_once) && !marker_read;
    early_strobe_last = ((read_enable && cadence != 16) || strobe_once) && !early_marker_read;
    strobe_once       = 1'b0;
    dsk_read         <= strobe_last;
    early_dsk_read   <= early_strobe_last;
  end

  // Lanes read in the same cycle hold the same block, with SKP and SKP_END
  // as one kind, since an add or drop leaves them one SKP word apart
  function automatic void compare_lanes();
    logic [2:0] kind;
    logic [2:0] early_kind;
    kind       = (eb_tag[2:0] == KIND_SKP_END) ? KIND_SKP : eb_tag[2:0];
    early_kind = (early_eb_tag[2:0] == KIND_SKP_END) ? KIND_SKP : early_eb_tag[2:0];
    if (kind != early_kind || (kind == KIND_FLIT && eb_data != early_eb_data))
      fail($sformatf("lanes read %02h %016h and %02h %016h in one cycle", eb_tag, eb_data, early_eb_tag,
                     early_eb_data));
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Link control
  // ==========================================================================

  task automatic reset_lane();
    rst_rx_n   = 1'b0;
    rst_core_n = 1'b0;
    #20;
    rst_rx_n   = 1'b1;
    rst_core_n = 1'b1;
    core_cycles(8);
  endtask

  // As the top does after a flush: flush, release, then a stream from an
  // EIEOS, and reading on the cadence start_delay cycles after sts_ready
  task automatic link_up(int start_delay);
    read_enable = 1'b0;
    stream_on   = 1'b0;
    recording   = 1'b0;
    flush_phase = 1'b1;
    core_cycles(2);
    dsk_flush = 1'b1;
    wait (sts_flushed && early_sts_flushed);
    stop_at_eios = 1'b0;
    wait (wire_queue.size() == 0);
    core_cycles(12 + $urandom_range(3));
    dsk_flush = 1'b0;
    expect_queue.delete();
    previous_skp = 1'b0;
    set_idle(1'b0);
    push_random(CHUNK_WORDS * (3 + $urandom_range(2)));
    wait (wire_queue.size() == 0);
    recording   = 1'b1;
    flush_phase = 1'b0;
    push_eieos();
    stream_on = 1'b1;
    wait_ready(start_delay);
  endtask

  task automatic wait_ready(int start_delay);
    @(negedge core_clk);
    while (!sts_ready)
      @(negedge core_clk);
    if (verbose)
      $display("[%0t] sts_ready, reading after %0d cycles", $time, start_delay);
    core_cycles(start_delay);
    cadence = $urandom_range(16);
    read_enable = 1'b1;
  endtask

  // Normal idle entry: the stream ends in an EIOS, electrical idle rises
  // after extra_words more valid words, and reading stops once the EIOS
  // has been read
  task automatic idle_entry(int extra_words);
    stream_on = 1'b0;
    push_eios();
    recording = 1'b0;
    if (bit_offset != 0)
      push_random(1);
    set_idle(1'b1);
    push_random(extra_words);
    stop_at_eios = 1'b1;
    wait (!read_enable);
  endtask

  task automatic idle_exit(int start_delay);
    push_random($urandom_range(1, 3), 1'b0);
    set_idle(1'b0);
    push_random($urandom_range(0, 4), 1'b0);
    previous_skp = 1'b0;
    recording = 1'b1;
    push_eieos();
    stream_on = 1'b1;
    core_cycles(8);
    wait_ready(start_delay);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Stray words after the EIOS are never written (specification, 3.4 and 3.6)
  task automatic run_idle_stray();
    link_up($urandom_range(4));
    for (int entry = 0; entry < 12; entry++) begin
      core_cycles(300 + $urandom_range(200));
      idle_entry(entry % 4);
      core_cycles(50 + $urandom_range(50));
      check_first_read = 1'b1;
      idle_exit($urandom_range(4));
    end
    core_cycles(300);
  endtask

  // One underflow pulse for each strobe into the empty buffer of an idle
  // lane after its EIOS (specification, 3.4)
  task automatic run_underflow_quiet();
    link_up($urandom_range(4));
    core_cycles(400);
    idle_entry(0);
    expect_underflow = 1'b1;
    strobes_empty = 0;
    underflows = 0;
    core_cycles(100);
    for (int strobe = 0; strobe < 10; strobe++) begin
      strobe_once = 1'b1;
      core_cycles(3 + $urandom_range(12));
    end
    core_cycles(10);
    if (underflows != 10)
      fail($sformatf("%0d underflow pulses for 10 strobes into the empty buffer", underflows));
  endtask

  // Idle entry without an EIOS while reads run on into the empty buffer
  task automatic run_underflow_idle();
    int strobes_total = 0;
    int pulses_total = 0;

    link_up($urandom_range(4));
    for (int entry = 0; entry < 40; entry++) begin
      core_cycles(200 + $urandom_range(300));
      stream_on = 1'b0;
      recording = 1'b0;
      wait (wire_queue.size() < 4);
      set_idle(1'b1);
      expect_underflow = 1'b1;
      strobes_empty = 0;
      underflows = 0;
      core_cycles(40 + $urandom_range(40));
      read_enable = 1'b0;
      core_cycles(4);
      if (underflows != strobes_empty)
        fail($sformatf("idle entry %0d: %0d underflow pulses for %0d strobes into the empty buffer",
                       entry, underflows, strobes_empty));
      strobes_total += strobes_empty;
      pulses_total  += underflows;
      expect_underflow = 1'b0;
      core_cycles(20);
      link_up($urandom_range(4));
    end
    $display("%0d underflow pulses for %0d strobes into the empty buffer", pulses_total, strobes_total);
  endtask

  // Drift against the read cadence is taken up by SKP add or drop alone
  // (specification, 8.4): no underflow, no overflow, and in the second
  // half the net count of added words follows the clock offset
  task automatic run_drift();
    int    added_half;
    int    dropped_half;
    real   start_ns;
    real   window_ns;
    real   expected;
    int    net;

    link_up(0);
    core_cycles(20000);
    added_half   = skp_added;
    dropped_half = skp_dropped;
    start_ns     = $realtime;
    core_cycles(20000);
    window_ns = $realtime - start_ns;
    expected  = window_ns * (16.0 / (17.0 * core_period_ns) - 1.0 / rx_period_ns);
    net       = (skp_added - added_half) - (skp_dropped - dropped_half);
    $display("second half: %0d added, %0d dropped, %0.1f words of drift", skp_added - added_half,
             skp_dropped - dropped_half, expected);
    if (net - expected > 4.0 || expected - net > 4.0)
      fail($sformatf("net %0d SKP words added against %0.1f of drift", net, expected));
    if (expected > 4.0 && skp_dropped != dropped_half)
      fail("SKP words dropped while the lane runs slow");
    if (expected < -4.0 && skp_added != added_half)
      fail("SKP words added while the lane runs fast");
  endtask

  // Link-up with reading started 0 to 4 cycles after sts_ready of the
  // later lane (specification, 4.3)
  task automatic run_link_up();
    int overflowed [5] = '{0, 0, 0, 0, 0};
    int overflows_before;

    for (int delay = 0; delay <= 4; delay++) begin
      for (int trial = 0; trial < 4; trial++) begin
        overflows_before = overflow_cycles;
        link_up(delay);
        core_cycles(600 + $urandom_range(100));
        if (overflow_cycles != overflows_before)
          overflowed[delay]++;
      end
    end
    $display("link-ups with overflow for a start 0 to 4 cycles after sts_ready, skew %0d: %0d %0d %0d %0d %0d of 4",
             skew, overflowed[0], overflowed[1], overflowed[2], overflowed[3], overflowed[4]);
  endtask

  // SKP add at the EB_LOW threshold (specification, 3.4 and 8.4). With the
  // write side paused, the read-side fill is the number of words in the
  // buffer. The buffer is emptied, then a SKP ordered set (two SKP words and
  // SKP_END) and extra flit words are written, and the words are read one
  // strobe at a time. A SKP word is added when it is read at a fill below
  // EB_LOW and no word of its set has been added, so with 0 extra words the
  // first SKP word is added, with 1 the second, and from 2 on none, since
  // the second SKP word is then read at a fill of EB_LOW or more. Runs at bit
  // offset 0 only: at other offsets the last word stays in the aligner until
  // the next valid word (specification, 3.2), so a pause leaves it unwritten.
  task automatic pause_and_empty();
    stream_on = 1'b0;
    wait (wire_queue.size() == 0);
    expect_underflow = 1'b1;
    core_cycles(60);
    read_enable = 1'b0;
    core_cycles(10);
    underflows = 0;
    while (underflows == 0) begin
      strobe_once = 1'b1;
      core_cycles(4);
    end
    expect_underflow = 1'b0;
    if (expect_queue.size() != 0)
      fail($sformatf("%0d words left unread once the paused buffer underflows", expect_queue.size()));
  endtask

  task automatic run_skp_low();
    int first_word;
    int first_added;
    int expected_add;
    int expected_words;
    int added;

    if (bit_offset != 0)
      fail("skp_low needs bit offset 0");
    for (int trial = 0; trial < 12; trial++) begin
      int extra = trial % 6;
      link_up($urandom_range(4));
      core_cycles(200 + $urandom_range(300));
      pause_and_empty();

      // Word j of the set is read at a fill of 3 + extra - j
      expected_add = 0;
      for (int j = 0; j < 2; j++)
        if (expected_add == 0 && 3 + extra - j < EB_LOW)
          expected_add = j + 1;
      expected_words = 3 + extra + (expected_add != 0 ? 1 : 0);

      push_skp_set();
      push_flits(extra);
      wait (wire_queue.size() == 0);
      core_cycles(40);
      first_word  = words_read;
      first_added = skp_added;
      add_word    = -1;
      underflows  = 0;
      for (int strobe = 0; strobe < expected_words; strobe++) begin
        strobe_once = 1'b1;
        core_cycles(1 + $urandom_range(5));
      end
      core_cycles(2);
      expect_underflow = 1'b1;
      strobe_once = 1'b1;
      core_cycles(4);
      expect_underflow = 1'b0;

      added = skp_added - first_added;
      if (verbose)
        $display("[%0t] %0d extra words: %0d words read, %0d added (last with word %0d); expected %0d words, add with word %0d (0: none)",
                 $time, extra, words_read - first_word, added, added != 0 ? add_word - first_word : 0,
                 expected_words, expected_add);
      if (underflows != 1 || words_read - first_word != expected_words)
        fail($sformatf("%0d extra words: %0d words read before the buffer ran empty, expected %0d",
                       extra, words_read - first_word, expected_words));
      if (added != (expected_add != 0 ? 1 : 0))
        fail($sformatf("%0d extra words: %0d SKP words added, expected %0d", extra, added,
                       expected_add != 0 ? 1 : 0));
      else if (expected_add != 0 && add_word - first_word != expected_add)
        fail($sformatf("%0d extra words: add with word %0d of the set, expected word %0d", extra,
                       add_word - first_word, expected_add));
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "link_up";
    void'($value$plusargs("offset=%d", bit_offset));
    void'($value$plusargs("skew=%d", skew));
    $display("run %s, EB_DEPTH %0d, rx_clk %0d ppm, bit offset %0d, skew %0d", test_name, EB_DEPTH,
             rx_ppm, bit_offset, skew);
    if (bit_offset < 0 || bit_offset > 63)
      fail("bit offset outside 0 to 63");

    reset_lane();
    case (test_name)
      "idle_stray":      run_idle_stray();
      "underflow_quiet": run_underflow_quiet();
      "underflow_idle":  run_underflow_idle();
      "drift":           run_drift();
      "link_up":         run_link_up();
      "skp_low":         run_skp_low();
      default:           fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

  task automatic finish_run();
    $display("%0d words read, %0d underflow pulses, %0d SKP words added, %0d dropped", words_read,
             underflows, skp_added, skp_dropped);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS * 1.0);
    fail($sformatf("watchdog at %0d ns", WATCHDOG_NS));
    finish_run();
  end

endmodule
