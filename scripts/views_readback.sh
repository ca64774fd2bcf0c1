#!/usr/bin/env bash
# ============================================================================
# views_readback.sh : one level's hand-off views read back
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

level=${1:?level}
export LEVEL=$level
export VIEWS=${2:-build/$level/views_handoff}
export SCRATCH=${SCRATCH:-build/own_checks/views_readback/$level}
lane_views=${LANE_VIEWS:-build/orust_lane/views_handoff}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
python=${PYTHON_EXE:-python3}

fail() {
  echo "FAIL  views readback $level: $*"
  exit 1
}

# Runs one reader, which passes only when it exits cleanly and prints its
# READBACK line.
read_back() {
  local name=$1
  shift
  "$@" > "$SCRATCH/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -m1 '^READBACK ' "$SCRATCH/$name.log")
  if (( status != 0 )) || [[ -z $line ]]; then
    grep -m1 -E '^FAIL|ERROR|Error' "$SCRATCH/$name.log"
    fail "$name reader stopped (exit $status), see $SCRATCH/$name.log"
  fi
  grep '^READBACK ' "$SCRATCH/$name.log"
}

rm -rf "$SCRATCH"
mkdir -p "$SCRATCH"
sdc_files=()
for mode in func shift; do
  for corner in ss tt ff; do
    sdc_files+=("$VIEWS/$level.$mode.$corner.sdc")
  done
done
export SDC_FILES="${sdc_files[*]}"

for file in $level.gds $level.lef $level.v ${level}_{ss,tt,ff}.lib ${level}_{ss,tt,ff}.spef \
            "${sdc_files[@]#$VIEWS/}"; do
  [[ -s $VIEWS/$file ]] || fail "$VIEWS/$file is missing or empty"
done
for corner in tt ff; do
  cmp -s "$VIEWS/${level}_ss.spef" "$VIEWS/${level}_$corner.spef" \
    || fail "${level}_$corner.spef differs from the SS extraction, which every corner shares"
done

# A chip flow has no sign-off installation, so every SDC in the folder must
# stand alone.
for file in "$VIEWS"/*.sdc; do
  line=$(grep -n -m1 -E '^[[:space:]]*source([[:space:]]|$)' "$file") \
    && fail "$file sources another file at line ${line%%:*}"
  line=$(grep -n -m1 '/opt/signoff' "$file") \
    && fail "$file names /opt/signoff at line ${line%%:*}"
done

# The top reads the partition's views and the flit store macro's.
export MORE_LEFS="" MORE_LIBS=""
yosys_more=""
block_args=()
if [[ $level == orust_pcs ]]; then
  export MORE_LEFS="$kit/lef/fakeram_256x128.lef $lane_views/orust_lane.lef"
  export MORE_LIBS="$kit/lib/NLDM/fakeram_256x128.lib $lane_views/orust_lane_ss.lib"
  yosys_more="read_liberty -lib $kit/lib/NLDM/fakeram_256x128.lib
read_verilog $lane_views/orust_lane.v"
  block_args=(--block orust_lane --allow-empty fakeram_256x128)
fi

# ----------------------------------------------------------------------------
# LEF in OpenROAD, Liberty and netlist with parasitics in OpenSTA
# ----------------------------------------------------------------------------

read_back lef     env READBACK=lef     timeout 600 openroad -no_init -no_splash -threads 4 -exit scripts/views_readback.tcl
read_back liberty env READBACK=liberty timeout 600 sta -no_init -no_splash -exit scripts/views_readback.tcl
read_back netlist env READBACK=netlist timeout 900 sta -no_init -no_splash -threads 4 -exit scripts/views_readback.tcl

# ----------------------------------------------------------------------------
# Netlist in Yosys
# ----------------------------------------------------------------------------

{
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
      echo "read_liberty -lib $(ls $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)"
    done
    echo "read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  done
  echo "$yosys_more"
  echo "read_verilog $VIEWS/$level.v"
  echo "hierarchy -check -top $level"
  echo "tee -o $SCRATCH/yosys_stat.txt stat"
} > "$SCRATCH/netlist.ys"
timeout 600 yosys -q -l "$SCRATCH/yosys.log" -s "$SCRATCH/netlist.ys" > /dev/null 2>&1 \
  || { grep -m1 -i 'error' "$SCRATCH/yosys.log"; fail "Yosys could not read $VIEWS/$level.v, see $SCRATCH/yosys.log"; }

# The level's own module comes last in the statistics.
read -r port_bits scan_flops < <(awk -v top="=== $level ===" '
  $0 == top { own = 1; bits = ""; scan = 0; next }
  /^=== / { own = 0 }
  own && $2 == "port" && $3 == "bits" { bits = $1 }
  own && $2 ~ /^SDFH/ { scan += $1 }
  END { print (bits == "" ? "none" : bits), scan + 0 }' "$SCRATCH/yosys_stat.txt")
[[ $port_bits =~ ^[0-9]+$ ]] || fail "no port count for $level in the Yosys statistics"
(( scan_flops > 0 )) || fail "the netlist holds no scan flip-flop"
echo "READBACK yosys $level: $port_bits port bits, $scan_flops scan flip-flops"

# ----------------------------------------------------------------------------
# GDS in KLayout
# ----------------------------------------------------------------------------

read -r width height < "$SCRATCH/size_lef.txt" || fail "no LEF size"
read_back gds timeout 600 "$python" scripts/views_readback_gds.py "$VIEWS/$level.gds" "$level" \
  --size "$width" "$height" "${block_args[@]}"

# ----------------------------------------------------------------------------
# Pins across the views
# ----------------------------------------------------------------------------

# The LEF and Liberty list the supplies too, and the netlist only signals.
cmp -s "$SCRATCH/ports_lef.txt" "$SCRATCH/ports_liberty.txt" \
  || fail "LEF and Liberty pins differ: $(diff "$SCRATCH/ports_lef.txt" "$SCRATCH/ports_liberty.txt" | grep -m1 '^[<>]')"
grep -v -x -E 'VDD|VSS' "$SCRATCH/ports_lef.txt" > "$SCRATCH/signals_lef.txt"
cmp -s "$SCRATCH/signals_lef.txt" "$SCRATCH/ports_netlist.txt" \
  || fail "LEF and netlist pins differ: $(diff "$SCRATCH/signals_lef.txt" "$SCRATCH/ports_netlist.txt" | grep -m1 '^[<>]')"
(( port_bits == $(wc -l < "$SCRATCH/ports_netlist.txt") )) \
  || fail "Yosys reads $port_bits port bits and OpenSTA $(wc -l < "$SCRATCH/ports_netlist.txt")"

echo "PASS  views readback $level: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS read cleanly, with the same pins"
