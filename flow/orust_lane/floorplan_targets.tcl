# ============================================================================
# floorplan_targets.tcl : orust_lane floorplan and scan targets
# ============================================================================

# The scan stage stitches the chains and keeps the placement.
set level             orust_lane
set database          build/orust_lane/4_1_scan.odb
set sdc               constraints/orust_lane.func.sdc

# ----------------------------------------------------------------------------
# Area and outline
# ----------------------------------------------------------------------------

set utilization       58.0
set utilization_band  1.5
set aspect            {height 2.0}
set aspect_band       0.1

# ----------------------------------------------------------------------------
# Pins, first match binds
# ----------------------------------------------------------------------------

set pin_sides {
  {^pipe_rx_}          south
  {^rx_clk$}           south
  {^rst_rx_n$}         south
  {^scan_(in|out)\[}   south
  {.}                  north
}

# ----------------------------------------------------------------------------
# Blocks and layers
# ----------------------------------------------------------------------------

set partition_master  ""
set channel_max       12.0
set macro_halo_min    1.0
set routing_layer     M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_controls     {scan_en test_mode}
set scan_chains       3
set chains            1
set unscanned_flops   {^(u_control\.u_(rx|core)_reset(_core|_rx)?\.stage[12]|spare_async_flop_\d+$)}
