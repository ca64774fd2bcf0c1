// ============================================================================
// orust_pcs.sv : Orust-PCS receive logical PHY top
// ============================================================================

module orust_pcs (
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rst_rx0_n,
  input  logic         rst_rx1_n,
  input  logic         rst_rx2_n,
  input  logic         rst_rx3_n,
  input  logic [63:0]  pipe0_rx_data,
  input  logic [63:0]  pipe1_rx_data,
  input  logic [63:0]  pipe2_rx_data,
  input  logic [63:0]  pipe3_rx_data,
  input  logic         pipe0_rx_valid,
  input  logic         pipe1_rx_valid,
  input  logic         pipe2_rx_valid,
  input  logic         pipe3_rx_valid,
  input  logic         pipe0_rx_elec_idle,
  input  logic         pipe1_rx_elec_idle,
  input  logic         pipe2_rx_elec_idle,
  input  logic         pipe3_rx_elec_idle,

  input  logic         core_clk,
  input  logic         rst_core_n,

  output logic [255:0] flit_data,
  output logic         flit_valid,
  output logic         flit_first,
  output logic         flit_last,
  output logic         flit_gap,
  output logic         flit_crc_err,
  output logic         flit_fec_err,
  input  logic         flit_ready,

  output logic         err_overflow,
  output logic         err_underflow,
  output logic         err_deskew,
  output logic         err_lock,
  output logic         err_store_full,
  output logic         err_crc,
  output logic         err_fec,

  input  logic         trn_eq_enable,
  input  logic         trn_flush,
  output logic [1:0]   trn_eq_phase,
  output logic [15:0]  trn_eq_preset,
  output logic         trn_eq_update,
  output logic         trn_ts1_rcvd,
  output logic         trn_ts2_rcvd,
  output logic         trn_rx_idle,
  output logic         trn_rx_ready,
  output logic         trn_l0s_exit,

  input  logic         apb_clk,
  input  logic         rst_apb_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // ==========================================================================
  // Datapath clock
  // ==========================================================================

  // core_rst_n comes from the core reset synchronizer in apb_registers, which
  // serves the whole core domain of the top.
  logic core_rst_n;
  logic datapath_clk;
  logic datapath_enable_q;

  // The gate also opens for the whole reset, so every register behind it
  // sees the synchronous reset.
  clock_gate u_clock_gate_datapath (
    .clk         (core_clk),
    .enable      (datapath_enable_q || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Chains 0 to 8 belong to the top and are stitched by the flow
  assign scan_out[8:0] = 9'd0;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [3:0][63:0] eb_data;
  logic [3:0][7:0]  eb_tag;
  logic [3:0]       eb_valid;
  logic [3:0]       dsk_marker;
  logic [3:0]       dsk_read;
  logic [3:0]       dsk_flush;
  logic [3:0][1:0]  cfg_lane_num;
  logic [1:0]       cfg_width;
  logic [3:0]       sts_ready;
  logic [3:0]       sts_flushed;
  logic [3:0]       sts_locked;
  logic [3:0]       sts_idle;
  logic [3:0]       sts_overflow;
  logic [3:0]       sts_underflow;
  logic [3:0]       sts_lock_lost;
  logic [3:0]       sts_skp_add;
  logic [3:0]       sts_skp_drop;

  orust_lane u_lane0 (
    .rx_clk            (rx_clk0),
    .rst_rx_n          (rst_rx0_n),
    .pipe_rx_data      (pipe0_rx_data),
    .pipe_rx_valid     (pipe0_rx_valid),
    .pipe_rx_elec_idle (pipe0_rx_elec_idle),
    .scan_in           (scan_in[11:9]),
    .scan_out          (scan_out[11:9]),
    .core_clk          (core_clk),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .eb_data           (eb_data[0]),
    .eb_tag            (eb_tag[0]),
    .eb_valid          (eb_valid[0]),
    .dsk_marker        (dsk_marker[0]),
    .dsk_read          (dsk_read[0]),
    .dsk_flush         (dsk_flush[0]),
    .cfg_lane_num      (cfg_lane_num[0]),
    .cfg_width         (cfg_width),
    .sts_ready         (sts_ready[0]),
    .sts_flushed       (sts_flushed[0]),
    .sts_locked        (sts_locked[0]),
    .sts_idle          (sts_idle[0]),
    .sts_overflow      (sts_overflow[0]),
    .sts_underflow     (sts_underflow[0]),
    .sts_lock_lost     (sts_lock_lost[0]),
    .sts_skp_add       (sts_skp_add[0]),
    .sts_skp_drop      (sts_skp_drop[0])
  );

  orust_lane u_lane1 (
    .rx_clk            (rx_clk1),
    .rst_rx_n          (rst_rx1_n),
    .pipe_rx_data      (pipe1_rx_data),
    .pipe_rx_valid     (pipe1_rx_valid),
    .pipe_rx_elec_idle (pipe1_rx_elec_idle),
    .scan_in           (scan_in[14:12]),
    .scan_out          (scan_out[14:12]),
    .core_clk          (core_clk),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .eb_data           (eb_data[1]),
    .eb_tag            (eb_tag[1]),
    .eb_valid          (eb_valid[1]),
    .dsk_marker        (dsk_marker[1]),
    .dsk_read          (dsk_read[1]),
    .dsk_flush         (dsk_flush[1]),
    .cfg_lane_num      (cfg_lane_num[1]),
    .cfg_width         (cfg_width),
    .sts_ready         (sts_ready[1]),
    .sts_flushed       (sts_flushed[1]),
    .sts_locked        (sts_locked[1]),
    .sts_idle          (sts_idle[1]),
    .sts_overflow      (sts_overflow[1]),
    .sts_underflow     (sts_underflow[1]),
    .sts_lock_lost     (sts_lock_lost[1]),
    .sts_skp_add       (sts_skp_add[1]),
    .sts_skp_drop      (sts_skp_drop[1])
  );

  orust_lane u_lane2 (
    .rx_clk            (rx_clk2),
    .rst_rx_n          (rst_rx2_n),
    .pipe_rx_data      (pipe2_rx_data),
    .pipe_rx_valid     (pipe2_rx_valid),
    .pipe_rx_elec_idle (pipe2_rx_elec_idle),
    .scan_in           (scan_in[17:15]),
    .scan_out          (scan_out[17:15]),
    .core_clk          (core_clk),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .eb_data           (eb_data[2]),
    .eb_tag            (eb_tag[2]),
    .eb_valid          (eb_valid[2]),
    .dsk_marker        (dsk_marker[2]),
    .dsk_read          (dsk_read[2]),
    .dsk_flush         (dsk_flush[2]),
    .cfg_lane_num      (cfg_lane_num[2]),
    .cfg_width         (cfg_width),
    .sts_ready         (sts_ready[2]),
    .sts_flushed       (sts_flushed[2]),
    .sts_locked        (sts_locked[2]),
    .sts_idle          (sts_idle[2]),
    .sts_overflow      (sts_overflow[2]),
    .sts_underflow     (sts_underflow[2]),
    .sts_lock_lost     (sts_lock_lost[2]),
    .sts_skp_add       (sts_skp_add[2]),
    .sts_skp_drop      (sts_skp_drop[2])
  );

  orust_lane u_lane3 (
    .rx_clk            (rx_clk3),
    .rst_rx_n          (rst_rx3_n),
    .pipe_rx_data      (pipe3_rx_data),
    .pipe_rx_valid     (pipe3_rx_valid),
    .pipe_rx_elec_idle (pipe3_rx_elec_idle),
    .scan_in           (scan_in[20:18]),
    .scan_out          (scan_out[20:18]),
    .core_clk          (core_clk),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .eb_data           (eb_data[3]),
    .eb_tag            (eb_tag[3]),
    .eb_valid          (eb_valid[3]),
    .dsk_marker        (dsk_marker[3]),
    .dsk_read          (dsk_read[3]),
    .dsk_flush         (dsk_flush[3]),
    .cfg_lane_num      (cfg_lane_num[3]),
    .cfg_width         (cfg_width),
    .sts_ready         (sts_ready[3]),
    .sts_flushed       (sts_flushed[3]),
    .sts_locked        (sts_locked[3]),
    .sts_idle          (sts_idle[3]),
    .sts_overflow      (sts_overflow[3]),
    .sts_underflow     (sts_underflow[3]),
    .sts_lock_lost     (sts_lock_lost[3]),
    .sts_skp_add       (sts_skp_add[3]),
    .sts_skp_drop      (sts_skp_drop[3])
  );

  // ==========================================================================
  // Top input registers
  // ==========================================================================

  logic [3:0][63:0] in_data;
  logic [3:0][2:0]  in_kind;
  logic [3:0]       in_first;
  logic [3:0]       in_valid;
  logic [3:0]       in_read;
  logic             in_run;

  input_register u_input_register0 (
    .clk        (datapath_clk),
    .eb_data    (eb_data[0]),
    .eb_tag     (eb_tag[0]),
    .eb_valid   (eb_valid[0]),
    .word_data  (in_data[0]),
    .word_kind  (in_kind[0]),
    .word_first (in_first[0]),
    .word_valid (in_valid[0])
  );

  input_register u_input_register1 (
    .clk        (datapath_clk),
    .eb_data    (eb_data[1]),
    .eb_tag     (eb_tag[1]),
    .eb_valid   (eb_valid[1]),
    .word_data  (in_data[1]),
    .word_kind  (in_kind[1]),
    .word_first (in_first[1]),
    .word_valid (in_valid[1])
  );

  input_register u_input_register2 (
    .clk        (datapath_clk),
    .eb_data    (eb_data[2]),
    .eb_tag     (eb_tag[2]),
    .eb_valid   (eb_valid[2]),
    .word_data  (in_data[2]),
    .word_kind  (in_kind[2]),
    .word_first (in_first[2]),
    .word_valid (in_valid[2])
  );

  input_register u_input_register3 (
    .clk        (datapath_clk),
    .eb_data    (eb_data[3]),
    .eb_tag     (eb_tag[3]),
    .eb_valid   (eb_valid[3]),
    .word_data  (in_data[3]),
    .word_kind  (in_kind[3]),
    .word_first (in_first[3]),
    .word_valid (in_valid[3])
  );

  // ==========================================================================
  // Deskew and flit path control
  // ==========================================================================

  logic        ctrl_enable;
  logic [1:0]  ctrl_width;
  logic        ctrl_reverse;
  logic        chunk_error;
  logic [3:0]  active_logical;
  logic        lane_reverse;
  logic        path_abort;
  logic        path_flush_entered;
  logic        path_run;
  logic        path_idle;
  logic        path_quiet;
  logic        deskew_done;
  logic        lanes_idle;
  logic [3:0]  status_locked;
  logic [3:0]  status_idle;
  logic [3:0]  status_ready;
  logic [3:0]  status_skp_add;
  logic [3:0]  status_skp_drop;

  deskew_control u_deskew_control (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .ctrl_enable        (ctrl_enable),
    .ctrl_width         (ctrl_width),
    .ctrl_reverse       (ctrl_reverse),
    .trn_flush          (trn_flush),
    .dsk_marker         (dsk_marker),
    .dsk_read           (dsk_read),
    .dsk_flush          (dsk_flush),
    .cfg_lane_num       (cfg_lane_num),
    .cfg_width          (cfg_width),
    .sts_ready          (sts_ready),
    .sts_flushed        (sts_flushed),
    .sts_locked         (sts_locked),
    .sts_idle           (sts_idle),
    .sts_overflow       (sts_overflow),
    .sts_underflow      (sts_underflow),
    .sts_lock_lost      (sts_lock_lost),
    .sts_skp_add        (sts_skp_add),
    .sts_skp_drop       (sts_skp_drop),
    .in_kind            (in_kind),
    .in_first           (in_first),
    .in_valid           (in_valid),
    .in_read            (in_read),
    .in_run             (in_run),
    .chunk_error        (chunk_error),
    .active_logical     (active_logical),
    .lane_reverse       (lane_reverse),
    .path_abort         (path_abort),
    .path_flush_entered (path_flush_entered),
    .path_run           (path_run),
    .path_idle          (path_idle),
    .path_quiet         (path_quiet),
    .deskew_done        (deskew_done),
    .lanes_idle         (lanes_idle),
    .err_overflow       (err_overflow),
    .err_underflow      (err_underflow),
    .err_deskew         (err_deskew),
    .err_lock           (err_lock),
    .status_locked      (status_locked),
    .status_idle        (status_idle),
    .status_ready       (status_ready),
    .status_skp_add     (status_skp_add),
    .status_skp_drop    (status_skp_drop)
  );

  // ==========================================================================
  // Lane crossbar
  // ==========================================================================

  logic             lw_valid;
  logic             lw_run;
  logic [3:0][2:0]  lw_kind;
  logic [3:0]       lw_first;
  logic [3:0][63:0] lw_data;

  lane_crossbar u_lane_crossbar (
    .clk            (datapath_clk),
    .rst_n          (core_rst_n),
    .lane_reverse   (lane_reverse),
    .active_logical (active_logical),
    .path_abort     (path_abort),
    .in_data        (in_data),
    .in_kind        (in_kind),
    .in_first       (in_first),
    .in_read        (in_read),
    .in_run         (in_run),
    .lw_valid       (lw_valid),
    .lw_run         (lw_run),
    .lw_kind        (lw_kind),
    .lw_first       (lw_first),
    .lw_data        (lw_data)
  );

  // ==========================================================================
  // Flit assembler
  // ==========================================================================

  logic [1:0]        bank_valid;
  logic [1:0][255:0] bank_data;
  logic [1:0][7:0]   bank_address;
  logic              word_valid;
  logic [2:0]        word_index;
  logic [255:0]      word_data;
  logic [5:0]        word_slot;
  logic              flit_abort;
  logic              flit_open;
  logic              flit_close;
  logic              flit_cancel;
  logic              flit_gap_mark;
  logic              word_discarded;
  logic              store_full;
  logic [6:0]        store_count;
  logic              store_empty;

  flit_assembler u_flit_assembler (
    .clk                (datapath_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .width              (cfg_width),
    .path_abort         (path_abort),
    .path_flush_entered (path_flush_entered),
    .lw_valid           (lw_valid),
    .lw_run             (lw_run),
    .lead_kind          (lw_kind[0]),
    .lead_first         (lw_first[0]),
    .lw_data            (lw_data),
    .store_full         (store_full),
    .bank_valid         (bank_valid),
    .bank_data          (bank_data),
    .bank_address       (bank_address),
    .word_valid         (word_valid),
    .word_index         (word_index),
    .word_data          (word_data),
    .word_slot          (word_slot),
    .flit_abort         (flit_abort),
    .flit_open          (flit_open),
    .flit_close         (flit_close),
    .flit_cancel        (flit_cancel),
    .flit_gap           (flit_gap_mark),
    .word_discarded     (word_discarded),
    .chunk_error        (chunk_error),
    .err_store_full     (err_store_full)
  );

  // ==========================================================================
  // FEC syndromes
  // ==========================================================================

  logic        entry_valid;
  logic [5:0]  entry_slot;
  logic [2:0]  entry_correct;
  logic [23:0] entry_byte;
  logic [23:0] entry_magnitude;
  logic [2:0]  entry_fail;

  fec_syndrome u_fec_syndrome (
    .clk             (datapath_clk),
    .rst_n           (core_rst_n),
    .word_valid      (word_valid),
    .word_index      (word_index),
    .word_data       (word_data),
    .word_slot       (word_slot),
    .flit_abort      (flit_abort),
    .entry_valid     (entry_valid),
    .entry_slot      (entry_slot),
    .entry_correct   (entry_correct),
    .entry_byte      (entry_byte),
    .entry_magnitude (entry_magnitude),
    .entry_fail      (entry_fail)
  );

  // ==========================================================================
  // Flit store
  // ==========================================================================

  logic         read_allow;
  logic         flit_done;
  logic         read_issue;
  logic         read_valid;
  logic [2:0]   read_word;
  logic         read_gap;
  logic [255:0] read_data;
  logic [2:0]   read_correct;
  logic [23:0]  read_byte;
  logic [23:0]  read_magnitude;
  logic [2:0]   read_fail;
  logic [1:0]   macro_write;
  logic [1:0]   late_write;

  flit_store u_flit_store (
    .clk             (datapath_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bank_valid      (bank_valid),
    .bank_data       (bank_data),
    .bank_address    (bank_address),
    .flit_open       (flit_open),
    .flit_close      (flit_close),
    .flit_cancel     (flit_cancel),
    .flit_gap        (flit_gap_mark),
    .store_full      (store_full),
    .store_count     (store_count),
    .store_empty     (store_empty),
    .entry_valid     (entry_valid),
    .entry_slot      (entry_slot),
    .entry_correct   (entry_correct),
    .entry_byte      (entry_byte),
    .entry_magnitude (entry_magnitude),
    .entry_fail      (entry_fail),
    .read_allow      (read_allow),
    .flit_done       (flit_done),
    .read_issue      (read_issue),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .read_gap        (read_gap),
    .read_data       (read_data),
    .read_correct    (read_correct),
    .read_byte       (read_byte),
    .read_magnitude  (read_magnitude),
    .read_fail       (read_fail),
    .macro_write     (macro_write),
    .late_write      (late_write)
  );

  // ==========================================================================
  // Flit output
  // ==========================================================================

  logic       output_idle;
  logic       ev_flit;
  logic [1:0] ev_fec_corrected;
  logic [1:0] ev_fec_failed;

  flit_output u_flit_output (
    .clk              (datapath_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .read_issue       (read_issue),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .read_gap         (read_gap),
    .read_data        (read_data),
    .read_correct     (read_correct),
    .read_byte        (read_byte),
    .read_magnitude   (read_magnitude),
    .read_fail        (read_fail),
    .read_allow       (read_allow),
    .flit_done        (flit_done),
    .output_idle      (output_idle),
    .flit_ready       (flit_ready),
    .flit_valid       (flit_valid),
    .flit_data        (flit_data),
    .flit_first       (flit_first),
    .flit_last        (flit_last),
    .flit_gap         (flit_gap),
    .flit_crc_err     (flit_crc_err),
    .flit_fec_err     (flit_fec_err),
    .err_crc          (err_crc),
    .err_fec          (err_fec),
    .ev_flit          (ev_flit),
    .ev_fec_corrected (ev_fec_corrected),
    .ev_fec_failed    (ev_fec_failed)
  );

  // ==========================================================================
  // Training control
  // ==========================================================================

  training_control u_training_control (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .lw_valid        (lw_valid),
    .lw_kind         (lw_kind),
    .lw_first        (lw_first),
    .lw_data         (lw_data),
    .active_logical  (active_logical),
    .path_run        (path_run),
    .path_idle       (path_idle),
    .lanes_elec_idle (lanes_idle),
    .deskew_done     (deskew_done),
    .trn_eq_enable   (trn_eq_enable),
    .trn_eq_phase    (trn_eq_phase),
    .trn_eq_preset   (trn_eq_preset),
    .trn_eq_update   (trn_eq_update),
    .trn_ts1_rcvd    (trn_ts1_rcvd),
    .trn_ts2_rcvd    (trn_ts2_rcvd),
    .trn_rx_idle     (trn_rx_idle),
    .trn_rx_ready    (trn_rx_ready),
    .trn_l0s_exit    (trn_l0s_exit)
  );

  // ==========================================================================
  // APB registers
  // ==========================================================================

  apb_registers u_apb_registers (
    .apb_clk          (apb_clk),
    .rst_apb_n        (rst_apb_n),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_clk         (core_clk),
    .rst_core_n       (rst_core_n),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .ev_flit          (ev_flit),
    .ev_crc           (err_crc),
    .ev_fec_corrected (ev_fec_corrected),
    .ev_fec_failed    (ev_fec_failed),
    .ev_skp_add       (status_skp_add),
    .ev_skp_drop      (status_skp_drop),
    .ev_error         ({err_fec, err_crc, err_store_full, err_lock, err_deskew, err_underflow, err_overflow}),
    .st_locked        (status_locked),
    .st_idle          (status_idle),
    .st_ready         (status_ready),
    .st_rx_ready      (trn_rx_ready),
    .st_eq_phase      (trn_eq_phase),
    .st_rx_idle       (trn_rx_idle),
    .st_store_count   (store_count),
    .st_eq_preset     (trn_eq_preset),
    .ctrl_enable      (ctrl_enable),
    .ctrl_width       (ctrl_width),
    .ctrl_reverse     (ctrl_reverse)
  );

  // ==========================================================================
  // Datapath clock gate control
  // ==========================================================================

  // The gate closes only after the path has been quiet for a full count, so
  // the last words, the syndrome entry and the read-out have drained.
  logic [3:0] quiet_count_q;
  logic       quiet_now;

  assign quiet_now = path_quiet && lanes_idle && store_empty && output_idle;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      quiet_count_q     <= 4'd0;
      datapath_enable_q <= 1'b1;
    end else begin
      if (!quiet_now)
        quiet_count_q <= 4'd0;
      else if (quiet_count_q != 4'd15)
        quiet_count_q <= quiet_count_q + 4'd1;
      datapath_enable_q <= !(quiet_now && quiet_count_q == 4'd15);
    end
  end

  // ==========================================================================
  // Latency check
  // ==========================================================================

  // An x4 flit word in the input registers (cycle 1) must sit in a bank
  // register in cycle 3 and be written into its macro by the end of cycle 4,
  // which is five cycles after it stood in the lane read register.
  logic x4_word_1;
  logic x4_word_2_q;
  logic x4_word_3_q;
  logic x4_word_4_q;
  logic written_early_q;
  logic discarded_4_q;

  assign x4_word_1 = (cfg_width == 2'd0) && in_run && (&in_read) && !path_abort &&
                     (in_kind == {4{3'd0}});

  always_ff @(posedge datapath_clk) begin
    if (!core_rst_n) begin
      x4_word_2_q     <= 1'b0;
      x4_word_3_q     <= 1'b0;
      x4_word_4_q     <= 1'b0;
      written_early_q <= 1'b0;
      discarded_4_q   <= 1'b0;
    end else begin
      x4_word_2_q     <= x4_word_1;
      x4_word_3_q     <= x4_word_2_q && !path_abort;
      x4_word_4_q     <= x4_word_3_q;
      written_early_q <= |(bank_valid & macro_write);
      discarded_4_q   <= word_discarded;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (core_rst_n) begin
      assert (!x4_word_3_q || (|bank_valid) || word_discarded)
        else $error("latency: x4 flit word missing from the bank registers in cycle 3");
      assert (!x4_word_4_q || written_early_q || (|late_write) || discarded_4_q)
        else $error("latency: x4 flit word not written into the store by cycle 5");
    end
  end

endmodule
