#!/usr/bin/env bash
# ============================================================================
# idle_power.sh : idle against workload standard-cell power
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

limit_pct=15
scratch=${SCRATCH:-build/own_checks/power}
time_limit=${TIME_LIMIT:-1800}
window_ns=${WINDOW_NS:-1000}

fail() {
  echo "FAIL  idle power: $*"
  exit 1
}

for tool in yosys verilator sta; do
  command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$scratch"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The routed netlists with their parasitics once both levels are routed,
# and the synthesized netlists until then.
if [[ -f build/orust_pcs/6_final.v && -f build/orust_lane/6_final.v &&
      -f build/orust_pcs/6_final.spef && -f build/orust_lane/6_final.spef ]]; then
  export TOP_NETLIST=build/orust_pcs/6_final.v  TOP_SPEF=build/orust_pcs/6_final.spef
  export LANE_NETLIST=build/orust_lane/6_final.v LANE_SPEF=build/orust_lane/6_final.spef
  basis="routed netlists with extracted parasitics"
else
  export TOP_NETLIST=${TOP_NETLIST:-build/orust_pcs/1_synth.v}
  export LANE_NETLIST=${LANE_NETLIST:-build/orust_lane/1_synth.v}
  basis="synthesized netlists without parasitics or clock tree, an estimate"
fi
for netlist in "$TOP_NETLIST" "$LANE_NETLIST"; do
  [[ -f $netlist ]] || fail "netlist $netlist not found"
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Functional models come from the kit's typical Liberty. The ICG has none
# there and is modelled in tests/icg_cells.sv.
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
{
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
      echo "read_liberty -ignore_miss_func -ignore_miss_dir $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz)"
    done
    echo "read_liberty -ignore_miss_func -ignore_miss_dir $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
  done
  echo "write_verilog -noattr $scratch/cells_tt.v"
} > "$scratch/cells.ys"
yosys -q -l "$scratch/cells.log" -s "$scratch/cells.ys" > /dev/null 2>&1 || fail "cell models could not be written, see $scratch/cells.log"

# Filler and tap cells of the routed netlists have no pins and no function:
# each gets an empty module.
grep -h -o -E '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* ' "$TOP_NETLIST" "$LANE_NETLIST" | sort -u \
  | awk '{print "module " $1 "; endmodule"}' > "$scratch/physical_cells.v"

# ----------------------------------------------------------------------------
# Gate-level bench with activity dump
# ----------------------------------------------------------------------------

# The bench's own files, with tests/power_window.sv bound in to write SAIF
# over one window of each run.
verilator --binary --timing --trace-saif -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module orust_pcs_tb -j 4 --build-jobs 4 -Mdir "$scratch/obj" -o power_sim \
  "$scratch/cells_tt.v" "$scratch/physical_cells.v" tests/icg_cells.sv "$TOP_NETLIST" "$LANE_NETLIST" \
  tb/fakeram_256x128.sv tb/orust_pcs_tb.sv tests/power_window.sv > "$scratch/build.log" 2>&1 \
  || { grep -m5 '%Error' "$scratch/build.log"; fail "Verilator could not build the gate-level bench, see $scratch/build.log"; }

for run in idle workload; do
  rm -f "$scratch/$run.saif"
  timeout "$time_limit" "$scratch/obj/power_sim" +test=$run +power_window=$run +power_file="$scratch/$run.saif" \
    +power_length_ns=$window_ns > "$scratch/$run.log" 2>&1
  status=$?
  (( status == 124 )) && fail "$run run passed its $time_limit s limit"
  grep -m1 '^POWER WINDOW' "$scratch/$run.log" || fail "$run run closed no power window (exit $status), see $scratch/$run.log"
  [[ -s $scratch/$run.saif ]] || fail "$run run wrote no activity"
done

# ----------------------------------------------------------------------------
# Power at the typical corner
# ----------------------------------------------------------------------------

declare -A power
for run in idle workload; do
  ACTIVITY=$scratch/$run.saif timeout "$time_limit" sta -no_init -no_splash -threads 4 -exit scripts/idle_power.tcl \
    > "$scratch/power_$run.log" 2>&1
  line=$(grep -m1 '^POWER cells' "$scratch/power_$run.log")
  [[ -n $line ]] || { grep -m1 '^FAIL' "$scratch/power_$run.log"; fail "no power figure for the $run run, see $scratch/power_$run.log"; }
  power[$run]=$(awk '{ print $3 }' <<< "$line")
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

share=$(awk -v idle="${power[idle]}" -v full="${power[workload]}" 'BEGIN { if (full <= 0) exit 1; printf "%.1f", 100 * idle / full }') \
  || fail "workload power is not positive"
printf '%-9s %14s\n' run cells_mW
for run in idle workload; do
  printf '%-9s %14.4f\n' $run "$(awk -v watts="${power[$run]}" 'BEGIN { print watts * 1000 }')"
done
annotated=$(awk '/^saif / { saif = $2 } /^unannotated / { other = $2 } END { printf "%d of %d", saif, saif + other }' "$scratch/power_workload.log")
echo "basis: $basis, zero-delay activity from Verilator, TT corner, macros left out"
echo "pins annotated from SAIF: $annotated, the rest propagated by sta"
if awk -v share="$share" -v limit=$limit_pct 'BEGIN { exit !(share <= limit) }'; then
  echo "PASS  idle power: idle is $share % of workload, at most $limit_pct %"
else
  echo "FAIL  idle power: idle is $share % of workload, above $limit_pct %"
  exit 1
fi
