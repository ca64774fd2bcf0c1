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
# Reset runs
# ----------------------------------------------------------------------------

# The design's bench already holds the twelve runs that one bench may have, so
# the reset runs (specification, 5.2 Resets) stand as a second bench of the
# same top. Coverage and mutants run them with the design's own.
[[extra_bench]]
top       = "orust_pcs_tb"
files     = ["tb/fakeram_256x128.sv", "tb/orust_pcs_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
  "+test=reset_alone",
  "+test=reset_minimum +start=alone +verilator+rand+reset+2 +verilator+seed+21",
  "+test=reset_minimum +start=together +verilator+rand+reset+2 +verilator+seed+22",
  "+test=reset_flush",
  "+test=reset_access",
  "+test=reset_capture",
]

# Block framing after a misread chunk, a width change and a core reset
# (specification, 2.2 Blocks), a third bench of the same top.
[[extra_bench]]
top       = "orust_pcs_tb"
files     = ["tb/fakeram_256x128.sv", "tb/orust_pcs_tb.sv"]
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

# Rx resets across idle entry and exit, lanes held in reset outside the link,
# lanes that restart at different ordered sets, an underflow on one lane at a
# time and SKP drops across a flush (specification, 3.4, 4.3 and 5.2), a
# fourth bench of the same top.
[[extra_bench]]
top       = "orust_pcs_tb"
files     = ["tb/fakeram_256x128.sv", "tb/orust_pcs_tb.sv"]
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

# Scan shift: the tester moves each reset from 1 ns to 5 ns after the
# shift clock edge
[[timing.port]]
name     = "rst_*"
modes    = ["shift"]
input_ns = [1.0, 5.0]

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

# APB addresses are word aligned, and no register field lies above bit 6
# (specification, APB Registers).
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the byte offset within a word and write data bits 31 to 7 select or set nothing"

# Clock-domain crossings of the top's own logic, and the signals that enter
# the partitions' synchronizers. The partition's configuration lists the
# crossings inside it; here it is a black box that takes core_clk and its
# rx_clkN, so what enters it is taken on the reason.

# Synthesis merges the request register with busy, which follows the same
# state.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.access_acknowledge", "u_apb_registers.busy"]
reason = "request and acknowledge of the APB register access handshake"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_apb_n"]
to     = ["u_apb_registers.u_core_reset_apb_sync.stage1", "u_apb_registers.u_core_reset_apb_sync.stage2",
          "u_apb_registers.u_core_reset_sync.stage1", "u_apb_registers.u_core_reset_sync.stage2",
          "u_apb_registers.u_apb_reset_sync.stage1", "u_apb_registers.u_apb_reset_sync.stage2"]
reason = "each reset is released through a reset synchronizer in every top domain that it clears"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.access_address", "u_apb_registers.access_write", "u_apb_registers.access_wdata"]
to     = ["u_apb_registers.core_address", "u_apb_registers.core_write", "u_apb_registers.core_wdata"]
reason = "access payload, held from the request until the acknowledge and copied once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.response_data", "u_apb_registers.response_error"]
to     = ["u_apb_registers.apb_prdata", "u_apb_registers.apb_pslverr"]
reason = "access response, held from the acknowledge until the request falls and taken once the synchronized acknowledge is seen"

[[crossing]]
scheme = "other"
from   = ["u_deskew_control.cfg_lane_num", "u_deskew_control.reverse_q", "u_deskew_control.cfg_width"]
to     = ["u_lane*.cfg_lane_num", "u_lane*.cfg_width"]
reason = "lane configuration into the partition's rx_clk synchronizers; it changes only while the flush that captures it is requested"

[[crossing]]
scheme = "other"
from   = ["rst_rx*_n", "rst_core_n"]
to     = ["u_lane*.rst_rx_n", "u_lane*.rst_core_n"]
reason = "each partition releases its resets through its own reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["pipe*_rx_elec_idle"]
to     = ["u_lane*.pipe_rx_elec_idle"]
reason = "electrical idle is asynchronous in PIPE; each partition synchronizes it in both of its domains"

# The chains are stitched by placed location after global placement, the
# top's nine of them at the top and each partition's three inside it, so the
# RTL ties every scan_out low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement at both levels, and the RTL ties scan_out low"

# ---- bump sources, generated by scripts/power_sources.py from the grid stage
[power]
sources.VDD = [
  ["M9", 7.080, 12.000],
  ["M9", 7.080, 18.000],
  ["M9", 7.080, 24.000],
  ["M9", 15.080, 12.000],
  ["M9", 15.080, 18.000],
  ["M9", 15.080, 24.000],
  ["M9", 7.080, 62.000],
  ["M9", 7.080, 68.000],
  ["M9", 7.080, 74.000],
  ["M9", 15.080, 62.000],
  ["M9", 15.080, 68.000],
  ["M9", 15.080, 74.000],
  ["M9", 7.080, 112.000],
  ["M9", 7.080, 118.000],
  ["M9", 7.080, 124.000],
  ["M9", 15.080, 112.000],
  ["M9", 15.080, 118.000],
  ["M9", 15.080, 124.000],
  ["M9", 7.080, 162.000],
  ["M9", 7.080, 168.000],
  ["M9", 7.080, 174.000],
  ["M9", 15.080, 162.000],
  ["M9", 15.080, 168.000],
  ["M9", 15.080, 174.000],
  ["M9", 55.080, 12.000],
  ["M9", 55.080, 18.000],
  ["M9", 55.080, 24.000],
  ["M9", 63.080, 12.000],
  ["M9", 63.080, 18.000],
  ["M9", 63.080, 24.000],
  ["M9", 55.080, 62.000],
  ["M9", 55.080, 68.000],
  ["M9", 55.080, 74.000],
  ["M9", 63.080, 62.000],
  ["M9", 63.080, 68.000],
  ["M9", 63.080, 74.000],
  ["M9", 55.080, 112.000],
  ["M9", 55.080, 118.000],
  ["M9", 55.080, 124.000],
  ["M9", 63.080, 112.000],
  ["M9", 63.080, 118.000],
  ["M9", 63.080, 124.000],
  ["M9", 55.080, 162.000],
  ["M9", 55.080, 168.000],
  ["M9", 55.080, 174.000],
  ["M9", 63.080, 162.000],
  ["M9", 63.080, 168.000],
  ["M9", 63.080, 174.000],
  ["M9", 111.080, 12.000],
  ["M9", 111.080, 18.000],
  ["M9", 111.080, 24.000],
  ["M9", 119.080, 12.000],
  ["M9", 119.080, 18.000],
  ["M9", 119.080, 24.000],
  ["M9", 111.080, 62.000],
  ["M9", 111.080, 68.000],
  ["M9", 111.080, 74.000],
  ["M9", 119.080, 62.000],
  ["M9", 119.080, 68.000],
  ["M9", 119.080, 74.000],
  ["M9", 111.080, 112.000],
  ["M9", 111.080, 118.000],
  ["M9", 111.080, 124.000],
  ["M9", 119.080, 112.000],
  ["M9", 119.080, 118.000],
  ["M9", 119.080, 124.000],
  ["M9", 111.080, 162.000],
  ["M9", 111.080, 168.000],
  ["M9", 111.080, 174.000],
  ["M9", 119.080, 162.000],
  ["M9", 119.080, 168.000],
  ["M9", 119.080, 174.000],
  ["M9", 159.080, 12.000],
  ["M9", 159.080, 18.000],
  ["M9", 159.080, 24.000],
  ["M9", 167.080, 12.000],
  ["M9", 167.080, 18.000],
  ["M9", 167.080, 24.000],
  ["M9", 159.080, 62.000],
  ["M9", 159.080, 68.000],
  ["M9", 159.080, 74.000],
  ["M9", 167.080, 62.000],
  ["M9", 167.080, 68.000],
  ["M9", 167.080, 74.000],
  ["M9", 159.080, 112.000],
  ["M9", 159.080, 118.000],
  ["M9", 159.080, 124.000],
  ["M9", 167.080, 112.000],
  ["M9", 167.080, 118.000],
  ["M9", 167.080, 124.000],
  ["M9", 159.080, 162.000],
  ["M9", 159.080, 168.000],
  ["M9", 159.080, 174.000],
  ["M9", 167.080, 162.000],
  ["M9", 167.080, 168.000],
  ["M9", 167.080, 174.000]
]
sources.VSS = [
  ["M9", 35.080, 37.000],
  ["M9", 35.080, 43.000],
  ["M9", 35.080, 49.000],
  ["M9", 43.080, 37.000],
  ["M9", 43.080, 43.000],
  ["M9", 43.080, 49.000],
  ["M9", 35.080, 87.000],
  ["M9", 35.080, 93.000],
  ["M9", 35.080, 99.000],
  ["M9", 43.080, 87.000],
  ["M9", 43.080, 93.000],
  ["M9", 43.080, 99.000],
  ["M9", 35.080, 137.000],
  ["M9", 35.080, 143.000],
  ["M9", 35.080, 149.000],
  ["M9", 43.080, 137.000],
  ["M9", 43.080, 143.000],
  ["M9", 43.080, 149.000],
  ["M9", 83.080, 37.000],
  ["M9", 83.080, 43.000],
  ["M9", 83.080, 49.000],
  ["M9", 91.080, 37.000],
  ["M9", 91.080, 43.000],
  ["M9", 91.080, 49.000],
  ["M9", 83.080, 87.000],
  ["M9", 83.080, 93.000],
  ["M9", 83.080, 99.000],
  ["M9", 91.080, 87.000],
  ["M9", 91.080, 93.000],
  ["M9", 91.080, 99.000],
  ["M9", 83.080, 137.000],
  ["M9", 83.080, 143.000],
  ["M9", 83.080, 149.000],
  ["M9", 91.080, 137.000],
  ["M9", 91.080, 143.000],
  ["M9", 91.080, 149.000],
  ["M9", 131.080, 37.000],
  ["M9", 131.080, 43.000],
  ["M9", 131.080, 49.000],
  ["M9", 139.080, 37.000],
  ["M9", 139.080, 43.000],
  ["M9", 139.080, 49.000],
  ["M9", 131.080, 87.000],
  ["M9", 131.080, 93.000],
  ["M9", 131.080, 99.000],
  ["M9", 139.080, 87.000],
  ["M9", 139.080, 93.000],
  ["M9", 139.080, 99.000],
  ["M9", 131.080, 137.000],
  ["M9", 131.080, 143.000],
  ["M9", 131.080, 149.000],
  ["M9", 139.080, 137.000],
  ["M9", 139.080, 143.000],
  ["M9", 139.080, 149.000],
  ["M9", 187.080, 37.000],
  ["M9", 187.080, 43.000],
  ["M9", 187.080, 49.000],
  ["M9", 195.080, 37.000],
  ["M9", 195.080, 43.000],
  ["M9", 195.080, 49.000],
  ["M9", 187.080, 87.000],
  ["M9", 187.080, 93.000],
  ["M9", 187.080, 99.000],
  ["M9", 195.080, 87.000],
  ["M9", 195.080, 93.000],
  ["M9", 195.080, 99.000],
  ["M9", 187.080, 137.000],
  ["M9", 187.080, 143.000],
  ["M9", 187.080, 149.000],
  ["M9", 195.080, 137.000],
  ["M9", 195.080, 143.000],
  ["M9", 195.080, 149.000]
]
# ---- end of bump sources
