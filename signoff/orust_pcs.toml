# ============================================================================
# orust_pcs.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/orust_pcs.limits.toml"
design  = "design.json"
patience = 4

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
lef  = "build/orust_lane/views/orust_lane.lef"
gds  = "build/orust_lane/6_final.gds"
lib  = { slow = "build/orust_lane/views/orust_lane_ss.lib", fast = "build/orust_lane/views/orust_lane_ff.lib" }
