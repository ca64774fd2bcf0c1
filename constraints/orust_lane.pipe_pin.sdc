# ============================================================================
# orust_lane.pipe_pin.sdc : PIPE inputs against the rx_clk pin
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

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# PIPE, south edge
# ----------------------------------------------------------------------------

# The PHY may change the data from 0 to 450 ps after the rx_clk edge at the
# pin. Without a reference pin the delay counts from that edge, so every
# picosecond of insertion to the input registers comes off the hold side.
set pipe_inputs [get_ports {pipe_rx_data[*] pipe_rx_valid}]
set_input_delay -clock rx_clk -max 450 $pipe_inputs
set_input_delay -clock rx_clk -min 0   $pipe_inputs
