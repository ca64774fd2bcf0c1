# ============================================================================
# orust_pcs.shift.sdc : orust_pcs scan shift mode constraints
# ============================================================================

set lanes {0 1 2 3}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

foreach lane $lanes {
  create_clock -name rx_clk$lane -period 10000 [get_ports rx_clk$lane]
}
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Chains shift, and every reset synchronizer passes its port straight through
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The flit store macros have a typical view only, so they take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# PIPE, rx_clkN
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

foreach lane $lanes {
  set pipe    [get_ports [list pipe${lane}_rx_data* pipe${lane}_rx_valid]]
  set outside [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$outside -min 0   $pipe
  set_input_delay {*}$outside -max 450 $pipe
}

# ----------------------------------------------------------------------------
# Flit stream, error flags and training, core_clk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -min 0   [get_ports flit_ready]
set_input_delay  {*}$outside -max 380 [get_ports flit_ready]
set_output_delay {*}$outside -min 0   [get_ports {flit_data* flit_valid flit_first flit_last}]
set_output_delay {*}$outside -max 380 [get_ports {flit_data* flit_valid flit_first flit_last}]
set_output_delay {*}$outside -min 0   [get_ports {flit_gap flit_crc_err flit_fec_err}]
set_output_delay {*}$outside -max 380 [get_ports {flit_gap flit_crc_err flit_fec_err}]

set_output_delay {*}$outside -min 0   [get_ports err_*]
set_output_delay {*}$outside -max 380 [get_ports err_*]

set_input_delay  {*}$outside -min 0   [get_ports {trn_eq_enable trn_flush}]
set_input_delay  {*}$outside -max 470 [get_ports {trn_eq_enable trn_flush}]
set_output_delay {*}$outside -min 0   [get_ports {trn_eq_phase* trn_eq_preset* trn_eq_update}]
set_output_delay {*}$outside -max 470 [get_ports {trn_eq_phase* trn_eq_preset* trn_eq_update}]
set_output_delay {*}$outside -min 0   [get_ports {trn_ts1_rcvd trn_ts2_rcvd trn_rx_idle trn_rx_ready trn_l0s_exit}]
set_output_delay {*}$outside -max 470 [get_ports {trn_ts1_rcvd trn_ts2_rcvd trn_rx_idle trn_rx_ready trn_l0s_exit}]

# ----------------------------------------------------------------------------
# APB, apb_clk
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set outside     [at_mean_arrival apb_clk]

set_input_delay  {*}$outside -min 0    $apb_inputs
set_input_delay  {*}$outside -max 5000 $apb_inputs
set_output_delay {*}$outside -min 0    $apb_outputs
set_output_delay {*}$outside -max 5000 $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 7 run on core_clk and 8 on apb_clk. Lane N owns chains 9+3N
# and 10+3N on rx_clkN and 11+3N on core_clk. Each port gets half its
# chain's period.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk apb_clk}
foreach lane $lanes {
  lappend chain_clocks rx_clk$lane rx_clk$lane core_clk
}

set chain 0
foreach clock $chain_clocks {
  set outside [at_mean_arrival $clock]
  set budget  [expr {[get_property [get_clocks $clock] period] / 2}]
  set_input_delay  {*}$outside -min 0       [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -min 0       [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  incr chain
}

# ----------------------------------------------------------------------------
# Resets, tester
# ----------------------------------------------------------------------------

# With test_mode high the reset synchronizers pass each reset port straight
# to the registers, so the resets are tester inputs here and keep their hold
# check. The tester pulses every shift clock on one edge and moves a reset
# only from 1 ns to 5 ns after it, which keeps hold in every domain that a
# reset reaches through a bypass, whatever its tree's insertion.
#
# Every reset is timed against core_clk, since rx_clkN clocks no register at
# this level. Timed against rx_clkN, the rx resets made sign-off measure that
# clock's mean arrival at core_clk registers inside the partitions, which
# moved every PIPE and lane scan budget by 458 ps at SS.
set resets  [get_ports {rst_rx*_n rst_core_n rst_apb_n}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -min 1000 $resets
set_input_delay {*}$outside -max 5000 $resets

# ----------------------------------------------------------------------------
# Electrical idle
# ----------------------------------------------------------------------------

# Electrical idle is asynchronous in PIPE and is synchronized where it lands,
# so it gets a latency-free bound in place of a cycle and no hold check. The
# zero delay only names a clock for the bound, and is given against the
# clock itself rather than its mean arrival, which after the tree would
# spend the register latency out of the bound.
foreach lane $lanes {
  set_input_delay -clock rx_clk$lane 0 [get_ports pipe${lane}_rx_elec_idle]
}

set asynchronous [get_ports pipe*_rx_elec_idle]

# Idle lands on synchronizers: bound without latency, no hold
set_max_delay 600 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# ----------------------------------------------------------------------------
# Crossings between apb_clk and core_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Clock groups would drop every bound, so each
# crossing gets a 600 ps latency-free bound and no hold check instead.

# Request into core_clk and acknowledge back into apb_clk, each through a
# synchronizer whose first stage takes whatever arrives
set handshake_sync [get_pins {
  u_apb_registers.u_request_sync.stage1*/D
  u_apb_registers.u_acknowledge_sync.stage1*/D
}]
set_max_delay 600 -ignore_clock_latency -to $handshake_sync
set_false_path -hold -to $handshake_sync

# Address, direction and write data are held from the request until the
# acknowledge, and core_clk copies them only once the synchronized request
# is seen, at least two cycles after they settle
set request_payload [get_cells {
  u_apb_registers.access_address*
  u_apb_registers.access_write*
  u_apb_registers.access_wdata*
}]
set payload_copy [get_cells {
  u_apb_registers.core_address*
  u_apb_registers.core_write*
  u_apb_registers.core_wdata*
}]
set_max_delay 600 -ignore_clock_latency -from $request_payload -to $payload_copy
set_false_path -hold -from $request_payload -to $payload_copy

# Read data and error are written with the acknowledge and read by apb_clk
# only once the synchronized acknowledge is seen
set response [get_cells {
  u_apb_registers.response_data*
  u_apb_registers.response_error*
}]
set_max_delay 600 -ignore_clock_latency -from $response -to [get_clocks apb_clk]
set_false_path -hold -from $response -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Configuration into the partitions
# ----------------------------------------------------------------------------

# Lane number and width change only while the lane is held in flush, and the
# partition synchronizes them onto rx_clk. Its model times these pins against
# rx_clk as well as core_clk, so the rx_clk checks get the crossing bound.
set lane_config [get_pins {u_lane*/cfg_lane_num* u_lane*/cfg_width*}]
set_max_delay 600 -ignore_clock_latency -through $lane_config -to [get_clocks rx_clk*]
set_false_path -hold -through $lane_config -to [get_clocks rx_clk*]
