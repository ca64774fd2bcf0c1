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

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[[ -f $harness ]] || fail "$harness not found"
[[ -f tb/fakeram_256x128.sv ]] || fail "tb/fakeram_256x128.sv not found"

rm -rf "$scratch"
mkdir -p "$scratch/rtl"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Icarus reads no named assignment pattern of a packed struct. Each such
# pattern is rewritten into a concatenation in a scratch copy, but only
# where its members follow the struct's declared order.
python3 - "$scratch/rtl" rtl/*.sv <<'PYTHON' || fail "RTL could not be prepared for Icarus"
import re
import sys

target = sys.argv[1]
pattern = re.compile(r"'\{(\s*\w+\s*:[^{}]*)\}")
for path in sys.argv[2:]:
    text = open(path).read()
    structs = [re.findall(r"\b(\w+)\s*;", body)
               for body in re.findall(r"struct\s+packed\s*\{(.*?)\}", text, re.S)]

    def concatenate(match):
        members = [part.split(":", 1) for part in match.group(1).split(",")]
        names = [name.strip() for name, _ in members]
        if names not in structs:
            sys.exit(f"{path}: pattern on {', '.join(names)} matches no packed struct in order")
        return "{" + ", ".join(value.strip() for _, value in members) + "}"

    text = pattern.sub(concatenate, text)
    open(f"{target}/{path.split('/')[-1]}", "w").write(text)
PYTHON

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

iverilog -g2012 -s four_state_tb -o "$scratch/four_state.vvp" \
  "$scratch"/rtl/*.sv tb/fakeram_256x128.sv "$harness" > "$scratch/build.log" 2>&1 \
  || { grep -m5 -i error "$scratch/build.log"; fail "Icarus could not build the RTL, see $scratch/build.log"; }

timeout "$time_limit" vvp -n "$scratch/four_state.vvp" "$@" > "$scratch/run.log" 2>&1
status=$?
(( status == 124 )) && fail "simulation passed its $time_limit s limit"

grep '^UNKNOWN ' "$scratch/run.log"
if grep -q '^FOUR STATE PASS' "$scratch/run.log" && (( status == 0 )); then
  grep '^FOUR STATE PASS' "$scratch/run.log" | sed 's/^FOUR STATE /PASS  four-state /'
  exit 0
fi
line=$(grep -m1 '^FOUR STATE FAIL' "$scratch/run.log")
[[ -n $line ]] || line="no verdict line from the harness (exit $status), see $scratch/run.log"
fail "${line#FOUR STATE FAIL: }"
