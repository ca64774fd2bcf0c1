#!/usr/bin/env bash
# ============================================================================
# own_checks_bad.sh : the project's own checks fail on bad inputs
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

openroad="timeout 1800 openroad -no_init -no_splash -threads 4 -exit"
scratch=build/own_checks/bad
rm -rf "$scratch"
mkdir -p "$scratch"

passed=0
failed=0

# Runs a check and passes when it exits non-zero with a line that matches
# the pattern.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$scratch/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -E -m1 -- "$pattern" "$scratch/$name.log")
  if (( status != 0 )) && [[ -n $line ]]; then
    echo "PASS  $name: $line"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $status and no line like '$pattern', see $scratch/$name.log"
    failed=$((failed + 1))
  fi
}

lane_database=$(printf 'source scripts/latest_database.tcl\nputs [latest_database orust_lane]\n' \
  | tclsh 2>/dev/null)
if [[ -z $lane_database ]]; then
  echo "FAIL  no lane database under build/orust_lane"
  exit 1
fi

# ----------------------------------------------------------------------------
# Gray bus with one long bit
# ----------------------------------------------------------------------------

# Eight delay cells on write_gray[3] stretch that bit well past its
# neighbours.
cat > "$scratch/gray_chain.tcl" <<TCL
source flow/common/session.tcl
read_db $lane_database
read_corner ss
set block [ord::get_db_block]
set driver [sta::sta_to_db_inst [get_cells {u_write.write_gray[3]*}]]
set net [[\$driver findITerm QN] getNet]
lassign [\$driver getLocation] x y
for {set i 0} {\$i < 8} {incr i} {
  set buffer [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [\$net getName] -buffer_name bad_delay_\$i]
}
foreach inst [\$block getInsts] {
  if {[string match bad_delay_* [\$inst getName]]} {
    \$inst setLocation \$x \$y
    \$inst setPlacementStatus PLACED
  }
}
write_db $scratch/gray_chain.odb
TCL
if $openroad "$scratch/gray_chain.tcl" > "$scratch/gray_chain_make.log" 2>&1; then
  expect_failure gray_long_bit '^FAIL +write bus (bit 3|spread)' \
    env DATABASE=$scratch/gray_chain.odb $openroad scripts/gray_bus_report.tcl
else
  echo "FAIL  gray_long_bit: the database was not written, see $scratch/gray_chain_make.log"
  failed=$((failed + 1))
fi
expect_failure gray_missing '^FAIL +Gray buses: no lane database' \
  env DATABASE=$scratch/absent.odb $openroad scripts/gray_bus_report.tcl

# ----------------------------------------------------------------------------
# SLVT share over the limit
# ----------------------------------------------------------------------------

# Every second cell is swapped to its SLVT twin.
cat > "$scratch/slvt_swap.tcl" <<TCL
read_db $lane_database
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[\$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)\$} \$name -> stem]} continue
  if {[incr count] % 2} continue
  set twin [\$db findMaster \${stem}SL]
  if {\$twin ne "NULL"} {
    \$inst swapMaster \$twin
  }
}
write_db $scratch/slvt_swap.odb
TCL
if $openroad "$scratch/slvt_swap.tcl" > "$scratch/slvt_swap_make.log" 2>&1; then
  expect_failure slvt_over '^FAIL +SLVT share orust_lane: .*above 35' \
    env LEVEL=orust_lane DATABASE=$scratch/slvt_swap.odb $openroad scripts/slvt_share.tcl
else
  echo "FAIL  slvt_over: the database was not written, see $scratch/slvt_swap_make.log"
  failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# Scan chains, broken and miswired
# ----------------------------------------------------------------------------

printf 'read_db %s\nwrite_verilog %s\n' "$lane_database" "$scratch/lane.v" > "$scratch/lane_netlist.tcl"
if $openroad "$scratch/lane_netlist.tcl" > "$scratch/lane_netlist.log" 2>&1; then
  # SI and D of one flop swapped, which cuts chain 0
  python3 - "$scratch/lane.v" "$scratch/swapped_pin.v" "$scratch/stuck_enable.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+ (\\\S+|\S+)\s*\((.*?)\);", text, re.S))
flop = flops[len(flops) // 2]
body = flop.group(2)
data = re.search(r"\.D\(([^()]*)\)", body).group(1)
scan = re.search(r"\.SI\(([^()]*)\)", body).group(1)
swapped = body.replace(f".D({data})", ".D(@SI@)").replace(f".SI({scan})", f".SI({data})").replace("@SI@", scan)
open(sys.argv[2], "w").write(text[:flop.start(2)] + swapped + text[flop.end(2):])
stuck = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", body)
open(sys.argv[3], "w").write(text[:flop.start(2)] + stuck + text[flop.end(2):])
PYTHON
  expect_failure scan_swapped_pin '^FAIL +scan shift orust_lane: .*(breaks|forks)' \
    env NETLISTS=$scratch/swapped_pin.v SCRATCH=$scratch/scan_swapped scripts/scan_shift_sim.sh orust_lane
  expect_failure scan_stuck_enable '^FAIL +scan shift orust_lane: .*did not shift' \
    env NETLISTS=$scratch/stuck_enable.v SCRATCH=$scratch/scan_stuck scripts/scan_shift_sim.sh orust_lane
else
  echo "FAIL  scan: the lane netlist was not written, see $scratch/lane_netlist.log"
  failed=$((failed + 2))
fi

# ----------------------------------------------------------------------------
# Unknown outputs
# ----------------------------------------------------------------------------

expect_failure four_state_forced '^UNKNOWN flit_valid' \
  env SCRATCH=$scratch/four_state_forced scripts/four_state_sim.sh +inject_x=flit_valid
expect_failure four_state_unreset '^FAIL +four-state: .*unknown after reset' \
  env SCRATCH=$scratch/four_state_unreset scripts/four_state_sim.sh +skip_core_reset

# ----------------------------------------------------------------------------
# Power, flat timing and clock tree without their inputs
# ----------------------------------------------------------------------------

expect_failure power_without_activity '^FAIL +idle power: ACTIVITY' \
  env ACTIVITY=$scratch/absent.saif TOP_NETLIST=build/orust_pcs/1_synth.v LANE_NETLIST=build/orust_lane/1_synth.v \
  timeout 600 sta -no_init -no_splash -exit scripts/idle_power.tcl
expect_failure flat_missing '^FAIL +flat timing: missing' \
  env LANE_SPEF=$scratch/absent.spef timeout 600 sta -no_init -no_splash -exit scripts/flat_timing.tcl
expect_failure clock_tree_missing '^FAIL +clock tree: missing' \
  env TOP_NETLIST=$scratch/absent.v timeout 600 sta -no_init -no_splash -exit scripts/clock_tree_report.tcl

# ----------------------------------------------------------------------------
# Bump sources that differ from the configuration
# ----------------------------------------------------------------------------

printf '[power]\nsources.VDD = [["M9", 1.0, 2.0]]\nsources.VSS = [["M9", 3.0, 4.0]]\n' > "$scratch/bumps.toml"
expect_failure power_sources_differ '^FAIL +power sources: .*does not hold' \
  python3 scripts/power_sources.py "$scratch/bumps.toml" signoff/orust_pcs.toml --check

echo "$passed passed, $failed failed"
(( failed == 0 ))
