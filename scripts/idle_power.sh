#!/usr/bin/env bash
# ============================================================================
# idle_power.sh : idle against workload standard-cell power
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

limit_pct=15
scratch=${SCRATCH:-build/own_checks/power}
report=${REPORT:-build/own_checks/idle_power.rpt}
time_limit=${TIME_LIMIT:-1800}
window_ns=${WINDOW_NS:-1000}

# TABLE_ONLY=1 builds the report again from the power reports and run logs
# already in the scratch folder.
table_only=${TABLE_ONLY:-0}

fail() {
  echo "FAIL  idle power: $*"
  exit 1
}

mkdir -p "$scratch" "$(dirname "$report")"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The routed netlists of both levels with their extracted parasitics
export TOP_NETLIST=${TOP_NETLIST:-build/orust_pcs/6_final.v}
export LANE_NETLIST=${LANE_NETLIST:-build/orust_lane/6_final.v}
export TOP_SPEF=${TOP_SPEF:-build/orust_pcs/6_final.spef}
export LANE_SPEF=${LANE_SPEF:-build/orust_lane/6_final.spef}
if (( ! table_only )); then
  for file in "$TOP_NETLIST" "$LANE_NETLIST" "$TOP_SPEF" "$LANE_SPEF"; do
    [[ -s $file ]] || fail "$file not found, the routed netlists and their parasitics are needed"
  done
  for tool in yosys verilator sta; do
    command -v $tool >/dev/null || fail "$tool not found"
  done
fi

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

if (( ! table_only )); then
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
  yosys -q -l "$scratch/cells.log" -s "$scratch/cells.ys" > /dev/null 2>&1 \
    || fail "cell models could not be written, see $scratch/cells.log"

  # Filler and tap cells of the routed netlists have no pins and no
  # function: each gets an empty module.
  grep -h -o -E '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* ' "$TOP_NETLIST" "$LANE_NETLIST" | sort -u \
    | awk '{print "module " $1 "; endmodule"}' > "$scratch/physical_cells.v"

  # The bench's own files, with tests/power_window.sv bound in to write SAIF
  # over one window of each run. Synthesis names most cells and nets with a
  # leading underscore, which Verilator leaves out of the trace unless told.
  # The C++ is compiled without optimization, which halves the build and
  # costs the two short runs about a minute.
  verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module orust_pcs_tb -j 4 --build-jobs 4 -Mdir "$scratch/obj" -o power_sim \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$scratch/cells_tt.v" "$scratch/physical_cells.v" tests/icg_cells.sv "$TOP_NETLIST" "$LANE_NETLIST" \
    tb/fakeram_256x128.sv tb/orust_pcs_tb.sv tests/power_window.sv > "$scratch/build.log" 2>&1 \
    || { grep -m5 '%Error' "$scratch/build.log"; fail "Verilator could not build the gate-level bench, see $scratch/build.log"; }

  for run in idle workload; do
    rm -f "$scratch/$run.saif" "$scratch/${run}_window.saif"
    timeout "$time_limit" "$scratch/obj/power_sim" +test=$run +power_window=$run +power_file="$scratch/$run.saif" \
      +power_length_ns=$window_ns > "$scratch/$run.log" 2>&1
    status=$?
    (( status == 124 )) && fail "$run run passed its $time_limit s limit"
    line=$(grep -m1 '^POWER WINDOW' "$scratch/$run.log") \
      || fail "$run run closed no power window (exit $status), see $scratch/$run.log"
    [[ -s $scratch/$run.saif ]] || fail "$run run wrote no activity"

    # Activity over the window alone
    length=$(awk '{ print $4 }' <<< "$line")
    awk -v window_ns="$length" -f scripts/saif_window.awk "$scratch/$run.saif" "$scratch/$run.saif" \
      > "$scratch/${run}_window.saif" 2> "$scratch/${run}_window.log" \
      || { cat "$scratch/${run}_window.log"; fail "the $run activity could not be windowed"; }
  done

  # Power at the typical corner, one session a run, both at once
  for run in idle workload; do
    ACTIVITY=$scratch/${run}_window.saif REPORT=$scratch/power_$run.rpt \
      timeout "$time_limit" sta -no_init -no_splash -threads 2 -exit scripts/idle_power.tcl \
      > "$scratch/power_$run.log" 2>&1 &
  done
  stopped=0
  for job in $(jobs -p); do
    wait $job || stopped=1
  done
  for run in idle workload; do
    [[ -s $scratch/power_$run.rpt ]] \
      || { grep -m1 '^FAIL' "$scratch/power_$run.log"; fail "sta stopped on the $run activity, see $scratch/power_$run.log"; }
  done
  (( ! stopped )) || fail "an sta session ended with an error, see $scratch/power_*.log"
fi

# ----------------------------------------------------------------------------
# Report sections
# ----------------------------------------------------------------------------

# Every line of a power report must be a header, a rule, a group row or
# the share row, and each of the six groups must be there. Figures are in
# watts.
parse_power() {
  awk -v file="$1" '
    function bad(text) { print "FAIL  idle power: " file ": " text; failed = 1; exit 1 }
    /^Group +Internal +Switching +Leakage +Total$/ { next }
    /^ +Power +Power +Power +Power \(Watts\)$/ { next }
    /^-+$/ || /^ *$/ { next }
    /^ +[0-9.]+% +[0-9.]+% +[0-9.]+%$/ { next }
    /^(Sequential|Combinational|Clock|Macro|Pad|Total) +[-0-9.e+]+ +[-0-9.e+]+ +[-0-9.e+]+ +[-0-9.e+]+ +[0-9.]+%$/ {
      if ($1 in row) bad("row " $1 " repeated")
      row[$1] = $2 " " $3 " " $4 " " $5
      next
    }
    { bad("line " NR " unparsed: " $0) }
    END {
      if (failed) exit 1
      split("Sequential Combinational Clock Macro Pad Total", groups, " ")
      for (i = 1; i <= 6; i++) if (!(groups[i] in row)) bad("no " groups[i] " row")
      split(row["Total"], total, " ")
      split(row["Macro"], macro, " ")
      printf "%.6e %.6e %.6e %.6e %.6e\n", total[1] - macro[1], total[2] - macro[2], total[3] - macro[3], total[4] - macro[4], macro[4]
    }' "$1"
}

declare -A internal switching leakage cells macro annotated start length
for run in idle workload; do
  [[ -f $scratch/power_$run.rpt ]] || fail "no power report $scratch/power_$run.rpt"
  figures=$(parse_power "$scratch/power_$run.rpt") || { echo "$figures"; fail "the $run power report does not parse"; }
  read -r internal[$run] switching[$run] leakage[$run] cells[$run] macro[$run] <<< "$figures"

  line=$(grep -m1 '^POWER WINDOW' "$scratch/$run.log" 2>/dev/null) || fail "no power window in $scratch/$run.log"
  [[ $line =~ ^POWER\ WINDOW\ $run\ ([0-9.]+)\ ns\ from\ ([0-9.]+)\ ns$ ]] || fail "power window line unparsed: $line"
  length[$run]=${BASH_REMATCH[1]}
  start[$run]=${BASH_REMATCH[2]}

  saif=$(awk '$1 == "saif" { print $2 }' "$scratch/power_$run.log")
  other=$(awk '$1 == "unannotated" { print $2 }' "$scratch/power_$run.log")
  [[ $saif =~ ^[0-9]+$ && $other =~ ^[0-9]+$ ]] || fail "no annotation counts in $scratch/power_$run.log"
  annotated[$run]=$(awk -v a="$saif" -v b="$other" 'BEGIN { printf "%.1f", 100 * a / (a + b) }')

  cell_line=$(grep -m1 '^CELLS ' "$scratch/power_$run.log") || fail "no cell counts in $scratch/power_$run.log"
done
read -r _ _ standard_cells _ macro_cells _ physical_cells _ lane_count <<< "$cell_line"

# The SAIF must show every lane in electrical idle and every clock running
# through the idle window.
clocks=""
if [[ -f $scratch/idle_window.saif ]]; then
  clocks=$(awk '
    /^  \(INSTANCE dut$/ { dut = 1; next }
    dut && /^   \(INSTANCE / { exit }
    /^\(DURATION / { gsub(/[()]/, ""); window = $2 }
    dut && $1 ~ /^\((core_clk|apb_clk|rx_clk[0-3]|pipe[0-3]_rx_elec_idle)$/ {
      name = substr($1, 2); t1 = $5; tc = $13
      gsub(/\)/, "", t1); gsub(/\)/, "", tc)
      if (name ~ /clk/) printf "%s %.1f\n", name, tc / 2 / (window / 1e6)
      else printf "%s %.3f\n", name, t1 / window
    }' "$scratch/idle_window.saif")
fi
(( $(wc -l <<< "$clocks") == 10 )) || fail "the idle activity does not show all six clocks and four idle inputs"
while read -r name value; do
  case $name in
    core_clk) nominal=1062.7 ;;
    rx_clk*)  nominal=1000.0 ;;
    apb_clk)  nominal=100.0 ;;
    *)        nominal="" ;;
  esac
  if [[ -n $nominal ]]; then
    awk -v f="$value" -v n="$nominal" 'BEGIN { exit !(f >= 0.95 * n) }' \
      || fail "$name runs at $value MHz in the idle window, not at its $nominal MHz"
  else
    awk -v share="$value" 'BEGIN { exit !(share >= 0.999) }' \
      || fail "$name is high for only $value of the idle window"
  fi
done <<< "$clocks"

share=$(awk -v idle="${cells[idle]}" -v full="${cells[workload]}" 'BEGIN { if (full <= 0) exit 1; printf "%.1f", 100 * idle / full }') \
  || fail "workload power is not positive"

# ----------------------------------------------------------------------------
# Sign-off's power figure
# ----------------------------------------------------------------------------

# Sign-off's figure is taken from its last runs of both levels, so that the
# two can be told apart. Without those runs the section says so.
signoff_text=$(python3 - <<'PYTHON'
import json
import pathlib
import tomllib

top = pathlib.Path("build/signoff/orust_pcs/report.json")
lane = pathlib.Path("build/signoff/orust_lane/report.json")
if not top.exists() or not lane.exists():
    print("No sign-off run of both levels stands under build/signoff, so there is no figure to compare.")
    raise SystemExit
figures = json.loads(top.read_text())["figures"]
lane_mw = json.loads(lane.read_text())["figures"]["power_mw"]
macro_mw = tomllib.loads(pathlib.Path("signoff/orust_pcs.limits.toml").read_text())["power"]["macro_mw"]["fakeram_256x128"]
total = figures["power_mw"]
outside = figures["macro_power_mw"]
top_cells = total - outside
lanes = 4 * lane_mw
liberty_macros = outside - lanes - 4 * macro_mw
rows = [
    ("top standard cells, own run", top_cells),
    ("four partitions at their own run's figure", lanes),
    ("four flit store macros, Liberty", liberty_macros),
    (f"four flit store macros, {macro_mw:g} mW each added", 4 * macro_mw),
    ("total", total),
]
print(f"Sign-off's power is {total:.2f} mW at TT, over its own workload run of {figures['workload_ns']:.1f} ns,")
print("from reset to the end of the run. Its parts are:")
for name, value in rows:
    print(f"  {name:<44} {value:8.2f} mW")
print(f"Its standard cells, top and partitions, draw {top_cells + lanes:.2f} mW.")
PYTHON
) || fail "sign-off's figures could not be read"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

mw() { awk -v watts="$1" 'BEGIN { printf "%.3f", watts * 1000 }'; }

{
  echo "Idle power of orust_pcs with its four orust_lane partitions"
  echo
  echo "1 Basis"
  echo
  echo "  netlists    $TOP_NETLIST and $LANE_NETLIST ($lane_count instances)"
  echo "  parasitics  $TOP_SPEF, and $LANE_SPEF on each partition"
  echo "  corner      TT, 0.70 V, 25 C, the kit's typical Liberty"
  echo "  cells       $standard_cells standard cells of the top and the partitions count in both runs"
  echo "  left out    $macro_cells flit store macros in both runs, and $physical_cells filler and tap cells without power"
  echo "  activity    zero-delay gate-level simulation (Verilator), SAIF over each window, glitches not counted"
  echo
  echo "2 Windows"
  echo
  printf '  %-9s %10s %10s  %s\n' run start_ns length_ns condition
  printf '  %-9s %10s %10s  %s\n' idle "${start[idle]}" "${length[idle]}" \
    "every lane in electrical idle, every clock running, from 50 ns after idle entry to idle exit"
  printf '  %-9s %10s %10s  %s\n' workload "${start[workload]}" "${length[workload]}" \
    "the testbench's workload, from its first cycle in RUN"
  echo
  echo "  Clocks and idle inputs in the idle window:"
  while read -r name value; do
    if [[ $name == *clk* ]]; then
      printf '    %-20s %8s MHz\n' "$name" "$value"
    else
      printf '    %-20s %8s of the window high\n' "$name" "$value"
    fi
  done <<< "$clocks"
  echo
  echo "3 Power"
  echo
  printf '  %-9s %12s %12s %12s %12s %14s %12s\n' run internal_mW switching_mW leakage_mW cells_mW macros_out_mW annotated_%
  for run in idle workload; do
    printf '  %-9s %12s %12s %12s %12s %14s %12s\n' $run "$(mw "${internal[$run]}")" "$(mw "${switching[$run]}")" \
      "$(mw "${leakage[$run]}")" "$(mw "${cells[$run]}")" "$(mw "${macro[$run]}")" "${annotated[$run]}"
  done
  echo
  echo "  Idle standard-cell power is $share % of the workload's, against at most $limit_pct %."
  echo
  echo "4 Sign-off's power figure"
  echo
  echo "$signoff_text" | sed 's/^/  /'
  echo "  The share above counts standard cells alone, over one window of each run. Sign-off's"
  echo "  figure averages its whole workload run from reset on, with each partition at its own"
  echo "  run's figure, and adds the macros."
  echo
  if awk -v share="$share" -v limit=$limit_pct 'BEGIN { exit !(share <= limit) }'; then
    echo "PASS  idle power: idle is $share % of workload, at most $limit_pct %"
  else
    echo "FAIL  idle power: idle is $share % of workload, above $limit_pct %"
  fi
} > "$report"
cat "$report"
tail -1 "$report" | grep -q '^PASS'
