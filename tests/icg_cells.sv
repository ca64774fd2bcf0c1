// ============================================================================
// icg_cells.sv : ASAP7 ICG cells for gate-level power runs
// ============================================================================

// Liberty gives the integrated clock gate no function that Yosys can turn
// into a model, so the kit's ICG cells are written out here: every size,
// in each of the three flavours. All have the same pins and function (a
// latch open while CLK is low, then an AND with CLK).

`define ORUST_ICG_CELL(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable_latched; \
  always_latch if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`ORUST_ICG_CELL(ICGx1_ASAP7_75t_L)
`ORUST_ICG_CELL(ICGx1_ASAP7_75t_R)
`ORUST_ICG_CELL(ICGx1_ASAP7_75t_SL)
`ORUST_ICG_CELL(ICGx2_ASAP7_75t_L)
`ORUST_ICG_CELL(ICGx2_ASAP7_75t_R)
`ORUST_ICG_CELL(ICGx2_ASAP7_75t_SL)
`ORUST_ICG_CELL(ICGx2p67DC_ASAP7_75t_L)
`ORUST_ICG_CELL(ICGx2p67DC_ASAP7_75t_R)
`ORUST_ICG_CELL(ICGx2p67DC_ASAP7_75t_SL)
`ORUST_ICG_CELL(ICGx3_ASAP7_75t_L)
`ORUST_ICG_CELL(ICGx3_ASAP7_75t_R)
`ORUST_ICG_CELL(ICGx3_ASAP7_75t_SL)
`ORUST_ICG_CELL(ICGx4_ASAP7_75t_L)
`ORUST_ICG_CELL(ICGx4_ASAP7_75t_R)
`ORUST_ICG_CELL(ICGx4_ASAP7_75t_SL)
`ORUST_ICG_CELL(ICGx4DC_ASAP7_75t_L)
`ORUST_ICG_CELL(ICGx4DC_ASAP7_75t_R)
`ORUST_ICG_CELL(ICGx4DC_ASAP7_75t_SL)
`ORUST_ICG_CELL(ICGx5_ASAP7_75t_L)
`ORUST_ICG_CELL(ICGx5_ASAP7_75t_R)
`ORUST_ICG_CELL(ICGx5_ASAP7_75t_SL)
`ORUST_ICG_CELL(ICGx5p33DC_ASAP7_75t_L)
`ORUST_ICG_CELL(ICGx5p33DC_ASAP7_75t_R)
`ORUST_ICG_CELL(ICGx5p33DC_ASAP7_75t_SL)
`ORUST_ICG_CELL(ICGx6p67DC_ASAP7_75t_L)
`ORUST_ICG_CELL(ICGx6p67DC_ASAP7_75t_R)
`ORUST_ICG_CELL(ICGx6p67DC_ASAP7_75t_SL)
`ORUST_ICG_CELL(ICGx8DC_ASAP7_75t_L)
`ORUST_ICG_CELL(ICGx8DC_ASAP7_75t_R)
`ORUST_ICG_CELL(ICGx8DC_ASAP7_75t_SL)

`undef ORUST_ICG_CELL
