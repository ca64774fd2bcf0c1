#!/usr/bin/env bash
# ============================================================================
# check_floorplan_bad.sh : the floorplan check fails on bad inputs
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

openroad="openroad -no_init -no_splash -exit"
settings=flow/orust_lane/floorplan_targets.tcl
placed=build/orust_lane/4_place.odb
scratch=build/check_floorplan_bad

if [[ ! -f $placed ]]; then
  echo "FAIL  $placed is not built (make lane-place)"
  exit 1
fi
rm -rf "$scratch"
mkdir -p "$scratch"

passed=0
failed=0

# Runs the check with the given settings and passes when it exits non-zero
# with a line that matches the pattern.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  env CHECK_SETTINGS=$settings "$@" $openroad scripts/check_floorplan.tcl > "$scratch/$name.log" 2>&1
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

# ----------------------------------------------------------------------------
# North pin moved to the east edge
# ----------------------------------------------------------------------------

cat > "$scratch/east_pin.tcl" <<'TCL'
read_db build/orust_lane/4_place.odb
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
place_pin -pin_name eb_valid -layer M4 -pin_size {0.2 0.024} -force_to_die_boundary \
  -location [list [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu / 2}]]
write_db build/check_floorplan_bad/east_pin.odb
TCL

if $openroad "$scratch/east_pin.tcl" > "$scratch/east_pin_make.log" 2>&1; then
  expect_failure east_pin '^FAIL +pin sides .*eb_valid east, wants north' \
    CHECK_DATABASE=$scratch/east_pin.odb
else
  echo "FAIL  east_pin: the moved-pin database was not written, see $scratch/east_pin_make.log"
  failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# Utilization the design cannot meet
# ----------------------------------------------------------------------------

expect_failure utilization '^FAIL +utilization ' CHECK_UTILIZATION=75.0

# ----------------------------------------------------------------------------
# Missing and unreadable databases
# ----------------------------------------------------------------------------

expect_failure missing '^FAIL +database .*not found' CHECK_DATABASE=$scratch/absent.odb

head -c 65536 "$placed" > "$scratch/truncated.odb"
expect_failure truncated '^FAIL +database .*could not be read' CHECK_DATABASE=$scratch/truncated.odb

echo "$passed passed, $failed failed"
(( failed == 0 ))
