#!/usr/bin/env bash
# Ring node and wrapper unit tests in the event simulator and the Verilator build
# Usage: tests/unit/ring/run.sh [SEEDS]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
seeds=${1:-3}
work=${RING_UNIT_BUILD:-$root/build/ring/unit}
rm -rf "$work"
mkdir -p "$work"

# The simulator command lines live in tools/tools.mk.
tool_command() {
  make -s --no-print-directory -f tools/tools.mk --eval "show: ; @echo \$(call $1,$2,$3,$4)" show
}

passed=0
failed=0

# A run passes with exit 0 and BENCH PASS as its verdict.
record() {
  local name=$1 status=$2 log=$3
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED: $name ($log)"
    grep -E '^FAIL|watchdog|Error' "$log" | head -n 5 || tail -n 5 "$log"
  fi
}

# RING_UNIT_RTL names another folder of the ring node's RTL, such as the
# patched copy of release 1.1: the file lists are copied with rtl/ pointing
# there.
if [ -n "${RING_UNIT_RTL:-}" ]; then
  for list in files files_late wrappers; do
    sed "s|^rtl/|$RING_UNIT_RTL/|" "tests/unit/ring/$list.f" > "$work/$list.f"
  done
  lists=$work
else
  lists=tests/unit/ring
fi

# Clock periods in ps, clk then ring_clk: the product's 1 to 5, other ratios
# both ways, and equal periods.
pairs=("1000 5000" "1000 3300" "1000 1700" "1000 12700" "2000 2000" "1300 1000" "3700 1100" "5000 1000")

# Event simulator
# files_late.f swaps in a synchronizer whose first stage may resolve a cycle late.
simulate() {
  local list=$1 top=$2 seed=$3 name=$4
  shift 4
  local log="$work/$name.log"
  local status=0
  $(tool_command SIMULATE_CMD "$list" "$top" "$seed") "$@" > "$log" 2>&1 || status=$?
  record "$name" "$status" "$log"
}

simulate "$lists/wrappers.f" wrappers_tb 1 sim_wrappers
for pair in "${pairs[@]}"; do
  read -r clk_ps ring_ps <<< "$pair"
  for seed in $(seq 1 "$seeds"); do
    for list in files files_late; do
      simulate "$lists/$list.f" ring_node_tb "$seed" "sim_${list}_${clk_ps}_${ring_ps}_$seed" \
        +seed="$seed" +clk_ps="$clk_ps" +ring_ps="$ring_ps"
    done
  done
done

# Verilator build
build() {
  local list=$1 top=$2 folder=$3
  local status=0
  $(tool_command VERILATE_CMD "$list" "$top" "$folder") > "$folder.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    failed=$((failed + 1))
    echo "FAILED: build of $top from $list ($folder.log)"
    tail -n 10 "$folder.log"
    return 1
  fi
}

execute() {
  local binary=$1 name=$2
  shift 2
  local log="$work/$name.log"
  local status=0
  "$binary" "$@" > "$log" 2>&1 || status=$?
  record "$name" "$status" "$log"
}

if build "$lists/wrappers.f" wrappers_tb "$work/verilate_wrappers"; then
  execute "$work/verilate_wrappers/Vwrappers_tb" verilate_wrappers
fi
# Every register starts at random here, and at all ones with the last seed.
for list in files files_late; do
  if build "$lists/$list.f" ring_node_tb "$work/verilate_$list"; then
    for pair in "${pairs[@]}"; do
      read -r clk_ps ring_ps <<< "$pair"
      for seed in $(seq 1 "$seeds"); do
        start=2
        [ "$seed" -eq "$seeds" ] && start=1
        execute "$work/verilate_$list/Vring_node_tb" "verilate_${list}_${clk_ps}_${ring_ps}_$seed" \
          +verilator+rand+reset+"$start" +verilator+seed+"$seed" +seed="$seed" +clk_ps="$clk_ps" +ring_ps="$ring_ps"
      done
    done
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
