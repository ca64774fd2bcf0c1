// ============================================================================
// deskew_control.sv : read cadence, marker hold and flit path state
// ============================================================================

module deskew_control #(
  parameter int DESKEW_RANGE = 10,
  parameter int FLUSH_DWELL  = 16,
  parameter int IDLE_DWELL   = 6
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            ctrl_enable,
  input  logic [1:0]      ctrl_width,
  input  logic            ctrl_reverse,
  input  logic            trn_flush,

  // lane boundary
  input  logic [3:0]      dsk_marker,
  output logic [3:0]      dsk_read,
  output logic [3:0]      dsk_flush,
  output logic [3:0][1:0] cfg_lane_num,
  output logic [1:0]      cfg_width,
  input  logic [3:0]      sts_ready,
  input  logic [3:0]      sts_flushed,
  input  logic [3:0]      sts_locked,
  input  logic [3:0]      sts_idle,
  input  logic [3:0]      sts_overflow,
  input  logic [3:0]      sts_underflow,
  input  logic [3:0]      sts_lock_lost,
  input  logic [3:0]      sts_skp_add,
  input  logic [3:0]      sts_skp_drop,

  // words in the top input registers
  input  logic [3:0][2:0] in_kind,
  input  logic [3:0]      in_first,
  input  logic [3:0]      in_valid,
  output logic [3:0]      in_read,
  output logic            in_run,
  input  logic            chunk_error,

  // datapath setting and path control
  output logic [3:0]      active_logical,
  output logic            lane_reverse,
  output logic            path_abort,
  output logic            path_flush_entered,
  output logic            path_run,
  output logic            path_idle,
  output logic            path_quiet,
  output logic            deskew_done,
  output logic            lanes_idle,

  output logic            err_overflow,
  output logic            err_underflow,
  output logic            err_deskew,
  output logic            err_lock,

  output logic [3:0]      status_locked,
  output logic [3:0]      status_idle,
  output logic [3:0]      status_ready,
  output logic [3:0]      status_skp_add,
  output logic [3:0]      status_skp_drop
);

  localparam logic [2:0] KIND_FLIT     = 3'd0;
  localparam logic [2:0] KIND_EIEOS    = 3'd3;
  localparam logic [2:0] KIND_EIOS     = 3'd4;
  localparam logic [2:0] KIND_SKP      = 3'd5;
  localparam logic [2:0] KIND_SKP_END  = 3'd6;
  localparam int         CADENCE_SKIP  = 16;
  localparam logic [2:0] REST_SETTLE   = 3'd4;

  typedef enum logic [2:0] {
    PATH_FLUSH = 3'd0,
    PATH_WAIT  = 3'd1,
    PATH_ALIGN = 3'd2,
    PATH_RUN   = 3'd3,
    PATH_IDLE  = 3'd4
  } path_state_t;

  path_state_t state_q;
  path_state_t state_d;

  // ==========================================================================
  // Lane status input registers
  // ==========================================================================

  logic [3:0] ready_q;
  logic [3:0] flushed_q;
  logic [3:0] locked_q;
  logic [3:0] idle_q;
  logic [3:0] overflow_q;
  logic [3:0] overflow_seen_q;
  logic [3:0] underflow_q;
  logic [3:0] lock_lost_q;
  logic [3:0] skp_add_q;
  logic [3:0] skp_drop_q;
  logic       trn_flush_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q         <= '0;
      flushed_q       <= '0;
      locked_q        <= '0;
      idle_q          <= '0;
      overflow_q      <= '0;
      overflow_seen_q <= '0;
      underflow_q     <= '0;
      lock_lost_q     <= '0;
      skp_add_q       <= '0;
      skp_drop_q      <= '0;
      trn_flush_q     <= 1'b0;
    end else begin
      ready_q         <= sts_ready;
      flushed_q       <= sts_flushed;
      locked_q        <= sts_locked;
      idle_q          <= sts_idle;
      overflow_q      <= sts_overflow;
      overflow_seen_q <= overflow_q;
      underflow_q     <= sts_underflow;
      lock_lost_q     <= sts_lock_lost;
      skp_add_q       <= sts_skp_add;
      skp_drop_q      <= sts_skp_drop;
      trn_flush_q     <= trn_flush;
    end
  end

  assign status_locked   = locked_q;
  assign status_idle     = idle_q;
  assign status_ready    = ready_q;
  assign status_skp_add  = skp_add_q;
  assign status_skp_drop = skp_drop_q;

  // ==========================================================================
  // Width and reversal
  // ==========================================================================

  logic [1:0] width_q;
  logic       reverse_q;
  logic [1:0] width_d;
  logic [3:0] active_q;
  logic [3:0] active_d;
  logic [3:0] logical_q;
  logic [3:0] logical_d;
  logic       setting_changes;

  assign width_d         = (ctrl_width == 2'd3) ? 2'd2 : ctrl_width;
  assign setting_changes = (state_q == PATH_FLUSH) && ((width_d != width_q) || (ctrl_reverse != reverse_q));

  always_comb begin
    case (width_d)
      2'd0:    logical_d = 4'b1111;
      2'd1:    logical_d = 4'b0011;
      default: logical_d = 4'b0001;
    endcase
    active_d = ctrl_reverse ? {logical_d[0], logical_d[1], logical_d[2], logical_d[3]} : logical_d;
  end

  // Taken only while flushed, so every word in flight was read with one setting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_q   <= 2'd0;
      reverse_q <= 1'b0;
      active_q  <= 4'b1111;
      logical_q <= 4'b1111;
    end else if (setting_changes) begin
      width_q   <= width_d;
      reverse_q <= ctrl_reverse;
      active_q  <= active_d;
      logical_q <= logical_d;
    end
  end

  assign active_logical  = logical_q;
  assign lane_reverse    = reverse_q;

  // ==========================================================================
  // Read strobe delay and EIOS tracking
  // ==========================================================================

  logic [3:0] read_delay_q;
  logic [3:0] read_stage_q;
  logic       run_delay_q;
  logic       run_stage_q;
  logic [1:0] release_q;
  logic [3:0] eios_done_q;
  logic [3:0] eios_done_d;
  logic [3:0] eios_word;
  logic [3:0] eios_last;
  logic       reading;

  assign reading = (state_q == PATH_ALIGN) || (state_q == PATH_RUN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay_q <= '0;
      read_stage_q <= '0;
      run_delay_q  <= 1'b0;
      run_stage_q  <= 1'b0;
    end else begin
      read_delay_q <= dsk_read;
      read_stage_q <= read_delay_q;
      run_delay_q  <= (state_q == PATH_RUN) || (|release_q);
      run_stage_q  <= run_delay_q;
    end
  end

  // A lane that has read its EIOS is not a source of words any more. The reads
  // issued before the top sees the EIOS find an empty buffer and are ignored.
  // Only an EIOS read in RUN counts. One read in ALIGN was written before a
  // flush released and is discarded like every other ALIGN word.
  assign in_read = read_stage_q & in_valid & active_q & ~eios_done_q & {4{state_q != PATH_FLUSH}};
  assign in_run  = run_stage_q;

  for (genvar n = 0; n < 4; n++) begin : g_eios
    assign eios_word[n] = in_read[n] && in_run && (in_kind[n] == KIND_EIOS);
    assign eios_last[n] = eios_word[n] && !in_first[n];
  end

  assign eios_done_d = eios_done_q | eios_last;

  // ==========================================================================
  // Word agreement across active lanes
  // ==========================================================================

  // SKP and SKP_END are one class here, with the first flag ignored, because
  // SKP add and drop leave lanes one SKP word apart until the marker hold.
  logic [3:0][3:0] signature;
  logic [3:0]      skp_class;
  logic [3:0]      flit_kind;
  logic            lanes_differ;
  logic            partial_read;
  logic            mismatch_q;

  for (genvar n = 0; n < 4; n++) begin : g_signature
    assign skp_class[n] = (in_kind[n] == KIND_SKP) || (in_kind[n] == KIND_SKP_END);
    assign flit_kind[n] = in_read[n] && (in_kind[n] == KIND_FLIT);
    assign signature[n] = skp_class[n] ? 4'b1010 : {in_kind[n], in_first[n]};
  end

  always_comb begin
    lanes_differ = 1'b0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (in_read[i] && in_read[j] && (signature[i] != signature[j]))
          lanes_differ = 1'b1;
      end
    end
  end

  assign partial_read = (|in_read) && ((in_read | ~(active_q & ~eios_done_q)) != 4'b1111);

  always_ff @(posedge clk) begin
    if (!rst_n)
      mismatch_q <= 1'b0;
    else
      mismatch_q <= in_run && (lanes_differ || (partial_read && (|flit_kind)));
  end

  // ==========================================================================
  // Flush causes
  // ==========================================================================

  logic [3:0] live;
  logic [3:0] at_rest;
  logic [3:0] rest_reset_q;
  logic [3:0] rest_pending;
  logic [3:0] lock_loss;
  logic       markers_differ;
  logic       cause_overflow;
  logic       cause_underflow;
  logic       cause_lock;
  logic       cause_deskew;
  logic       hold_error;
  logic       flush_cause;
  logic       watching;

  // A lane at rest has read its whole EIOS and reports electrical idle, so
  // an rx reset there loses nothing. It still counts as a loss of lock if
  // the lane leaves idle before its own flush has completed and settled,
  // because the lane may then miss the first ordered set of the exit.
  assign watching        = (state_q != PATH_FLUSH);
  assign live            = active_q & ~eios_done_q;
  assign at_rest         = eios_done_q & idle_q;
  assign lock_loss       = (lock_lost_q & ~at_rest) | (rest_pending & ~idle_q);
  assign cause_overflow  = watching && |(overflow_q & ~overflow_seen_q & active_q);
  assign cause_underflow = watching && |(underflow_q & live);
  assign cause_lock      = watching && |(lock_loss & active_q);
  assign cause_deskew    = watching && (hold_error || mismatch_q || chunk_error || markers_differ);
  assign flush_cause     = cause_overflow || cause_underflow || cause_lock || cause_deskew ||
                           (watching && (trn_flush_q || !ctrl_enable));
  assign path_abort      = flush_cause || (state_q == PATH_FLUSH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_overflow  <= 1'b0;
      err_underflow <= 1'b0;
      err_deskew    <= 1'b0;
      err_lock      <= 1'b0;
    end else begin
      err_overflow  <= cause_overflow;
      err_underflow <= cause_underflow;
      err_deskew    <= cause_deskew;
      err_lock      <= cause_lock;
    end
  end

  // Rx reset at rest, pending until the lane's flush and REST_SETTLE cycles
  logic [3:0][2:0] rest_settle_q;

  always_ff @(posedge clk) begin
    if (!rst_n || state_d == PATH_FLUSH) begin
      rest_reset_q  <= '0;
      rest_settle_q <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (lock_lost_q[n] && at_rest[n])
          rest_reset_q[n] <= 1'b1;
        else if (flushed_q[n])
          rest_reset_q[n] <= 1'b0;

        if (rest_reset_q[n])
          rest_settle_q[n] <= REST_SETTLE;
        else if (rest_settle_q[n] != 3'd0)
          rest_settle_q[n] <= rest_settle_q[n] - 3'd1;
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_rest
    assign rest_pending[n] = rest_reset_q[n] || (rest_settle_q[n] != 3'd0);
  end

  // ==========================================================================
  // Read cadence
  // ==========================================================================

  logic [4:0] cadence_q;
  logic [4:0] cadence_next;
  logic [4:0] cadence_d;
  logic       slot_q;
  logic       release_now;

  assign cadence_next = (cadence_q == 5'(CADENCE_SKIP)) ? 5'd0 : cadence_q + 5'd1;

  // The release read may not wait for a skip slot, so the skip moves one cycle
  // later and the long-term rate stays 16 of 17.
  assign cadence_d = (release_now && (cadence_next == 5'(CADENCE_SKIP))) ? cadence_q : cadence_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cadence_q <= 5'd0;
      slot_q    <= 1'b0;
    end else begin
      cadence_q <= cadence_d;
      slot_q    <= (cadence_d != 5'(CADENCE_SKIP));
    end
  end

  // ==========================================================================
  // Marker hold
  // ==========================================================================

  logic [3:0] held_q;
  logic [3:0] held_d;
  logic [3:0] marker_read;
  logic [3:0] settled;
  logic [3:0] reader;
  logic [3:0] stopped;
  logic [3:0] dsk_read_d;
  logic [3:0] hold_count_q;
  logic       reading_next;

  assign reader      = active_q & ~eios_done_q;
  assign marker_read = dsk_read & dsk_marker & reader;
  assign settled     = held_q | marker_read | ~reader;
  assign release_now = reading && (|marker_read) && (&settled);
  assign held_d      = (held_q | marker_read) & {4{reading_next && !release_now}};
  assign stopped     = eios_done_d;

  assign hold_error = reading && slot_q && (|held_q) && (hold_count_q == 4'(DESKEW_RANGE));

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_count_q <= 4'd0;
    else if (!reading || !(|held_q))
      hold_count_q <= 4'd0;
    else if (slot_q)
      hold_count_q <= hold_count_q + 4'd1;
  end

  assign dsk_read_d = {4{reading_next && (release_now || (cadence_d != 5'(CADENCE_SKIP)))}} &
                      active_q & ~stopped & ~held_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q   <= '0;
      dsk_read <= '0;
    end else begin
      held_q   <= held_d;
      dsk_read <= dsk_read_d;
    end
  end

  // Hold rule checks on the register that drives dsk_read
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int n = 0; n < 4; n++) begin
        assert (!(marker_read[n] && !release_now && dsk_read_d[n]))
          else $error("deskew: lane %0d read again after its marker before the release", n);
        assert (!(held_q[n] && dsk_read[n]))
          else $error("deskew: held lane %0d was read", n);
        assert (!(release_now && reading_next && (dsk_read_d[n] != (active_q[n] && !stopped[n]))))
          else $error("deskew: lane %0d not read in the cycle after the release", n);
      end
    end
  end

  // ==========================================================================
  // Marker kinds
  // ==========================================================================

  // A release is taken only if every lane read the same kind of marker. The
  // last marker word reaches the input registers two cycles after the
  // release, so RUN is entered then.
  logic [3:0] marker_word;
  logic [3:0] marker_eieos;
  logic [3:0] marker_eieos_q;

  for (genvar n = 0; n < 4; n++) begin : g_marker_kind
    assign marker_word[n]  = in_read[n] &&
                             ((in_kind[n] == KIND_SKP_END) || ((in_kind[n] == KIND_EIEOS) && !in_first[n]));
    assign marker_eieos[n] = marker_word[n] ? (in_kind[n] == KIND_EIEOS) : marker_eieos_q[n];
  end

  assign markers_differ = release_q[1] && (|(marker_eieos & reader)) && (|(~marker_eieos & reader));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_eieos_q <= '0;
      release_q      <= '0;
    end else begin
      marker_eieos_q <= marker_eieos;
      release_q      <= {release_q[0], release_now} & {2{reading_next}};
    end
  end

  // ==========================================================================
  // Flit path state
  // ==========================================================================

  logic [4:0] dwell_q;
  logic       dwell_done;
  logic [3:0] ready_armed_q;
  logic       lanes_flushed;
  logic       lanes_ready;
  logic       lanes_stopped;

  assign dwell_done    = (dwell_q == 5'(FLUSH_DWELL));
  assign lanes_flushed = &(flushed_q | ~active_q);
  assign lanes_ready   = &((ready_q & ready_armed_q) | ~active_q);
  assign lanes_stopped = &(eios_done_d | ~active_q);

  always_comb begin
    state_d = state_q;
    case (state_q)
      PATH_FLUSH: if (dwell_done && lanes_flushed && ctrl_enable) state_d = PATH_WAIT;
      PATH_WAIT:  if (lanes_ready) state_d = PATH_ALIGN;
      PATH_ALIGN: if (lanes_stopped) state_d = PATH_IDLE;
                  else if (release_q[1]) state_d = PATH_RUN;
      PATH_RUN:   if (lanes_stopped) state_d = PATH_IDLE;
      PATH_IDLE:  if (lanes_ready) state_d = PATH_ALIGN;
      default:    state_d = PATH_FLUSH;
    endcase
    if (flush_cause)
      state_d = PATH_FLUSH;
  end

  assign reading_next = (state_d == PATH_ALIGN) || (state_d == PATH_RUN);

  always_ff @(posedge clk) begin
    if (!rst_n)
      state_q <= PATH_FLUSH;
    else
      state_q <= state_d;
  end

  // Dwell restarts on every setting change so the lanes see a stable setting
  // for the whole synchronizer delay before the flush is released. It also
  // times IDLE, after which a lane's sts_ready is no longer stale.
  always_ff @(posedge clk) begin
    if (!rst_n)
      dwell_q <= 5'd0;
    else if ((state_q != PATH_FLUSH && state_q != PATH_IDLE) || state_d != state_q || setting_changes)
      dwell_q <= 5'd0;
    else if (!dwell_done)
      dwell_q <= dwell_q + 5'd1;
  end

  // A stale sts_ready from before the flush or the EIOS must not start ALIGN.
  // A lane whose EIOS was followed by new words never shows ready low, so
  // in IDLE ready is trusted again after IDLE_DWELL cycles, longer than the
  // lane's fill takes to fall after its last read and short enough that the
  // buffers do not fill while nothing is read.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_armed_q <= '0;
    else if (state_d == PATH_FLUSH || (state_q != PATH_IDLE && state_d == PATH_IDLE))
      ready_armed_q <= '0;
    else
      ready_armed_q <= ready_armed_q | ~ready_q | {4{state_q == PATH_IDLE && dwell_q == 5'(IDLE_DWELL)}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      eios_done_q <= '0;
    else if (state_d == PATH_FLUSH || state_d == PATH_WAIT || (state_q == PATH_IDLE && state_d == PATH_ALIGN))
      eios_done_q <= '0;
    else
      eios_done_q <= eios_done_d;
  end

  // ==========================================================================
  // Lane control registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsk_flush    <= 4'b1111;
      cfg_width    <= 2'd0;
      cfg_lane_num <= {2'd3, 2'd2, 2'd1, 2'd0};
    end else begin
      dsk_flush <= {4{state_d == PATH_FLUSH}} | ~active_q;
      if (setting_changes) begin
        cfg_width <= width_d;
        for (int n = 0; n < 4; n++)
          cfg_lane_num[n] <= ctrl_reverse ? 2'(3 - n) : 2'(n);
      end
    end
  end

  // ==========================================================================
  // Path status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_flush_entered <= 1'b0;
      deskew_done        <= 1'b0;
      path_run           <= 1'b0;
      path_idle          <= 1'b0;
      path_quiet         <= 1'b0;
      lanes_idle         <= 1'b0;
    end else begin
      path_flush_entered <= (state_d == PATH_FLUSH) && (path_flush_entered || (state_q != PATH_FLUSH));
      deskew_done        <= release_q[1] && (state_d == PATH_RUN);
      path_run           <= (state_d == PATH_RUN);
      path_idle          <= (state_d == PATH_IDLE);
      path_quiet         <= (state_d == PATH_WAIT) || (state_d == PATH_IDLE);
      lanes_idle         <= &(idle_q | ~active_q);
    end
  end

endmodule
