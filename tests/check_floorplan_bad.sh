#!/usr/bin/env bash
# ============================================================================
# check_floorplan_bad.sh : the floorplan check fails on bad inputs
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

level=${1:-lane}
case $level in
  lane) targets=flow/orust_lane/floorplan_targets.tcl ;;
  top)  targets=flow/orust_pcs/floorplan_targets.tcl ;;
  *)    echo "FAIL  level must be lane or top, not '$level'"; exit 1 ;;
esac

openroad="openroad -no_init -no_splash -exit"
lane_placed=${LANE_DATABASE:-build/orust_lane/4_1_scan.odb}
top_placed=${TOP_DATABASE:-build/orust_pcs/4_1_scan.odb}
scratch=${SCRATCH:-build/check_floorplan_bad}/$level

if [[ ! -f $lane_placed ]]; then
  echo "FAIL  $lane_placed is not built (make lane-scan)"
  exit 1
fi
if [[ $level == top && ! -f $top_placed ]]; then
  echo "FAIL  $top_placed is not built (make top-scan)"
  exit 1
fi
rm -rf "$scratch"
mkdir -p "$scratch"

passed=0
failed=0

# Runs the check with the level's settings and passes when it exits
# non-zero with a line that matches the pattern.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  env CHECK_SETTINGS=$targets "$@" $openroad scripts/check_floorplan.tcl > "$scratch/$name.log" 2>&1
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

# Writes a changed database with the case's own Tcl, then runs the check
# on it.
expect_failure_on() {
  local name=$1 pattern=$2
  shift 2
  if $openroad "$scratch/$name.tcl" > "$scratch/${name}_make.log" 2>&1; then
    expect_failure "$name" "$pattern" "$@"
  else
    echo "FAIL  $name: the changed database was not written, see $scratch/${name}_make.log"
    failed=$((failed + 1))
  fi
}

# Writes the Tcl that cuts a lane chain at one flop, counted along the chain
# as the scan stage lists it, in a copy of the lane's database
cut_lane_chain() {
  local name=$1 chain=$2 position=$3
  cat > "$scratch/$name.tcl" <<TCL
read_db $lane_placed
set block  [ord::get_db_block]
set report [open build/orust_lane/reports/4_1_scan_chains.rpt]
set lines  [split [read \$report] \n]
close \$report
set first [lsearch -glob \$lines {chain scan_in\[$chain\] *}]
set flop  [\$block findInst [string trim [lindex \$lines [expr {\$first + $position}]]]]
[\$flop findITerm SI] disconnect
write_db $scratch/$name.odb
TCL
}

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

if [[ $level == lane ]]; then
  # North pin moved to the east edge
  cat > "$scratch/east_pin.tcl" <<TCL
read_db $lane_placed
set block [ord::get_db_block]
set dbu   [expr {double([\$block getDbUnitsPerMicron])}]
set die   [\$block getDieArea]
place_pin -pin_name eb_valid -layer M4 -pin_size {0.2 0.024} -force_to_die_boundary \\
  -location [list [expr {[\$die xMax] / \$dbu}] [expr {[\$die yMax] / \$dbu / 2}]]
write_db $scratch/east_pin.odb
TCL
  expect_failure_on east_pin '^FAIL +pin sides .*eb_valid east, wants north' \
    CHECK_DATABASE=$scratch/east_pin.odb CHECK_CHAINS=0

  # Chain 1 cut at its 300th flop
  cut_lane_chain broken_chain 1 300
  expect_failure_on broken_chain '^FAIL +chain 1 +chain 1 (breaks|forks or breaks) after 29[0-9] flops' \
    CHECK_DATABASE=$scratch/broken_chain.odb

  # A plain flop named among the spares, which only the asynchronous spare
  # flops may be
  cat > "$scratch/plain_spare.tcl" <<TCL
read_db $lane_placed
set block [ord::get_db_block]
set clock [[[\$block findInst spare_flop_0] findITerm CLK] getNet]
set flop  [odb::dbInst_create \$block [[ord::get_db] findMaster DFFASRHQNx1_ASAP7_75t_L] spare_flop_plain]
[\$flop findITerm CLK] connect \$clock
write_db $scratch/plain_spare.odb
TCL
  expect_failure_on plain_spare '^FAIL +scan flops .*not scan: spare_flop_plain' \
    CHECK_DATABASE=$scratch/plain_spare.odb CHECK_CHAINS=0

  # Utilization the design cannot meet
  expect_failure utilization '^FAIL +utilization ' CHECK_UTILIZATION=75.0 CHECK_CHAINS=0

  # Missing and unreadable databases
  expect_failure missing '^FAIL +database .*not found' CHECK_DATABASE=$scratch/absent.odb

  head -c 65536 "$lane_placed" > "$scratch/truncated.odb"
  expect_failure truncated '^FAIL +database .*could not be read' CHECK_DATABASE=$scratch/truncated.odb
fi

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

if [[ $level == top ]]; then
  # rx_clk0 behind a new buffer, and a lane 0 pin under lane 1. The check
  # must trace rx_clk0 through the buffer to name the pin.
  cat > "$scratch/pin_beside_lane.tcl" <<TCL
source flow/common/session.tcl
read_db $top_placed
read_corner ss
set block [ord::get_db_block]
set dbu   [expr {double([\$block getDbUnitsPerMicron])}]
set port  [\$block findBTerm rx_clk0]
lassign [list [[\$port getBBox] xMin] [[\$port getBBox] yMax]] x y
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net rx_clk0 -buffer_name bad_rx_clk_buffer
foreach inst [\$block getInsts] {
  if {[string match bad_rx_clk_buffer* [\$inst getName]]} {
    \$inst setLocation \$x [expr {\$y + round(1.08 * \$dbu)}]
    \$inst setPlacementStatus PLACED
  }
}
set lane  [[\$block findInst u_lane1] getBBox]
set x     [expr {round(([\$lane xMin] + [\$lane xMax]) / 2.0 / \$dbu / 0.048) * 0.048 + 0.012}]
place_pin -pin_name pipe0_rx_valid -layer M5 -location [list \$x 0.25] -pin_size {0.024 0.5} \\
  -force_to_die_boundary
write_db $scratch/pin_beside_lane.odb
TCL
  expect_failure_on pin_beside_lane '^FAIL +pins under lane .*pipe0_rx_valid at x' \
    CHECK_DATABASE=$scratch/pin_beside_lane.odb CHECK_CHAINS=0

  # A cell 0.5 um east of a mirrored macro, inside its pin-side halo
  cat > "$scratch/halo_cell.tcl" <<TCL
read_db $top_placed
set block [ord::get_db_block]
set dbu   [expr {double([\$block getDbUnitsPerMicron])}]
set macro [\$block findInst u_flit_store.u_bank0_high.u_macro]
set box   [\$macro getBBox]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] getType] eq "CORE" && ![[\$inst getMaster] isBlock]} {
    \$inst setLocation [expr {[\$box xMax] + round(0.5 * \$dbu)}] \\
      [expr {([\$box yMin] + [\$box yMax]) / 2}]
    break
  }
}
write_db $scratch/halo_cell.odb
TCL
  expect_failure_on halo_cell '^FAIL +macro halos .*u_bank0_high.u_macro MY \(east 1\)' \
    CHECK_DATABASE=$scratch/halo_cell.odb CHECK_CHAINS=0

  # Lane chain 0 cut inside the partition, which chains 9, 12, 15 and 18 cross
  cut_lane_chain partition_chain 0 500
  expect_failure_on partition_chain '^FAIL +chain 9 +in the partition, chain 0 .*after 49[0-9] flops' \
    CHECK_DATABASE=$top_placed CHECK_PARTITION_DATABASE=$scratch/partition_chain.odb

  # No partition database
  expect_failure partition_missing "^FAIL +chain 9 +partition database .*not found" \
    CHECK_DATABASE=$top_placed CHECK_PARTITION_DATABASE=$scratch/absent.odb
fi

echo "$passed passed, $failed failed"
(( failed == 0 ))
