// ============================================================================
// eb_write.sv : elastic buffer write pointer and SKP drop
// ============================================================================

module eb_write #(
  parameter int EB_DEPTH = 28
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  input  logic       idle,
  input  logic       idle_close,
  input  logic [7:0] detect_tag,
  input  logic       detect_valid,
  input  logic [5:0] read_gray,
  output logic       write_enable,
  output logic [4:0] write_slot,
  output logic [7:0] write_tag,
  output logic [5:0] write_gray,
  output logic       overflow,
  output logic       skp_drop_toggle,
  output logic       eios_stop
);

  // --------------------------------------------------------------------------
  // Pointer range and thresholds
  // --------------------------------------------------------------------------

  // Pointers run over the middle 2 x EB_DEPTH codes of the 6-bit Gray
  // sequence, so the wrap from the last code to the first is a one-bit step.
  localparam logic [5:0] POINTER_FIRST = 6'(32 - EB_DEPTH);
  localparam logic [5:0] POINTER_LAST  = 6'(31 + EB_DEPTH);
  localparam logic [4:0] SLOT_LAST     = 5'(EB_DEPTH - 1);
  localparam logic [6:0] RANGE         = 7'(2 * EB_DEPTH);
  localparam logic [5:0] EB_HIGH       = 6'd16;

  localparam logic [2:0] KIND_FLIT = 3'd0;
  localparam logic [2:0] KIND_EIOS = 3'd4;
  localparam logic [2:0] KIND_SKP  = 3'd5;

  // --------------------------------------------------------------------------
  // Read pointer from the core side
  // --------------------------------------------------------------------------

  logic [5:0] read_gray_sync;
  logic [5:0] read_binary;
  logic [5:0] read_seen;

  for (genvar i = 0; i < 6; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk      (clk),
      .data_in  (read_gray[i]),
      .data_out (read_gray_sync[i])
    );
  end

  gray_to_binary #(.WIDTH(6)) u_read_decode (
    .gray   (read_gray_sync),
    .binary (read_binary)
  );

  always_ff @(posedge clk) begin
    read_seen <= read_binary;
  end

  // --------------------------------------------------------------------------
  // Fill and write decision
  // --------------------------------------------------------------------------

  logic [5:0] write_pointer;
  logic [4:0] write_address;
  logic [6:0] difference;
  logic [5:0] fill;
  logic       full;
  logic       high;

  assign difference = {1'b0, write_pointer} - {1'b0, read_seen};
  assign fill       = 6'(difference[6] ? difference + RANGE : difference);
  assign full       = (fill >= 6'(EB_DEPTH));
  assign high       = (fill >= EB_HIGH);

  logic [2:0] kind;
  logic       first;
  logic       writing;
  logic       dropped_in_set;
  logic       first_carry;
  logic       accept;
  logic       drop;
  logic       store;

  assign kind  = detect_tag[2:0];
  assign first = detect_tag[3];

  // The first edge after the rx gate was closed for idle carries the word
  // held over the idle period, which is discarded
  logic idle_closed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle_closed <= 1'b0;
    else
      idle_closed <= idle_close || (idle_closed && idle);
  end

  // After a flush or idle, writing starts with an ordered set
  assign accept = detect_valid && !flush && !eios_stop && !idle_closed &&
                  (writing || (first && kind != KIND_FLIT));
  assign drop   = accept && kind == KIND_SKP && high && !dropped_in_set;
  assign store  = accept && !drop && !full;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      writing        <= 1'b0;
      dropped_in_set <= 1'b0;
      first_carry    <= 1'b0;
      overflow       <= 1'b0;
    end else if (idle_closed) begin
      writing        <= 1'b0;
    end else if (accept) begin
      writing        <= 1'b1;
      dropped_in_set <= drop || (dropped_in_set && kind == KIND_SKP);
      first_carry    <= drop && (first || first_carry);
      overflow       <= overflow || !(drop || store);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      skp_drop_toggle <= 1'b0;
    else
      skp_drop_toggle <= skp_drop_toggle ^ drop;
  end

  // Writing stops after an EIOS until the rx gate has closed for idle
  always_ff @(posedge clk) begin
    if (!rst_n)
      eios_stop <= 1'b0;
    else if (store && kind == KIND_EIOS && !first)
      eios_stop <= 1'b1;
    else if (idle_closed)
      eios_stop <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= POINTER_FIRST;
      write_address <= '0;
    end else if (store) begin
      write_pointer <= (write_pointer == POINTER_LAST) ? POINTER_FIRST : write_pointer + 6'd1;
      write_address <= (write_address == SLOT_LAST) ? 5'd0 : write_address + 5'd1;
    end
  end

  // The Gray pointer follows one cycle behind, with the storage write
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      write_gray <= POINTER_FIRST ^ (POINTER_FIRST >> 1);
    else
      write_gray <= write_pointer ^ (write_pointer >> 1);
  end

  // --------------------------------------------------------------------------
  // Storage write request
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_enable <= 1'b0;
    else
      write_enable <= store;
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_slot <= write_address;
      write_tag  <= {detect_tag[7:4], first || first_carry, kind};
    end
  end

endmodule
