#!/usr/bin/env bash
# ============================================================================
# four_state_sim.sh : Icarus run for unknown outputs after reset
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

scratch=${SCRATCH:-build/own_checks/four_state}
harness=tests/four_state_tb.sv
time_limit=${TIME_LIMIT:-600}

fail() {
  echo "FAIL  four-state: $*"
  exit 1
}

for tool in yosys iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[[ -f $harness ]] || fail "$harness not found"
[[ -f tb/fakeram_256x128.sv ]] || fail "tb/fakeram_256x128.sv not found"

rm -rf "$scratch"
mkdir -p "$scratch"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Icarus reads neither named patterns of packed structs nor variable selects
# of packed arrays in some processes, so the RTL passes Yosys's front end and
# proc, with no optimization, into plain Verilog. Its muxes merge unknowns
# bit by bit where an if would take the else branch, which can only add X.
cat > "$scratch/elaborate.ys" <<YOSYS
read_slang tb/fakeram_256x128.sv $(echo rtl/*.sv) --top orust_pcs --keep-hierarchy
hierarchy -check -top orust_pcs
proc
chformal -remove
delete t:\$print t:\$check
bmuxmap
demuxmap
bwmuxmap
write_verilog -noattr $scratch/orust_pcs_rtl.v
YOSYS
yosys -q -l "$scratch/elaborate.log" -s "$scratch/elaborate.ys" > /dev/null 2>&1 \
  || { grep -m5 -i error "$scratch/elaborate.log"; fail "Yosys could not read the RTL, see $scratch/elaborate.log"; }

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

iverilog -g2012 -s four_state_tb -o "$scratch/four_state.vvp" \
  "$scratch/orust_pcs_rtl.v" "$harness" > "$scratch/build.log" 2>&1 \
  || { grep -m5 -i error "$scratch/build.log"; fail "Icarus could not build the RTL, see $scratch/build.log"; }

timeout "$time_limit" vvp -n "$scratch/four_state.vvp" "$@" > "$scratch/run.log" 2>&1
status=$?
(( status == 124 )) && fail "simulation passed its $time_limit s limit"

grep '^UNKNOWN ' "$scratch/run.log"
if grep -q '^FOUR STATE PASS' "$scratch/run.log" && (( status == 0 )); then
  grep '^FOUR STATE PASS' "$scratch/run.log" | sed 's/^FOUR STATE PASS:/PASS  four-state:/'
  exit 0
fi
line=$(grep -m1 '^FOUR STATE FAIL' "$scratch/run.log")
[[ -n $line ]] || line="no verdict line from the harness (exit $status), see $scratch/run.log"
fail "${line#FOUR STATE FAIL: }"
