// ============================================================================
// flit_output.sv : read-out pipeline, correction, CRC and flit port
// ============================================================================

module flit_output #(
  parameter int OUTPUT_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the store, one cycle after the macro access
  input  logic         read_issue,
  input  logic         read_valid,
  input  logic [2:0]   read_word,
  input  logic         read_gap,
  input  logic [255:0] read_data,
  input  logic [2:0]   read_correct,
  input  logic [23:0]  read_byte,
  input  logic [23:0]  read_magnitude,
  input  logic [2:0]   read_fail,
  output logic         read_allow,
  output logic         flit_done,
  output logic         output_idle,

  // flit port
  input  logic         flit_ready,
  output logic         flit_valid,
  output logic [255:0] flit_data,
  output logic         flit_first,
  output logic         flit_last,
  output logic         flit_gap,
  output logic         flit_crc_err,
  output logic         flit_fec_err,

  output logic         err_crc,
  output logic         err_fec,
  output logic         ev_flit,
  output logic [1:0]   ev_fec_corrected,
  output logic [1:0]   ev_fec_failed
);

  localparam int CAPACITY    = OUTPUT_DEPTH + 1;
  localparam int CREDIT_BITS = $clog2(CAPACITY + 1);
  localparam int INDEX_BITS  = $clog2(OUTPUT_DEPTH);

  function automatic logic [1:0] count_ones(input logic [2:0] bits);
    count_ones = 2'(bits[0]) + 2'(bits[1]) + 2'(bits[2]);
  endfunction

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic         out_valid_q;
  logic [2:0]   out_word_q;
  logic         out_gap_q;
  logic [255:0] out_data_q;
  logic [2:0]   out_correct_q;
  logic [23:0]  out_byte_q;
  logic [23:0]  out_magnitude_q;
  logic [1:0]   out_corrected_q;
  logic [1:0]   out_failed_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= read_valid;
  end

  always_ff @(posedge clk) begin
    out_word_q <= read_word;
    out_data_q <= read_data;
    if (read_valid && read_word == 3'd0) begin
      out_gap_q       <= read_gap;
      out_correct_q   <= read_correct;
      out_byte_q      <= read_byte;
      out_magnitude_q <= read_magnitude;
      out_corrected_q <= count_ones(read_correct & ~read_fail);
      out_failed_q    <= count_ones(read_fail);
    end
  end

  // ==========================================================================
  // Correction
  // ==========================================================================

  logic [255:0] corrected_data;
  logic         fix_valid_q;
  logic         fix_first_q;
  logic         fix_last_q;
  logic [3:0]   fix_side_q;

  fec_correct u_fec_correct (
    .clk             (clk),
    .word_index      (out_word_q),
    .in_data         (out_data_q),
    .entry_correct   (out_correct_q),
    .entry_byte      (out_byte_q),
    .entry_magnitude (out_magnitude_q),
    .out_data        (corrected_data)
  );

  // The side field carries the gap with word 0 and the codeword counts with
  // word 7, so four bits cover both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_valid_q <= 1'b0;
      fix_first_q <= 1'b0;
      fix_last_q  <= 1'b0;
      fix_side_q  <= 4'd0;
    end else begin
      fix_valid_q <= out_valid_q;
      fix_first_q <= out_valid_q && (out_word_q == 3'd0);
      fix_last_q  <= out_valid_q && (out_word_q == 3'd7);
      fix_side_q  <= (out_word_q == 3'd0) ? {3'd0, out_gap_q} : {out_corrected_q, out_failed_q};
    end
  end

  // ==========================================================================
  // CRC
  // ==========================================================================

  logic         check_valid;
  logic         check_first;
  logic         check_last;
  logic         check_crc_error;
  logic [255:0] check_data;
  logic [3:0]   check_side;

  crc_check u_crc_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (fix_valid_q),
    .in_first      (fix_first_q),
    .in_last       (fix_last_q),
    .in_data       (corrected_data),
    .in_side       (fix_side_q),
    .out_valid     (check_valid),
    .out_first     (check_first),
    .out_last      (check_last),
    .out_crc_error (check_crc_error),
    .out_data      (check_data),
    .out_side      (check_side)
  );

  // ==========================================================================
  // Output FIFO and port register
  // ==========================================================================

  typedef struct packed {
    logic         first;
    logic         last;
    logic         crc_error;
    logic [3:0]   side;
    logic [255:0] data;
  } flit_word_t;

  flit_word_t                  incoming;
  flit_word_t                  fifo_memory [OUTPUT_DEPTH];
  flit_word_t                  port_q;
  logic [INDEX_BITS-1:0]       write_index_q;
  logic [INDEX_BITS-1:0]       read_index_q;
  logic [INDEX_BITS:0]         fifo_count_q;
  logic                        port_valid_q;
  logic                        transfer;
  logic                        port_free;
  logic                        fifo_empty;
  logic                        bypass;
  logic                        push;
  logic                        pop;

  assign incoming   = '{first: check_first, last: check_last, crc_error: check_crc_error,
                        side: check_side, data: check_data};
  assign transfer   = port_valid_q && flit_ready;
  assign port_free  = !port_valid_q || flit_ready;
  assign fifo_empty = (fifo_count_q == '0);
  assign bypass     = port_free && fifo_empty && check_valid;
  assign push       = check_valid && !bypass;
  assign pop        = port_free && !fifo_empty;

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    advance = (index == INDEX_BITS'(OUTPUT_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && write_index_q == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    flit_word_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= incoming;
    end

    assign fifo_memory[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      fifo_count_q  <= '0;
      port_valid_q  <= 1'b0;
    end else begin
      if (push)
        write_index_q <= advance(write_index_q);
      if (pop)
        read_index_q <= advance(read_index_q);
      fifo_count_q <= fifo_count_q + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);
      if (port_free)
        port_valid_q <= pop || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_q <= '0;
    else if (pop)
      port_q <= fifo_memory[read_index_q];
    else if (bypass)
      port_q <= incoming;
  end

  assign flit_valid   = port_valid_q;
  assign flit_data    = port_q.data;
  assign flit_first   = port_q.first;
  assign flit_last    = port_q.last;
  assign flit_gap     = port_q.first && port_q.side[0];
  assign flit_crc_err = port_q.last && port_q.crc_error;
  assign flit_fec_err = port_q.last && (port_q.side[1:0] != 2'd0);

  // ==========================================================================
  // Credit
  // ==========================================================================

  // One credit per place behind the store, so the read-out never needs to
  // stall once a word has left the macro.
  logic [CREDIT_BITS-1:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_q <= CREDIT_BITS'(CAPACITY);
    else
      credit_q <= credit_q - CREDIT_BITS'(read_issue) + CREDIT_BITS'(transfer);
  end

  assign read_allow  = (credit_q != '0);
  assign output_idle = (credit_q == CREDIT_BITS'(CAPACITY));

  // ==========================================================================
  // Flit events
  // ==========================================================================

  logic flit_end;

  assign flit_end = transfer && port_q.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_crc          <= 1'b0;
      err_fec          <= 1'b0;
      ev_flit          <= 1'b0;
      ev_fec_corrected <= 2'd0;
      ev_fec_failed    <= 2'd0;
      flit_done        <= 1'b0;
    end else begin
      err_crc          <= flit_end && port_q.crc_error;
      err_fec          <= flit_end && (port_q.side[1:0] != 2'd0);
      ev_flit          <= flit_end;
      ev_fec_corrected <= flit_end ? port_q.side[3:2] : 2'd0;
      ev_fec_failed    <= flit_end ? port_q.side[1:0] : 2'd0;
      flit_done        <= flit_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && fifo_count_q == (INDEX_BITS+1)'(OUTPUT_DEPTH)))
        else $error("flit output: FIFO overrun");
      assert (!(read_issue && credit_q == '0))
        else $error("flit output: read issued without credit");
    end
  end

endmodule
