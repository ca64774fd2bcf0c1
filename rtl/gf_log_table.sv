// ============================================================================
// gf_log_table.sv : GF(2^8) discrete logarithm, base 02h, poly 11Dh
// ============================================================================

module gf_log_table (
  input  logic [7:0] value,
  output logic [7:0] logarithm
);

  // The table is built at elaboration by stepping through the powers of
  // alpha. Entry 0 has no logarithm and is left at zero.
  function automatic logic [2047:0] build_table();
    logic [2047:0] table_entries;
    logic [7:0]    power;
    table_entries = '0;
    power         = 8'h01;
    for (int i = 0; i < 255; i++) begin
      table_entries[8 * power +: 8] = 8'(i);
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
    end
    return table_entries;
  endfunction

  localparam logic [2047:0] LOG_TABLE = build_table();

  assign logarithm = LOG_TABLE[8 * value +: 8];

endmodule
