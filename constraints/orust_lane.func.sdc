# ============================================================================
# orust_lane.func.sdc : lane partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name rx_clk   -period 1000 [get_ports rx_clk]
create_clock -name core_clk -period 941  [get_ports core_clk]

set_clock_uncertainty -setup 30.0 [get_clocks rx_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan and test control low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set rx_arrival   [at_mean_arrival rx_clk]
set core_arrival [at_mean_arrival core_clk]

# PIPE, south edge
set pipe_inputs [get_ports {pipe_rx_data[*] pipe_rx_valid}]
set_input_delay {*}$rx_arrival -max 480 $pipe_inputs
set_input_delay {*}$rx_arrival -min 0   $pipe_inputs

# Deskew and configuration, north edge
set core_inputs [get_ports {dsk_read dsk_flush cfg_lane_num[*] cfg_width[*]}]
set_input_delay {*}$core_arrival -max 350 $core_inputs
set_input_delay {*}$core_arrival -min 0   $core_inputs

# Read register and status, north edge
set core_outputs [get_ports {eb_data[*] eb_tag[*] eb_valid sts_*}]
set_output_delay {*}$core_arrival -max 350 $core_outputs
set_output_delay {*}$core_arrival -min 0   $core_outputs

# The top's deskew controller uses the rest of the cycle after the marker.
set_output_delay {*}$core_arrival -max 550 [get_ports dsk_marker]
set_output_delay {*}$core_arrival -min 0   [get_ports dsk_marker]

# Scan chains 0 and 1 shift on rx_clk, chain 2 on core_clk
set rx_scan_in    [get_ports {scan_in[0] scan_in[1]}]
set rx_scan_out   [get_ports {scan_out[0] scan_out[1]}]
set core_scan_in  [get_ports {scan_in[2]}]
set core_scan_out [get_ports {scan_out[2]}]
set_input_delay  {*}$rx_arrival   -max 480 $rx_scan_in
set_input_delay  {*}$rx_arrival   -min 0   $rx_scan_in
set_output_delay {*}$rx_arrival   -max 350 $rx_scan_out
set_output_delay {*}$rx_arrival   -min 0   $rx_scan_out
set_input_delay  {*}$core_arrival -max 350 $core_scan_in
set_input_delay  {*}$core_arrival -min 0   $core_scan_in
set_output_delay {*}$core_arrival -max 350 $core_scan_out
set_output_delay {*}$core_arrival -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

set rx_async   [get_ports {rst_rx_n pipe_rx_elec_idle}]
set core_async [get_ports rst_core_n]
set_input_delay {*}$rx_arrival   0 $rx_async
set_input_delay {*}$core_arrival 0 $core_async

# Resets and electrical idle arrive at any time and are synchronized inside,
# so they get a latency-free bound in place of a cycle and no hold check.
set_max_delay 600 -ignore_clock_latency -from [concat $rx_async $core_async]
set_false_path -hold -from [concat $rx_async $core_async]

# ----------------------------------------------------------------------------
# Crossings between rx_clk and core_clk
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. Clock groups would drop every bound, so each
# crossing instead gets a 600 ps latency-free bound and no hold check. Every
# path into a synchronizer's first stage crosses by construction.

# Write pointer, Gray coded, into the read side
set write_pointer_sync [get_pins {u_read.g_write_sync[*].u_sync.stage1*/D}]
set_max_delay 600 -ignore_clock_latency -to $write_pointer_sync
set_false_path -hold -to $write_pointer_sync

# Read pointer, Gray coded, into the write side. Synthesis merges Gray bit 5
# with binary bit 5, so the launching flops are named by their endpoints.
set read_pointer_sync [get_pins {u_write.g_read_sync[*].u_sync.stage1*/D}]
set_max_delay 600 -ignore_clock_latency -to $read_pointer_sync
set_false_path -hold -to $read_pointer_sync

# Storage entries, read by core_clk only once the synchronized write
# pointer shows them written, two core cycles or more after the write
set entries [get_cells {u_storage.g_entry[*].entry[*]*}]
set_max_delay 600 -ignore_clock_latency -from $entries -to [get_clocks core_clk]
set_false_path -hold -from $entries -to [get_clocks core_clk]

# Flush handshake
set flush_sync [get_pins {u_control.u_request_sync.stage1*/D u_control.u_ack_sync.stage1*/D}]
set_max_delay 600 -ignore_clock_latency -to $flush_sync
set_false_path -hold -to $flush_sync

# Configuration into rx_clk, held still while a flush is requested
set config_sync [get_pins {u_control.g_cfg_sync[*].u_lane_num_sync.stage1*/D u_control.g_cfg_sync[*].u_width_sync.stage1*/D}]
set_max_delay 600 -ignore_clock_latency -to $config_sync
set_false_path -hold -to $config_sync

# Status into core_clk: levels and toggles
set status_sync [get_pins {
  u_control.u_locked_sync.stage1*/D
  u_control.u_overflow_sync.stage1*/D
  u_control.u_lock_lost_sync.stage1*/D
  u_control.u_skp_drop_sync.stage1*/D
}]
set_max_delay 600 -ignore_clock_latency -to $status_sync
set_false_path -hold -to $status_sync
