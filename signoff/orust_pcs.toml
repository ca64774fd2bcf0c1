# ============================================================================
# orust_pcs.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/orust_pcs.limits.toml"
design  = "design.json"
patience = 4

# The partition's views; an early run before the partition is routed
# points this at an empty folder and times the partitions as black boxes.
[vars]
lane_views = "build/orust_lane/views"

[files]
synth = "build/orust_pcs/1_synth.v"
odb   = "build/orust_pcs/6_final.odb"
gds   = "build/orust_pcs/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/orust_pcs.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orust_pcs.shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "orust_lane"
lef  = "$lane_views/orust_lane.lef"
gds  = "build/orust_lane/6_final.gds"
lib  = { slow = "$lane_views/orust_lane_ss.lib", fast = "$lane_views/orust_lane_ff.lib", typical = "$lane_views/orust_lane_tt.lib" }

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# The SDC's driver and load for every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan shift keeps the functional budgets
[[timing.port]]
name     = "pipe*"
modes    = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name      = "flit_*"
modes     = ["shift"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name      = "err_*"
modes     = ["shift"]
output_ns = [0.0, 0.38]

[[timing.port]]
name      = "trn_*"
modes     = ["shift"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "apb_p*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports, half a core_clk period in both modes
[[timing.port]]
name      = "scan_in*"
input_ns  = [0.0, 0.47]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.47]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The chains are stitched by placed location after global placement, the
# top's nine of them at the top and each partition's three inside it, so the
# RTL ties every scan_out low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement at both levels, and the RTL ties scan_out low"
