// ============================================================================
// flit_store.sv : 64-flit store in two word-interleaved banks
// ============================================================================

module flit_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // writes from the assembler bank registers
  input  logic [1:0]        bank_valid,
  input  logic [1:0][255:0] bank_data,
  input  logic [1:0][7:0]   bank_address,
  input  logic              flit_open,
  input  logic              flit_close,
  input  logic              flit_cancel,
  input  logic              flit_gap,
  output logic              store_full,
  output logic [6:0]        store_count,
  output logic              store_empty,

  // correction entries
  input  logic              entry_valid,
  input  logic [5:0]        entry_slot,
  input  logic [2:0]        entry_correct,
  input  logic [23:0]       entry_byte,
  input  logic [23:0]       entry_magnitude,
  input  logic [2:0]        entry_fail,

  // read-out
  input  logic              read_allow,
  input  logic              flit_done,
  output logic              read_issue,
  output logic              read_valid,
  output logic [2:0]        read_word,
  output logic              read_gap,
  output logic [255:0]      read_data,
  output logic [2:0]        read_correct,
  output logic [23:0]       read_byte,
  output logic [23:0]       read_magnitude,
  output logic [2:0]        read_fail,

  output logic [1:0]        macro_write,
  output logic [1:0]        late_write
);

  localparam int ENTRY_BITS = 54;

  // ==========================================================================
  // Bank phase
  // ==========================================================================

  // Bank b is written while phase_q equals b and read in the other cycle
  logic phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase_q <= 1'b0;
    else
      phase_q <= !phase_q;
  end

  // ==========================================================================
  // Slot accounting
  // ==========================================================================

  logic [5:0] commit_slot_q;
  logic [6:0] held_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_slot_q <= 6'd0;
      held_q        <= 7'd0;
    end else begin
      if (flit_close)
        commit_slot_q <= commit_slot_q + 6'd1;
      held_q <= held_q + 7'(flit_open) - 7'(flit_cancel) - 7'(flit_done);
    end
  end

  assign store_full  = held_q[6];
  assign store_count = held_q;
  assign store_empty = (held_q == 7'd0);

  // ==========================================================================
  // Correction table
  // ==========================================================================

  logic [63:0][ENTRY_BITS-1:0] entry_table;
  logic [63:0]                 entry_ready_q;
  logic [63:0]                 gap_table;
  logic [5:0]                  head_slot_q;
  logic                        start;

  // Each row has its own clock gate instead of 54 enable muxes
  for (genvar s = 0; s < 64; s++) begin : g_row
    logic row_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_valid && entry_slot == 6'(s)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [ENTRY_BITS-1:0] row_q;

    always_ff @(posedge row_clk) begin
      row_q <= {entry_fail, entry_magnitude, entry_byte, entry_correct};
    end

    assign entry_table[s] = row_q;
  end

  always_ff @(posedge clk) begin
    if (flit_close)
      gap_table[commit_slot_q] <= flit_gap;
  end

  // A flit becomes readable only once its entry is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready_q <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (entry_valid && entry_slot == 6'(s))
          entry_ready_q[s] <= 1'b1;
        else if (start && head_slot_q == 6'(s))
          entry_ready_q[s] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read sequencer
  // ==========================================================================

  // The head entry is looked up one cycle ahead, so the 64:1 mux ends in a
  // register. After a start the lookup is stale for one cycle, which the
  // eight-word burst hides.
  logic                  head_ready_q;
  logic [ENTRY_BITS-1:0] head_entry_q;
  logic                  head_gap_q;
  logic                  busy_q;
  logic [2:0]            next_word_q;
  logic [5:0]            burst_slot_q;
  logic [2:0]            issue_word;
  logic [5:0]            issue_slot;
  logic                  proceed;
  logic [1:0]            bank_read;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_ready_q <= 1'b0;
    else
      head_ready_q <= entry_ready_q[head_slot_q] && !start;
  end

  always_ff @(posedge clk) begin
    head_entry_q <= entry_table[head_slot_q];
    head_gap_q   <= gap_table[head_slot_q];
  end

  // Word 0 waits for a bank 0 read cycle, and a burst in phase stays in phase
  assign start      = !busy_q && head_ready_q && read_allow && phase_q;
  assign proceed    = busy_q && read_allow && (phase_q != next_word_q[0]);
  assign read_issue = start || proceed;
  assign issue_word = start ? 3'd0 : next_word_q;
  assign issue_slot = start ? head_slot_q : burst_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q       <= 1'b0;
      next_word_q  <= 3'd0;
      burst_slot_q <= 6'd0;
      head_slot_q  <= 6'd0;
    end else begin
      if (start) begin
        busy_q       <= 1'b1;
        next_word_q  <= 3'd1;
        burst_slot_q <= head_slot_q;
        head_slot_q  <= head_slot_q + 6'd1;
      end else if (proceed) begin
        busy_q      <= (next_word_q != 3'd7);
        next_word_q <= next_word_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_word  <= 3'd0;
    end else begin
      read_valid <= read_issue;
      read_word  <= issue_word;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      {read_fail, read_magnitude, read_byte, read_correct} <= head_entry_q;
      read_gap   <= head_gap_q;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [1:0]        late_q;
  logic [1:0]        write_now;
  logic [1:0][127:0] read_low;
  logic [1:0][127:0] read_high;

  for (genvar b = 0; b < 2; b++) begin : g_bank_control
    assign write_now[b] = (phase_q == 1'(b)) && (bank_valid[b] || late_q[b]);
    assign bank_read[b] = read_issue && (issue_word[0] == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n)
        late_q[b] <= 1'b0;
      else
        late_q[b] <= bank_valid[b] && (phase_q != 1'(b));
    end
  end

  assign macro_write = write_now;
  assign late_write  = write_now & late_q;

  logic [1:0]      chip_enable;
  logic [1:0][7:0] macro_address;

  for (genvar b = 0; b < 2; b++) begin : g_bank_address
    assign chip_enable[b]   = write_now[b] || bank_read[b];
    assign macro_address[b] = (phase_q == 1'(b)) ? bank_address[b] : {issue_slot, issue_word[2:1]};
  end

  sram_256x128 u_bank0_low (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_now[0]),
    .address      (macro_address[0]),
    .write_data   (bank_data[0][127:0]),
    .read_data    (read_low[0])
  );

  sram_256x128 u_bank0_high (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_now[0]),
    .address      (macro_address[0]),
    .write_data   (bank_data[0][255:128]),
    .read_data    (read_high[0])
  );

  sram_256x128 u_bank1_low (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_now[1]),
    .address      (macro_address[1]),
    .write_data   (bank_data[1][127:0]),
    .read_data    (read_low[1])
  );

  sram_256x128 u_bank1_high (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_now[1]),
    .address      (macro_address[1]),
    .write_data   (bank_data[1][255:128]),
    .read_data    (read_high[1])
  );

  assign read_data = read_word[0] ? {read_high[1], read_low[1]} : {read_high[0], read_low[0]};

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 2; b++) begin
        assert (!(late_q[b] && bank_valid[b]))
          else $error("flit store: bank %0d word arrived while one was waiting", b);
        assert (!(write_now[b] && bank_read[b]))
          else $error("flit store: bank %0d read and written in one cycle", b);
      end
      assert (!(entry_valid && entry_ready_q[entry_slot]))
        else $error("flit store: entry for slot %0d written twice", entry_slot);
      assert (held_q <= 7'd64)
        else $error("flit store: more than 64 slots held");
    end
  end

endmodule
