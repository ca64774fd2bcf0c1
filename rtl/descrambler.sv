// ============================================================================
// descrambler.sv : per-lane LFSR descrambler, 64 bits a cycle
// ============================================================================

module descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_num,
  input  logic [63:0] detect_data,
  input  logic [2:0]  detect_kind,
  input  logic        detect_first,
  input  logic        detect_valid,
  output logic [63:0] plain_data
);

  // --------------------------------------------------------------------------
  // LFSR unrolled over one word
  // --------------------------------------------------------------------------

  localparam logic [22:0] TAPS = 23'h210125;

  // Dependence of LFSR bit `position`, after `steps` shifts, on the starting state
  function automatic logic [22:0] lfsr_mask(input int steps, input logic [4:0] position);
    logic [22:0] state [23];
    logic [22:0] feedback;
    for (int j = 0; j < 23; j++)
      state[j] = 23'(1) << j;
    for (int n = 0; n < steps; n++) begin
      feedback = state[22];
      for (int j = 22; j > 0; j--)
        state[j] = TAPS[j] ? (state[j-1] ^ feedback) : state[j-1];
      state[0] = feedback;
    end
    return state[position];
  endfunction

  logic [22:0] lfsr;
  logic [63:0] scramble;
  logic [22:0] lfsr_advanced;

  for (genvar i = 0; i < 64; i++) begin : g_scramble
    localparam logic [22:0] MASK = lfsr_mask(i, 22);
    assign scramble[i] = ^(lfsr & MASK);
  end

  for (genvar j = 0; j < 23; j++) begin : g_advance
    localparam logic [22:0] MASK = lfsr_mask(64, 5'(j));
    assign lfsr_advanced[j] = ^(lfsr & MASK);
  end

  // --------------------------------------------------------------------------
  // Per-kind handling
  // --------------------------------------------------------------------------

  logic        advance;
  logic        reseed;
  logic [63:0] data_mask;
  logic [22:0] seed;

  // Flit chunks and TS1/TS2 advance the LFSR, ordered sets hold it
  assign advance = (detect_kind == 3'd0) || (detect_kind == 3'd1) || (detect_kind == 3'd2);
  assign reseed  = (detect_kind == 3'd3) && !detect_first;

  // TS identifier symbols 0 to 3 are sent in the clear
  always_comb begin
    data_mask = '0;
    if (advance)
      data_mask = (detect_kind != 3'd0 && detect_first) ? 64'hFFFF_FFFF_0000_0000 : '1;
  end

  always_comb begin
    case (lane_num)
      2'd0: seed = 23'h1DBFBC;
      2'd1: seed = 23'h0607BB;
      2'd2: seed = 23'h1EC760;
      2'd3: seed = 23'h18C0DB;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lfsr <= '0;
    else if (detect_valid) begin
      if (reseed)
        lfsr <= seed;
      else if (advance)
        lfsr <= lfsr_advanced;
    end
  end

  always_ff @(posedge clk) begin
    if (detect_valid)
      plain_data <= detect_data ^ (scramble & data_mask);
  end

endmodule
