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
