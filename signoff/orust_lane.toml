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

# Scan shift: the top's reset window plus its port buffer and wire
[[timing.port]]
name     = "rst_*"
modes    = ["shift"]
input_ns = [1.0, 5.3]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.35]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The chains are stitched by placed location after global placement, so the
# RTL has the scan ports but ties scan_out low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["eb_tag[5]", "eb_tag[6]", "eb_tag[7]"]
reason = "tag bits 7 to 5 are spare and zero in the specification's tag format"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_write.write_gray"]
to     = ["u_read.g_write_sync[*].u_sync.stage1"]
reason = "write pointer, Gray coded, into the read side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_read.read_gray"]
to     = ["u_write.g_read_sync[*].u_sync.stage1"]
reason = "read pointer, Gray coded, into the write side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.flush_request", "u_control.flush_ack"]
to     = ["u_control.u_request_sync.stage1", "u_control.u_ack_sync.stage1"]
reason = "flush request and acknowledge of the four-phase flush handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_aligner.locked", "u_aligner.lock_lost_toggle", "u_write.overflow", "u_write.skp_drop_toggle"]
to     = ["u_control.u_locked_sync.stage1", "u_control.u_lock_lost_sync.stage1", "u_control.u_overflow_sync.stage1", "u_control.u_skp_drop_sync.stage1"]
reason = "status levels and event toggles into the core side"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_lane_num", "cfg_width"]
to     = ["u_control.g_cfg_sync[*].u_lane_num_sync.stage1", "u_control.g_cfg_sync[*].u_width_sync.stage1"]
reason = "configuration, held still while the flush that captures it is requested"

[[crossing]]
scheme = "synchroniser"
from   = ["pipe_rx_elec_idle"]
to     = ["u_input.u_idle_sync.stage1", "u_control.u_idle_sync.stage1"]
reason = "electrical idle is asynchronous in PIPE"

[[crossing]]
scheme = "qualified"
from   = ["u_storage.g_entry[*].entry"]
to     = ["u_read.eb_data", "u_read.eb_tag", "u_read.skp_here", "u_read.dsk_marker"]
reason = "buffer entries, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from   = ["rst_rx_n", "rst_core_n"]
modes  = ["func"]
reason = "each reset is released through a reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "other"
from   = ["rst_rx_n", "rst_core_n"]
modes  = ["shift"]
reason = "test_mode passes each reset port straight to its domain, so that the tester controls it"

# ----------------------------------------------------------------------------
# Further benches
# ----------------------------------------------------------------------------

# The top's reset, framing, deskew and underflow runs, with the partition in
# place as dut.u_lane0 as in its design's bench, so that its mutants meet
# them too.

[[extra_bench]]
top       = "orust_pcs_tb"
files     = [
  "rtl/apb_registers.sv", "rtl/crc_check.sv", "rtl/deskew_control.sv",
  "rtl/fec_correct.sv", "rtl/fec_syndrome.sv", "rtl/flit_assembler.sv",
  "rtl/flit_output.sv", "rtl/flit_store.sv", "rtl/gf_log_table.sv",
  "rtl/input_register.sv", "rtl/lane_crossbar.sv", "rtl/sram_256x128.sv",
  "rtl/training_control.sv", "rtl/orust_pcs.sv", "tb/fakeram_256x128.sv",
  "tb/orust_pcs_tb.sv"
]
timescale = "1ns/1ps"
plusargs  = [
  "+test=reset_alone",
  "+test=reset_minimum +start=alone +verilator+rand+reset+2 +verilator+seed+21",
  "+test=reset_minimum +start=together +verilator+rand+reset+2 +verilator+seed+22",
  "+test=reset_flush",
  "+test=reset_access",
  "+test=reset_capture",
]

[[extra_bench]]
top       = "orust_pcs_tb"
files     = [
  "rtl/apb_registers.sv", "rtl/crc_check.sv", "rtl/deskew_control.sv",
  "rtl/fec_correct.sv", "rtl/fec_syndrome.sv", "rtl/flit_assembler.sv",
  "rtl/flit_output.sv", "rtl/flit_store.sv", "rtl/gf_log_table.sv",
  "rtl/input_register.sv", "rtl/lane_crossbar.sv", "rtl/sram_256x128.sv",
  "rtl/training_control.sv", "rtl/orust_pcs.sv", "tb/fakeram_256x128.sv",
  "tb/orust_pcs_tb.sv"
]
timescale = "1ns/1ps"
plusargs  = [
  "+test=misread_x1",
  "+test=misread_x2",
  "+test=misread_x4",
  "+test=width_start_x1",
  "+test=width_start_x2",
  "+test=core_reset_x1",
  "+test=core_reset_x2",
]

[[extra_bench]]
top       = "orust_pcs_tb"
files     = [
  "rtl/apb_registers.sv", "rtl/crc_check.sv", "rtl/deskew_control.sv",
  "rtl/fec_correct.sv", "rtl/fec_syndrome.sv", "rtl/flit_assembler.sv",
  "rtl/flit_output.sv", "rtl/flit_store.sv", "rtl/gf_log_table.sv",
  "rtl/input_register.sv", "rtl/lane_crossbar.sv", "rtl/sram_256x128.sv",
  "rtl/training_control.sv", "rtl/orust_pcs.sv", "tb/fakeram_256x128.sv",
  "tb/orust_pcs_tb.sv"
]
timescale = "1ns/1ps"
plusargs  = [
  "+test=reset_eios",
  "+test=reset_wake",
  "+test=reset_wake_x1",
  "+test=reset_inactive",
  "+test=marker_reset",
  "+test=marker_flush",
  "+test=underflow_lane",
  "+test=flush_skp",
]
