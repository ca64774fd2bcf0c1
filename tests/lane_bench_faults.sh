#!/usr/bin/env bash
# ============================================================================
# lane_bench_faults.sh : one-line RTL faults that the partition bench must catch
# ============================================================================
#
# Each fault is written into a copy of rtl/ under the output folder (its
# file is a path under rtl/), the partition bench is built on that copy at
# the fault's depths, and every case named for the fault must end in BENCH
# FAIL. The fault's line must hold the old text, so that a moved or edited
# line stops the check instead of testing unchanged RTL. A fault that builds and passes every
# named case, a build that fails, or a missing log fails the check.
#
# Usage: tests/lane_bench_faults.sh OUT_DIR [FAULT_LIST]
# FAULT_LIST defaults to tests/lane_bench_faults.txt, one fault a line:
#   name | file | line | old text | new text | cases
# with the cases as DEPTH:PLUSARGS, separated by spaces. Lines that start
# with # and empty lines are skipped.

set -uo pipefail

out=${1:?usage: lane_bench_faults.sh OUT_DIR [FAULT_LIST]}
list=${2:-tests/lane_bench_faults.txt}
cd "$(dirname "$0")/.."

faults=()
while IFS= read -r entry; do
  [[ -z "$entry" || "$entry" == \#* ]] && continue
  faults+=("$entry")
done < "$list" || { echo "FAIL  fault list $list unreadable"; exit 1; }
if (( ${#faults[@]} == 0 )); then
  echo "FAIL  no faults in $list"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out"
failed=0

for fault in "${faults[@]}"; do
  IFS='|' read -r name file line old new cases <<< "$fault"
  if [[ -z "$name" || -z "$file" || ! "$line" =~ ^[0-9]+$ || -z "$old" || -z "$new" || -z "$cases" ]]; then
    echo "FAIL  unparsed fault line: $fault"
    failed=1
    continue
  fi
  dir=$out/$name
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"

  text=$(sed -n "${line}p" "$file")
  if [[ "$text" != *"$old"* ]]; then
    echo "FAIL  $name: $file line $line does not hold '$old'"
    failed=1
    continue
  fi
  FAULT_LINE=$line FAULT_OLD=$old FAULT_NEW=$new python3 - "$dir/$file" <<'EOF'
import os, sys
path = sys.argv[1]
number = int(os.environ["FAULT_LINE"])
lines = open(path).read().split("\n")
lines[number - 1] = lines[number - 1].replace(os.environ["FAULT_OLD"], os.environ["FAULT_NEW"], 1)
open(path, "w").write("\n".join(lines))
EOF
  if cmp -s "$file" "$dir/$file"; then
    echo "FAIL  $name: fault not written"
    failed=1
    continue
  fi

  rtl=$(make --no-print-directory -s -f Makefile print-lane-bench-rtl | sed "s|rtl/|$dir/rtl/|g")
  make --no-print-directory lane-bench LANE_BENCH="$dir/bench" LANE_BENCH_RTL="$rtl" \
    LANE_BENCH_CASES="$cases" > "$dir/lane_bench.log" 2>&1

  for case in $cases; do
    depth=${case%%:*}
    args=${case#*:}
    if grep -qx "FAIL  EB_DEPTH $depth $args ($dir/bench/logs/.*)" "$dir/lane_bench.log" &&
       [ -f "$dir/bench/logs/$depth-${args//[,=]/-}.log" ] &&
       grep -qx "BENCH FAIL" "$dir/bench/logs/$depth-${args//[,=]/-}.log"; then
      echo "PASS  $name caught by EB_DEPTH $depth $args"
    else
      echo "FAIL  $name not caught by EB_DEPTH $depth $args ($dir/lane_bench.log)"
      failed=1
    fi
  done
done

exit $failed
