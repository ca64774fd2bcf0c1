// ============================================================================
// eb_read.sv : elastic buffer read side, SKP add, marker look-ahead
// ============================================================================

module eb_read #(
  parameter int EB_DEPTH = 28
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hold,
  input  logic                   clear,
  input  logic [5:0]             write_gray,
  input  logic [EB_DEPTH*72-1:0] entries,
  input  logic                   dsk_read,
  output logic [63:0]            eb_data,
  output logic [7:0]             eb_tag,
  output logic                   eb_valid,
  output logic                   dsk_marker,
  output logic [5:0]             read_gray,
  output logic                   sts_ready,
  output logic                   sts_skp_add,
  output logic                   ready,
  output logic                   quiet
);

  // --------------------------------------------------------------------------
  // Pointer range and thresholds
  // --------------------------------------------------------------------------

  localparam logic [5:0] POINTER_FIRST = 6'(32 - EB_DEPTH);
  localparam logic [5:0] POINTER_LAST  = 6'(31 + EB_DEPTH);
  localparam logic [6:0] RANGE         = 7'(2 * EB_DEPTH);
  localparam logic [5:0] EB_START      = 6'd6;
  localparam logic [5:0] EB_LOW        = 6'd4;

  localparam logic [2:0] KIND_SKP = 3'd5;

  // --------------------------------------------------------------------------
  // Write pointer from the rx side
  // --------------------------------------------------------------------------

  logic [5:0] write_gray_sync;
  logic [5:0] write_binary;
  logic [5:0] write_seen;

  for (genvar i = 0; i < 6; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk      (clk),
      .data_in  (write_gray[i]),
      .data_out (write_gray_sync[i])
    );
  end

  gray_to_binary #(.WIDTH(6)) u_write_decode (
    .gray   (write_gray_sync),
    .binary (write_binary)
  );

  always_ff @(posedge clk) begin
    write_seen <= write_binary;
  end

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------

  logic [5:0]          read_pointer;
  logic [EB_DEPTH-1:0] read_select;
  logic [5:0]          pointer_after;
  logic [EB_DEPTH-1:0] select_after;
  logic [6:0]          difference;
  logic [5:0]          fill;
  logic                has_one;
  logic                has_two;

  assign pointer_after = (read_pointer == POINTER_LAST) ? POINTER_FIRST : read_pointer + 6'd1;
  assign select_after  = {read_select[EB_DEPTH-2:0], read_select[EB_DEPTH-1]};

  assign difference = {1'b0, write_seen} - {1'b0, read_pointer};
  assign fill       = 6'(difference[6] ? difference + RANGE : difference);
  assign has_one    = (write_seen != read_pointer);
  assign has_two    = has_one && (write_seen != pointer_after);

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  logic [71:0] entry_here;
  logic        skp_after;
  logic        marker_after;

  always_comb begin
    entry_here   = '0;
    skp_after    = 1'b0;
    marker_after = 1'b0;
    for (int i = 0; i < EB_DEPTH; i++) begin
      entry_here   = entry_here | ({72{read_select[i]}} & entries[72*i +: 72]);
      skp_after    = skp_after | (select_after[i] && entries[72*i+64 +: 3] == KIND_SKP);
      marker_after = marker_after | (select_after[i] & entries[72*i + 68]);
    end
  end

  // --------------------------------------------------------------------------
  // Read and SKP add
  // --------------------------------------------------------------------------

  // Look-ahead registers describe the entry at the pointer a cycle early,
  // so that the wide read mux stays out of the dsk_read paths. ready means
  // that they hold that entry.
  logic skp_here;
  logic added_in_set;
  logic repeat_pending;
  logic add;
  logic take;
  logic advance;

  assign add     = ready && skp_here && (fill < EB_LOW) && !added_in_set;
  assign take    = dsk_read && ready;
  assign advance = take && !add;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_pointer <= POINTER_FIRST;
      read_select  <= EB_DEPTH'(1);
      read_gray    <= POINTER_FIRST ^ (POINTER_FIRST >> 1);
    end else if (advance) begin
      read_pointer <= pointer_after;
      read_select  <= select_after;
      read_gray    <= pointer_after ^ (pointer_after >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      ready          <= 1'b0;
      skp_here       <= 1'b0;
      dsk_marker     <= 1'b0;
      eb_valid       <= 1'b0;
      sts_skp_add    <= 1'b0;
      sts_ready      <= 1'b0;
      added_in_set   <= 1'b0;
      repeat_pending <= 1'b0;
    end else begin
      ready         <= advance ? has_two : has_one;
      skp_here      <= advance ? skp_after : (entry_here[66:64] == KIND_SKP);
      dsk_marker    <= advance ? (has_two && marker_after) : (has_one && entry_here[68]);
      eb_valid      <= take;
      sts_skp_add   <= take && add;
      sts_ready     <= (fill >= EB_START);
      if (take) begin
        added_in_set   <= add || (added_in_set && skp_here);
        repeat_pending <= add;
      end
    end
  end

  // Loading on ready rather than on the strobe keeps dsk_read off the 72
  // data enables. The register may change after eb_valid falls.
  // The repeated copy of an added SKP word is not the first of its set.
  always_ff @(posedge clk) begin
    if (ready) begin
      eb_data <= entry_here[63:0];
      eb_tag  <= {entry_here[71:68], entry_here[67] && !repeat_pending, entry_here[66:64]};
    end
  end

  assign quiet = !ready && !eb_valid && !sts_skp_add;

endmodule
