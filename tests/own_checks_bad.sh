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
  judge_failure "$name" "$pattern" $?
}

# Runs a check on intact inputs, which must pass.
expect_success() {
  local name=$1
  shift
  if "$@" > "$scratch/$name.log" 2>&1; then
    echo "PASS  $name: $(tail -1 "$scratch/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: intact inputs fail, see $scratch/$name.log"
    failed=$((failed + 1))
  fi
}

# A case started in the background with start_case is judged once it ends.
start_case() {
  local name=$1
  shift
  { "$@" > "$scratch/$name.log" 2>&1; echo $? > "$scratch/$name.status"; } &
}

finish_case() {
  local name=$1 pattern=$2
  local status
  status=$(cat "$scratch/$name.status" 2>/dev/null || echo missing)
  judge_failure "$name" "$pattern" "$status"
}

judge_failure() {
  local name=$1 pattern=$2 status=$3
  local line
  line=$(grep -E -m1 -- "$pattern" "$scratch/$name.log")
  if [[ $status =~ ^[0-9]+$ ]] && (( status != 0 )) && [[ -n $line ]]; then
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

# Parasitics of each level that hold only its clock pin's net, for checks
# that need a SPEF where no layout is routed
for level_net in orust_pcs:core_clk orust_lane:rx_clk; do
  level=${level_net%:*}
  net=${level_net#*:}
  printf '%s\n' '*SPEF "ieee 1481-1999"' "*DESIGN \"$level\"" '*DATE ""' '*VENDOR ""' \
    '*PROGRAM ""' '*VERSION ""' '*DESIGN_FLOW "NAME_SCOPE LOCAL"' '*DIVIDER /' '*DELIMITER :' \
    '*BUS_DELIMITER []' '*T_UNIT 1 NS' '*C_UNIT 1 PF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '' \
    "*D_NET $net 0" '*CONN' "*P $net I" '*END' > "$scratch/clock_only_$level.spef"
done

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
  for corner in ss ff; do
    env DATABASE=$scratch/gray_chain.odb CORNER=$corner SCRATCH=$scratch/gray_chain \
      $openroad scripts/gray_bus_report.tcl > "$scratch/gray_chain_$corner.log" 2>&1
  done
  expect_failure gray_long_bit '^FAIL +write bus (bit 3|spread)' \
    tclsh scripts/gray_bus_table.tcl $scratch/gray_chain/gray_ss.txt $scratch/gray_chain/gray_ff.txt
else
  echo "FAIL  gray_long_bit: the database was not written, see $scratch/gray_chain_make.log"
  failed=$((failed + 1))
fi
expect_failure gray_missing '^FAIL +Gray buses: no lane database' \
  env DATABASE=$scratch/absent.odb SCRATCH=$scratch/gray_absent $openroad scripts/gray_bus_report.tcl

# Bit reports written here, every bit at 100 ps and spread 10 ps, which
# pass intact and fail once a line or a section is damaged.
for corner in ss ff; do
  {
    echo "database build/orust_lane/6_final.odb"
    echo "basis routed"
    echo "corner $corner"
    for bus in write read; do
      echo "bus $bus"
      for bit in 0 1 2 3 4 5; do
        echo "bit $bus $bit u_launch[$bit] u_sync[$bit] 100.0 $((300 + 2 * bit)).0"
      done
    done
    echo "end"
  } > "$scratch/gray_table_$corner.txt"
done
expect_success gray_table_intact tclsh scripts/gray_bus_table.tcl $scratch/gray_table_ss.txt $scratch/gray_table_ff.txt
sed 's/^bit read 2 .*/bit read 2 u_launch[2] u_sync[2] n\/a 304.0/' $scratch/gray_table_ff.txt > $scratch/gray_unparsed_ff.txt
expect_failure gray_unparsed_line '^FAIL +.*line [0-9]+ unparsed: bit read 2' \
  tclsh scripts/gray_bus_table.tcl $scratch/gray_table_ss.txt $scratch/gray_unparsed_ff.txt
sed '/^bus read/,/^bit read 5/d' $scratch/gray_table_ss.txt > $scratch/gray_no_read_ss.txt
expect_failure gray_missing_section "^FAIL +.*no 'bus read' section" \
  tclsh scripts/gray_bus_table.tcl $scratch/gray_no_read_ss.txt $scratch/gray_table_ff.txt
expect_failure gray_missing_corner '^FAIL +report .*gray_absent_ff.txt is missing' \
  tclsh scripts/gray_bus_table.tcl $scratch/gray_table_ss.txt $scratch/gray_absent_ff.txt

# ----------------------------------------------------------------------------
# PIPE pin timing, damaged or without a routed extraction
# ----------------------------------------------------------------------------

# Reports of both corners with every slack positive, which pass intact and
# fail once a slack, a line or a section is damaged.
for corner_slacks in ss:300.0:30.0 ff:420.0:5.0; do
  IFS=: read -r corner setup hold <<< "$corner_slacks"
  printf '%s\n' "database build/orust_lane/6_final.odb" "parasitics build/orust_lane/6_final.spef" \
    "unannotated 0" "corner $corner" "inputs 65 untimed 0" \
    "setup 65 $setup u_input.capture_data[0]/D" "hold 65 $hold u_input.capture_data[1]/D" "end" \
    > "$scratch/pipe_pin_$corner.rpt"
done
pipe_table="tclsh flow/orust_lane/pipe_pin_table.tcl"
expect_success pipe_pin_intact $pipe_table $scratch/pipe_pin_ss.rpt $scratch/pipe_pin_ff.rpt
sed 's/^hold 65 5.0 /hold 65 -2.5 /' $scratch/pipe_pin_ff.rpt > $scratch/pipe_pin_negative_ff.rpt
expect_failure pipe_pin_negative_hold '^FAIL +lane PIPE pin: hold -2.5 ps at FF' \
  $pipe_table $scratch/pipe_pin_ss.rpt $scratch/pipe_pin_negative_ff.rpt
sed 's/^hold 65 5.0 /hold 65 n\/a /' $scratch/pipe_pin_ff.rpt > $scratch/pipe_pin_unparsed_ff.rpt
expect_failure pipe_pin_unparsed_line '^FAIL +lane PIPE pin: .*line [0-9]+ unparsed: hold' \
  $pipe_table $scratch/pipe_pin_ss.rpt $scratch/pipe_pin_unparsed_ff.rpt
sed '/^setup /d' $scratch/pipe_pin_ss.rpt > $scratch/pipe_pin_no_setup_ss.rpt
expect_failure pipe_pin_missing_section "^FAIL +lane PIPE pin: .*no 'setup' section" \
  $pipe_table $scratch/pipe_pin_no_setup_ss.rpt $scratch/pipe_pin_ff.rpt
expect_failure pipe_pin_missing_corner '^FAIL +lane PIPE pin: report .*pipe_pin_absent_ff.rpt is missing' \
  $pipe_table $scratch/pipe_pin_ss.rpt $scratch/pipe_pin_absent_ff.rpt

# The step itself without the final stage's extraction, and with parasitics
# that leave every net but the clock's unannotated
expect_failure pipe_pin_no_extraction '^FAIL +lane PIPE pin: missing spef' \
  env PIPE_PIN_CORNER=ff DATABASE=$lane_database SPEF=$scratch/absent.spef REPORT=$scratch/pipe_pin_absent.rpt \
  $openroad flow/orust_lane/pipe_pin.tcl
for corner in ss ff; do
  env PIPE_PIN_CORNER=$corner DATABASE=$lane_database SPEF=$scratch/clock_only_orust_lane.spef \
    REPORT=$scratch/pipe_pin_clock_only_$corner.rpt $openroad flow/orust_lane/pipe_pin.tcl \
    > "$scratch/pipe_pin_clock_only_$corner.log" 2>&1
done
expect_failure pipe_pin_unannotated '^FAIL +lane PIPE pin: .*pipe_pin_clock_only_ss.rpt: [0-9]+ loaded nets without parasitics' \
  $pipe_table $scratch/pipe_pin_clock_only_ss.rpt $scratch/pipe_pin_clock_only_ff.rpt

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
  python3 - "$scratch/lane.v" "$scratch/swapped_pin.v" "$scratch/stuck_enable.v" "$scratch/reset_enable.v" <<'PYTHON'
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
# SE from the rx reset, which is high in shift, so the chains still shift
# but the flop would take SI in functional mode
reset = re.sub(r"\.SE\([^()]*\)", ".SE(rst_rx_n)", body)
open(sys.argv[4], "w").write(text[:flop.start(2)] + reset + text[flop.end(2):])
PYTHON
  expect_failure scan_swapped_pin '^FAIL +scan shift orust_lane: .*(breaks|forks)' \
    env NETLISTS=$scratch/swapped_pin.v SCRATCH=$scratch/scan_swapped scripts/scan_shift_sim.sh orust_lane
  expect_failure scan_stuck_enable '^FAIL +scan shift orust_lane: .*did not shift' \
    env NETLISTS=$scratch/stuck_enable.v SCRATCH=$scratch/scan_stuck scripts/scan_shift_sim.sh orust_lane
  expect_failure scan_reset_enable '^FAIL +scan enable orust_lane: .*not driven by a buffer or inverter from scan_en' \
    env NETLISTS=$scratch/reset_enable.v SCRATCH=$scratch/scan_reset_enable scripts/scan_shift_sim.sh orust_lane
else
  echo "FAIL  scan: the lane netlist was not written, see $scratch/lane_netlist.log"
  failed=$((failed + 3))
fi

# ----------------------------------------------------------------------------
# Routed wires on a database without routes
# ----------------------------------------------------------------------------

# The routed-wire check of the top's route and repair stages must stop on a
# lane database that lacks the wires of one signal net: on a routed lane
# the first wired net loses its wires; a placed lane has none to begin with.
cat > "$scratch/route_wires.tcl" <<TCL
source flow/orust_pcs/route_checks.tcl
read_db $lane_database
set block [ord::get_db_block]
foreach net [\$block getNets] {
  if {![\$net isSpecial] && [\$net getWire] ne "NULL"} {
    odb::dbWire_destroy [\$net getWire]
    puts "wires removed from [\$net getName]"
    break
  }
}
require_signal_wires \$block
TCL
expect_failure route_wires_missing 'signal nets have no wires' \
  $openroad "$scratch/route_wires.tcl"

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
: > "$scratch/empty.saif"
expect_failure power_empty_activity '^FAIL +idle power: ACTIVITY .* is empty' \
  env ACTIVITY=$scratch/empty.saif TOP_NETLIST=build/orust_pcs/1_synth.v LANE_NETLIST=build/orust_lane/1_synth.v \
  timeout 600 sta -no_init -no_splash -exit scripts/idle_power.tcl

# ----------------------------------------------------------------------------
# Idle power report from damaged power reports and activity
# ----------------------------------------------------------------------------

# Writes the files that the report is built from: the run logs with their
# windows, the power reports of both runs (idle 5 mW and workload 50 mW of
# standard cells) and the idle window's activity at the ports.
power_fixture() {
  local folder=$1
  mkdir -p "$folder"
  echo "POWER WINDOW idle 426.1 ns from 645.0 ns" > "$folder/idle.log"
  echo "POWER WINDOW workload 1000.0 ns from 506.6 ns" > "$folder/workload.log"
  local run total
  for run in idle workload; do
    total=$([[ $run == idle ]] && echo 5.600000e-03 || echo 5.060000e-02)
    printf '%s\n' "CELLS standard 82000 macro 4 physical 250000 lanes 4" "saif        377000" "unannotated 0" \
      > "$folder/power_$run.log"
    printf '%s\n' \
      "Group                    Internal    Switching      Leakage        Total" \
      "                            Power        Power        Power        Power (Watts)" \
      "------------------------------------------------------------------------" \
      "Sequential           1.000000e-03 1.000000e-03 0.000000e+00 2.000000e-03  10.0%" \
      "Combinational        1.000000e-03 1.000000e-03 0.000000e+00 2.000000e-03  10.0%" \
      "Clock                1.000000e-03 0.000000e+00 0.000000e+00 1.000000e-03   5.0%" \
      "Macro                5.000000e-04 0.000000e+00 1.000000e-04 6.000000e-04   3.0%" \
      "Pad                  0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%" \
      "------------------------------------------------------------------------" \
      "Total                3.500000e-03 2.000000e-03 1.000000e-04 $total 100.0%" \
      "                            60.0%        38.0%         2.0%" > "$folder/power_$run.rpt"
  done
  {
    printf '%s\n' "(SAIFILE" "(TIMESCALE 1ps)" "(DURATION 426146)" " (INSTANCE orust_pcs_tb" "  (INSTANCE dut" "   (NET"
    echo "    (core_clk (T0 213073) (T1 213073) (TZ 0) (TX 0) (TB 0) (TC 906))"
    echo "    (apb_clk (T0 213073) (T1 213073) (TZ 0) (TX 0) (TB 0) (TC 85))"
    for lane in 0 1 2 3; do
      echo "    (rx_clk$lane (T0 213073) (T1 213073) (TZ 0) (TX 0) (TB 0) (TC 852))"
      echo "    (pipe${lane}_rx_elec_idle (T0 0) (T1 426146) (TZ 0) (TX 0) (TB 0) (TC 0))"
    done
    printf '%s\n' "   )" "  )" " )" ")"
  } > "$folder/idle_window.saif"
}

power_table() {
  env SCRATCH=$1 TABLE_ONLY=1 REPORT=$1/idle_power.rpt scripts/idle_power.sh
}

power_fixture "$scratch/power_intact"
expect_success power_table_intact power_table "$scratch/power_intact"

power_fixture "$scratch/power_unparsed"
sed -i '/^Clock /a Glitch               1.000000e-04 0.000000e+00 0.000000e+00 1.000000e-04   0.5%' \
  "$scratch/power_unparsed/power_idle.rpt"
expect_failure power_unparsed_line '^FAIL +idle power: .*power_idle.rpt: line [0-9]+ unparsed: Glitch' \
  power_table "$scratch/power_unparsed"

power_fixture "$scratch/power_no_clock_row"
sed -i '/^Clock /d' "$scratch/power_no_clock_row/power_workload.rpt"
expect_failure power_missing_section '^FAIL +idle power: .*power_workload.rpt: no Clock row' \
  power_table "$scratch/power_no_clock_row"

power_fixture "$scratch/power_stopped_clock"
sed -i 's/(rx_clk2 \(.*\)(TC 852))/(rx_clk2 \1(TC 0))/' "$scratch/power_stopped_clock/idle_window.saif"
expect_failure power_stopped_clock '^FAIL +idle power: rx_clk2 runs at 0.0 MHz' \
  power_table "$scratch/power_stopped_clock"

expect_failure flat_missing '^FAIL +flat timing: missing' \
  env LANE_SPEF=$scratch/absent.spef timeout 600 sta -no_init -no_splash -exit scripts/flat_timing.tcl
expect_failure clock_tree_missing '^FAIL +clock tree: missing' \
  env TOP_NETLIST=$scratch/absent.v timeout 600 sta -no_init -no_splash -exit scripts/clock_tree_report.tcl

# ----------------------------------------------------------------------------
# Flat timing with a partition exception removed or unmatched, a register
# unclocked or an endpoint unconstrained
# ----------------------------------------------------------------------------

# The synthesized netlists stand in for the routed ones, with the SPEF of
# the clock pins' nets alone, since crossings need no parasitics.
flat_synthesized=(TOP_NETLIST=build/orust_pcs/1_synth.v LANE_NETLIST=build/orust_lane/1_synth.v
                  TOP_SPEF=$scratch/clock_only_orust_pcs.spef LANE_SPEF=$scratch/clock_only_orust_lane.spef)
flat_timing="timeout 900 sta -no_init -no_splash -exit scripts/flat_timing.tcl"

# Flush request without either exception, flush acknowledge without its
# hold exception in shift mode, where both clocks share one period, and a
# renamed register that leaves the acknowledge exception matching nothing.
# Then one flop of the partition with its clock pin tied low, timed in shift
# mode, and the top's error flags without their output delays, in func mode.
# The five sessions run side by side.
sed '/^# Flush request into rx_clk/,/^set_false_path -hold -from \$request /d' \
  constraints/orust_lane.func.sdc > "$scratch/lane_no_request.sdc"
sed '/^set_false_path -hold -from \$ack /d' constraints/orust_lane.shift.sdc > "$scratch/lane_no_ack_hold.sdc"
sed 's/u_control\.flush_ack\*/u_control.flush_acknowledge*/' \
  constraints/orust_lane.func.sdc > "$scratch/lane_unmatched.sdc"
python3 - build/orust_lane/1_synth.v "$scratch/lane_unclocked.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
flop = re.search(r"DFFHQNx\d_ASAP7_75t_\w+ (\\\S+|\S+)\s*\((.*?)\);", text, re.S)
body = re.sub(r"\.CLK\([^()]*\)", ".CLK(1'b0)", flop.group(2))
open(sys.argv[2], "w").write(text[:flop.start(2)] + body + text[flop.end(2):])
PYTHON
sed '/get_ports err_\*\]$/d' constraints/orust_pcs.func.sdc > "$scratch/top_no_error_delays.sdc"
start_case flat_crossing_unbounded \
  env "${flat_synthesized[@]}" LANE_SDC=$scratch/lane_no_request.sdc MODE=func CORNER=ss $flat_timing
start_case flat_crossing_hold \
  env "${flat_synthesized[@]}" LANE_SDC=$scratch/lane_no_ack_hold.sdc MODE=shift CORNER=ff $flat_timing
start_case flat_exception_unmatched \
  env "${flat_synthesized[@]}" LANE_SDC=$scratch/lane_unmatched.sdc MODE=func CORNER=ss $flat_timing
start_case flat_unclocked_register \
  env "${flat_synthesized[@]}" LANE_NETLIST=$scratch/lane_unclocked.v MODE=shift CORNER=ss $flat_timing
start_case flat_unconstrained_endpoint \
  env "${flat_synthesized[@]}" SDC=$scratch/top_no_error_delays.sdc MODE=func CORNER=ff $flat_timing
wait
finish_case flat_crossing_unbounded \
  '^FAIL +flat timing: func setup .*without an exception, first u_lane[0-3]/u_control\.flush_request.*u_request_sync\.stage1'
finish_case flat_crossing_hold \
  '^FAIL +flat timing: shift hold .*without an exception, first u_lane[0-3]/u_control\.flush_ack.*u_ack_sync\.stage1'
finish_case flat_exception_unmatched \
  '^FAIL +flat timing: .*u_lane0: get_cells u_control\.flush_acknowledge\* matches nothing under u_lane0'
finish_case flat_unclocked_register \
  '^FAIL +flat timing: shift setup at ss, 4 of [0-9]+ registers unclocked, first u_lane[0-3]/'
finish_case flat_unconstrained_endpoint \
  '^FAIL +flat timing: func hold at ff, [0-9]+ unconstrained endpoints, first err_'

# ----------------------------------------------------------------------------
# Bump sources that differ from the configuration
# ----------------------------------------------------------------------------

printf '[power]\nsources.VDD = [["M9", 1.0, 2.0]]\nsources.VSS = [["M9", 3.0, 4.0]]\n' > "$scratch/bumps.toml"
expect_failure power_sources_differ '^FAIL +power sources: .*does not hold' \
  python3 scripts/power_sources.py "$scratch/bumps.toml" signoff/orust_pcs.toml --check

# ----------------------------------------------------------------------------
# Hand-off views, damaged
# ----------------------------------------------------------------------------

# A small block of two cells stands in for a level's views, so that the
# test needs no routed database. Its intact views must read back, and each
# copy with one damage must not.
readback_level=readback_case
readback_cases=tests/cases/readback
readback_good=$scratch/readback_good

# Writes a GDS of one outline box of the given size in um.
write_gds() {
  "${PYTHON_EXE:-python3}" - "$1" "$2" "$3" <<'PYTHON'
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("readback_case")
top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, float(sys.argv[2]), float(sys.argv[3])))
layout.write(sys.argv[1])
PYTHON
}

mkdir -p "$readback_good"
cp $readback_cases/$readback_level.lef $readback_cases/$readback_level.v "$readback_good/"
cp $readback_cases/$readback_level.lib "$readback_good/${readback_level}_ss.lib"
for corner_volts in tt:0.70 ff:0.77; do
  corner=${corner_volts%:*}
  sed -e "s/${readback_level}_ss/${readback_level}_$corner/; s/nom_voltage *: 0.63/nom_voltage : ${corner_volts#*:}/" \
    $readback_cases/$readback_level.lib > "$readback_good/${readback_level}_$corner.lib"
done
for corner in ss tt ff; do
  cp $readback_cases/$readback_level.spef "$readback_good/${readback_level}_$corner.spef"
done
for mode in func shift; do
  for corner in ss tt ff; do
    echo "create_clock -name clock -period 1000 [get_ports clock]" > "$readback_good/$readback_level.$mode.$corner.sdc"
  done
done

# Copies the intact views into a folder of the case's name, applies the
# damage there and reads them back.
damaged_readback() {
  local name=$1 damage=$2
  rm -rf "$scratch/readback_$name"
  cp -r "$readback_good" "$scratch/readback_$name"
  (cd "$scratch/readback_$name" && eval "$damage")
  SCRATCH=$scratch/readback_${name}_run scripts/views_readback.sh $readback_level "$scratch/readback_$name"
}

if write_gds "$readback_good/$readback_level.gds" 2.16 2.16 > "$scratch/readback_gds.log" 2>&1 \
   && damaged_readback intact : > "$scratch/readback_intact.log" 2>&1; then
  echo "PASS  readback_intact: $(tail -1 "$scratch/readback_intact.log")"
  passed=$((passed + 1))
else
  echo "FAIL  readback_intact: intact views do not read back, see $scratch/readback_intact.log"
  failed=$((failed + 1))
fi

level=$readback_level
expect_failure readback_missing_view 'readback_case_tt.lib is missing' \
  damaged_readback missing_view "rm ${level}_tt.lib"
expect_failure readback_lef_cut 'lef reader stopped' \
  damaged_readback lef_cut "head -n 30 $level.lef > cut && mv cut $level.lef"
expect_failure readback_lef_no_supply 'supply pins are' \
  damaged_readback lef_no_supply "sed -i 's/USE POWER/USE SIGNAL/' $level.lef"
expect_failure readback_liberty_syntax 'liberty reader stopped' \
  damaged_readback liberty_syntax "sed -i '\$d' ${level}_tt.lib"
expect_failure readback_liberty_corner 'is not at the FF supply' \
  damaged_readback liberty_corner "sed 's/${level}_ss/${level}_ff/' ${level}_ss.lib > ${level}_ff.lib"
expect_failure readback_netlist_cell 'netlist reader stopped' \
  damaged_readback netlist_cell "sed -i 's/INVx2_ASAP7_75t_R/INVx2_ASAP7_75t_Q/' $level.v"
expect_failure readback_spef_net 'loaded drivers without parasitics' \
  damaged_readback spef_net "sed -i '/^\*D_NET data_q/,/^\*END/d' ${level}_ss.spef && for c in tt ff; do cp ${level}_ss.spef ${level}_\$c.spef; done"
expect_failure readback_spef_corner 'differs from the SS extraction' \
  damaged_readback spef_corner "sed -i 's/^2 data_out 0.15/2 data_out 0.25/' ${level}_ff.spef"
expect_failure readback_gds_cut 'could not be read' \
  damaged_readback gds_cut "head -c 100 $level.gds > cut && mv cut $level.gds"
expect_failure readback_gds_outline 'layout is 2.160 x 1.080 um' \
  damaged_readback gds_outline "write_gds $level.gds 2.16 1.08"
expect_failure readback_pins_differ 'LEF and Liberty pins differ' \
  damaged_readback pins_differ "sed -i 's/\\bdata_out\\b/data_output/' $level.lef"
expect_failure readback_sdc_source "$level.shift.ff.sdc sources another file at line 1" \
  damaged_readback sdc_source "sed -i '1i source /opt/signoff/sdc.tcl' $level.shift.ff.sdc"
expect_failure readback_sdc_signoff "$level.func.tt.sdc names /opt/signoff at line 2" \
  damaged_readback sdc_signoff "echo 'set helper /opt/signoff/sdc.tcl' >> $level.func.tt.sdc"
expect_failure readback_sdc_port 'netlist reader stopped' \
  damaged_readback sdc_port "echo 'set_input_delay -clock clock 100 [get_ports absent]' >> $level.func.ss.sdc"

# ----------------------------------------------------------------------------
# Partition bench faults that the check must not pass
# ----------------------------------------------------------------------------

# (EB_LOW > fill) is the same comparison, so no case of the bench fails; a
# line that does not hold the old text; a line with a field missing
printf '%s\n' 'same_add|rtl/eb_read.sv|117|(fill < EB_LOW)|(EB_LOW > fill)|20:test=skp_low,seed=25' \
  > "$scratch/faults_same.txt"
printf '%s\n' 'moved_add|rtl/eb_read.sv|116|(fill < EB_LOW)|(fill <= EB_LOW)|20:test=skp_low,seed=25' \
  > "$scratch/faults_moved.txt"
printf '%s\n' 'short_add|rtl/eb_read.sv|117|(fill < EB_LOW)|(fill <= EB_LOW)' > "$scratch/faults_short.txt"
expect_failure lane_fault_uncaught '^FAIL +same_add not caught by EB_DEPTH 20' \
  bash tests/lane_bench_faults.sh "$scratch/faults_same" "$scratch/faults_same.txt"
expect_failure lane_fault_moved '^FAIL +moved_add: rtl/eb_read.sv line 116 does not hold' \
  bash tests/lane_bench_faults.sh "$scratch/faults_moved" "$scratch/faults_moved.txt"
expect_failure lane_fault_unparsed '^FAIL +unparsed fault line' \
  bash tests/lane_bench_faults.sh "$scratch/faults_short" "$scratch/faults_short.txt"

# ----------------------------------------------------------------------------
# Reference model read-back of a flit that must be cut short
# ----------------------------------------------------------------------------

# The errors case with pipe_rx_elec_idle cleared outside the held idles, so
# the flit that it marks as discarded arrives whole
expect_failure model_uncut_flit 'flit [0-9]+ is framed wrongly' python3 - <<'EOF'
import sys
sys.path.insert(0, "model")
import generate
import receiver
from link_stream import BIT_IDLE, BIT_SYNC

link = generate.case_errors().link
link.finish()
for cycles in link.cycles:
    for position, cycle in enumerate(cycles):
        if not cycle >> BIT_SYNC & 1:
            cycles[position] = cycle & ~(1 << BIT_IDLE)
receiver.check_streams(link)
EOF

echo "$passed passed, $failed failed"
(( failed == 0 ))
