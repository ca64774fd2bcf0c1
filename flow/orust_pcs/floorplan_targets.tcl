# ============================================================================
# floorplan_targets.tcl : orust_pcs floorplan and scan targets
# ============================================================================

# The scan stage stitches the chains and keeps the placement. The
# partitions' chains are walked in the partition's own scan-stage database.
set level              orust_pcs
set database           build/orust_pcs/4_1_scan.odb
set partition_database build/orust_lane/4_1_scan.odb
set sdc                constraints/orust_pcs.func.sdc
set extra_liberty {
  build/orust_lane/views/orust_lane_ss.lib
  /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram_256x128.lib
}

# ----------------------------------------------------------------------------
# Area and outline
# ----------------------------------------------------------------------------

# Both miss with upright macros, and stay listed with their figures.
set utilization       52.0
set utilization_band  1.5
set aspect            {width 2.0}
set aspect_band       0.1

# ----------------------------------------------------------------------------
# Pins, first match binds
# ----------------------------------------------------------------------------

set pin_sides {
  {^pipe\d_rx_}                    south
  {^rx_clk\d$}                     south
  {^rst_rx\d_n$}                   south
  {^(core_clk|rst_core_n)$}        south
  {^scan_(in|out)\[(9|1\d|20)\]$}  south
  {^scan_(in|out)\[\d\]$}          west
  {^(scan_en|test_mode)$}          west
  {^(apb_|rst_apb_n$)}             west
  {^(flit_|err_|trn_)}             north
}
set pin_under_lane    {^(?:pipe|rx_clk|rst_rx)(\d)}

# ----------------------------------------------------------------------------
# Blocks and layers
# ----------------------------------------------------------------------------

set partition_master  orust_lane
set channel_max       12.0
set macro_halo_min    1.0
set routing_layer     M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_controls     {scan_en test_mode}
set scan_chains       21
set chains            1
set unscanned_flops   {^(u_apb_registers\.u_(apb|core)_reset(_apb)?_sync\.stage[12]|spare_async_flop_\d+$)}
