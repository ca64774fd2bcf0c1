# ============================================================================
# orust_lane.shift.sdc : lane partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name rx_clk   -period 10000 [get_ports rx_clk]
create_clock -name core_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold  8.0   [all_clocks]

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

# Shift mode holds scan enable and test mode high. OpenSTA passes no rising
# edge through an ICG with SE at 1, so registers behind the root gates show
# as untimed in OpenROAD here, while sign-off times them.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# The ports keep their functional budgets, well inside the shift cycle.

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
# Resets, tester
# ----------------------------------------------------------------------------

# With test_mode high the reset synchronizers pass each reset pin straight to
# the registers, so the resets are tester inputs here and keep their hold
# check. The tester moves them from 1 ns to 5 ns after the shift clock edge,
# and the top's port buffer and wire add up to 300 ps before this pin.
set_input_delay {*}$rx_arrival   -max 5300 [get_ports rst_rx_n]
set_input_delay {*}$rx_arrival   -min 1000 [get_ports rst_rx_n]
set_input_delay {*}$core_arrival -max 5300 [get_ports rst_core_n]
set_input_delay {*}$core_arrival -min 1000 [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# Electrical idle
# ----------------------------------------------------------------------------

# The zero delay only names a clock for the bound below. It is given against
# the clock itself, because a delay from the mean arrival would spend the
# tree's insertion out of the 600 ps once the tree is built.
set idle [get_ports pipe_rx_elec_idle]
set_input_delay -clock rx_clk 0 $idle

# Electrical idle lands on synchronizers in both modes, so it keeps the
# latency-free bound and no hold check.
set_max_delay 600 -ignore_clock_latency -from $idle
set_false_path -hold -from $idle

# ----------------------------------------------------------------------------
# Crossings between rx_clk and core_clk
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. Clock groups would drop every bound, so
# each crossing below is named from its launching registers to its capturing
# pins and gets a 600 ps latency-free bound with no hold check.

# Write pointer, Gray coded, into the read side's synchronizers
set write_gray [get_cells {u_write.write_gray[*]*}]
set write_sync [get_pins {u_read.g_write_sync[*].u_sync.stage1*/D}]
set_max_delay 600 -ignore_clock_latency -from $write_gray -to $write_sync
set_false_path -hold -from $write_gray -to $write_sync

# Read pointer, Gray coded, into the write side's synchronizers
set read_gray [get_cells {u_read.read_gray[*]*}]
set read_sync [get_pins {u_write.g_read_sync[*].u_sync.stage1*/D}]
set_max_delay 600 -ignore_clock_latency -from $read_gray -to $read_sync
set_false_path -hold -from $read_gray -to $read_sync

# Storage entries into the read mux registers. An entry is read only once
# the synchronized write pointer shows it written, two core cycles or more
# after the write.
set entries     [get_cells {u_storage.g_entry[*].entry[*]*}]
set read_stage  [get_pins {u_read.eb_data[*]*/D u_read.eb_tag[*]*/D u_read.skp_here*/D u_read.dsk_marker*/D}]
set_max_delay 600 -ignore_clock_latency -from $entries -to $read_stage
set_false_path -hold -from $entries -to $read_stage

# Flush request into rx_clk
set request      [get_cells u_control.flush_request*]
set request_sync [get_pins u_control.u_request_sync.stage1*/D]
set_max_delay 600 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# Flush acknowledge into core_clk
set ack      [get_cells u_control.flush_ack*]
set ack_sync [get_pins u_control.u_ack_sync.stage1*/D]
set_max_delay 600 -ignore_clock_latency -from $ack -to $ack_sync
set_false_path -hold -from $ack -to $ack_sync

# Configuration into rx_clk, held still by the top while a flush is requested
set config      [get_ports {cfg_lane_num[*] cfg_width[*]}]
set config_sync [get_pins {u_control.g_cfg_sync[*].u_lane_num_sync.stage1*/D u_control.g_cfg_sync[*].u_width_sync.stage1*/D}]
set_max_delay 600 -ignore_clock_latency -from $config -to $config_sync
set_false_path -hold -from $config -to $config_sync

# Block lock, a level, into core_clk
set locked      [get_cells u_aligner.locked*]
set locked_sync [get_pins u_control.u_locked_sync.stage1*/D]
set_max_delay 600 -ignore_clock_latency -from $locked -to $locked_sync
set_false_path -hold -from $locked -to $locked_sync

# Sticky overflow, a level, into core_clk
set overflow      [get_cells u_write.overflow*]
set overflow_sync [get_pins u_control.u_overflow_sync.stage1*/D]
set_max_delay 600 -ignore_clock_latency -from $overflow -to $overflow_sync
set_false_path -hold -from $overflow -to $overflow_sync

# Lock loss, a toggle, into core_clk
set lock_lost      [get_cells u_aligner.lock_lost_toggle*]
set lock_lost_sync [get_pins u_control.u_lock_lost_sync.stage1*/D]
set_max_delay 600 -ignore_clock_latency -from $lock_lost -to $lock_lost_sync
set_false_path -hold -from $lock_lost -to $lock_lost_sync

# SKP drop, a toggle, into core_clk
set skp_drop      [get_cells u_write.skp_drop_toggle*]
set skp_drop_sync [get_pins u_control.u_skp_drop_sync.stage1*/D]
set_max_delay 600 -ignore_clock_latency -from $skp_drop -to $skp_drop_sync
set_false_path -hold -from $skp_drop -to $skp_drop_sync
