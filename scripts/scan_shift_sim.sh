#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh : shift a pattern through every scan chain
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

level=${1:-orust_lane}
scratch=${SCRATCH:-build/own_checks/scan_$level}
time_limit=${TIME_LIMIT:-900}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog

fail() {
  echo "FAIL  scan shift $level: $*"
  exit 1
}

case $level in
  orust_lane) chains=3;  levels="orust_lane" ;;
  orust_pcs)  chains=21; levels="orust_pcs orust_lane" ;;
  *)          fail "level must be orust_lane or orust_pcs" ;;
esac

for tool in openroad python3 iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
cells=(asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
       asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
for file in "${cells[@]}"; do
  [[ -f $models/stdcell/$file ]] || fail "cell model $models/stdcell/$file not found"
done

rm -rf "$scratch"
mkdir -p "$scratch"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# NETLISTS names netlists in place of the levels' latest databases.
netlists=()
if [[ -n ${NETLISTS:-} ]]; then
  for netlist in $NETLISTS; do
    [[ -f $netlist ]] || fail "netlist $netlist not found"
    netlists+=("$netlist")
  done
else
  for part in $levels; do
    cat > "$scratch/write_$part.tcl" <<TCL
source scripts/latest_database.tcl
set database [latest_database $part]
if {\$database eq ""} {
  puts "no stage database under build/$part"
  exit 1
}
puts "database \$database"
read_db \$database
write_verilog $scratch/$part.v
TCL
    openroad -no_init -no_splash -threads 4 -exit "$scratch/write_$part.tcl" > "$scratch/write_$part.log" 2>&1 \
      || fail "netlist of $part could not be written: $(grep -v '^\[' "$scratch/write_$part.log" | tail -1)"
    echo "$part: $(grep -m1 '^database ' "$scratch/write_$part.log" | cut -d' ' -f2)"
    netlists+=("$scratch/$part.v")
  done
fi

# ----------------------------------------------------------------------------
# Chains and harness
# ----------------------------------------------------------------------------

python3 scripts/scan_chains.py --top "$level" --chains $chains --harness "$scratch/scan_shift_tb.sv" "${netlists[@]}" \
  | tee "$scratch/chains.log"
(( PIPESTATUS[0] == 0 )) || { grep -q '^FAIL' "$scratch/chains.log" || fail "chain trace stopped, see $scratch/chains.log"; exit 1; }

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The kit's models carry RVT names alone. Every flavour has the same
# function, so the copies simulated here take the RVT name.
simulated=()
for netlist in "${netlists[@]}"; do
  copy=$scratch/sim_$(basename "$netlist")
  sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$netlist" > "$copy"
  simulated+=("$copy")
done
macros=()
# The flit store macros take the project's own model, which sign-off lists
# for them too; the platform's Verilog model does not build in Icarus.
[[ $level == orust_pcs ]] && macros=(tb/fakeram_256x128.sv)

iverilog -g2012 -s scan_shift_tb -o "$scratch/scan_shift.vvp" "$scratch/scan_shift_tb.sv" "${simulated[@]}" \
  "${macros[@]}" "${cells[@]/#/$models/stdcell/}" > "$scratch/build.log" 2>&1 \
  || { grep -m5 -i error "$scratch/build.log"; fail "Icarus could not build the netlist, see $scratch/build.log"; }

timeout "$time_limit" vvp -n "$scratch/scan_shift.vvp" > "$scratch/run.log" 2>&1
status=$?
(( status == 124 )) && fail "simulation passed its $time_limit s limit"
grep -E '^(chain|CHAIN) ' "$scratch/run.log"

total=$(grep -c '^CHAIN ' "$scratch/run.log")
(( total == $(grep -c '^chain ' "$scratch/chains.log") )) || fail "the harness reported $total chains, see $scratch/run.log"
bad=$(awk '/^CHAIN / && ($10 != 0 || $8 == 0)' "$scratch/run.log" | wc -l)
(( bad == 0 && status == 0 )) || fail "$bad of $total chains did not shift as predicted"
echo "PASS  scan shift $level: $total chains shift as predicted, SDFH inversion included"

# ----------------------------------------------------------------------------
# Scan enables
# ----------------------------------------------------------------------------

# With scan_en at 0 every SE pin must be at 0, so that the chains' wiring is
# out of the function. The shift above cannot see an SE pin that a
# functional signal also drives.
python3 scripts/scan_chains.py --top "$level" --chains $chains --harness /dev/null --enables "${netlists[@]}" \
  | tee "$scratch/enables.log"
(( PIPESTATUS[0] == 0 )) || { grep -q '^FAIL' "$scratch/enables.log" || fail "enable trace stopped, see $scratch/enables.log"; exit 1; }
