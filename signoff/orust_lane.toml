# ============================================================================
# orust_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/orust_lane.limits.toml"
design  = "designs/orust_lane.json"

[files]
synth = "build/orust_lane/1_synth.v"
odb   = "build/orust_lane/6_final.odb"
gds   = "build/orust_lane/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/orust_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orust_lane.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The partition's own budgets, derived from the top's in the specification,
# and the SDC's driver and load for every port.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name     = "pipe_rx_data*"
input_ns = [0.0, 0.48]

[[timing.port]]
name     = "pipe_rx_valid"
input_ns = [0.0, 0.48]

[[timing.port]]
name     = "dsk_read"
input_ns = [0.0, 0.35]

[[timing.port]]
name     = "dsk_flush"
input_ns = [0.0, 0.35]

[[timing.port]]
name     = "cfg_*"
input_ns = [0.0, 0.35]

[[timing.port]]
name      = "dsk_marker"
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "eb_*"
output_ns = [0.0, 0.35]

[[timing.port]]
name      = "sts_*"
output_ns = [0.0, 0.35]

[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 0.35]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.35]
