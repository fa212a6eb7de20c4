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

# RING_UNIT_RUNS picks the groups of runs: random, the random traffic and resets at eight
# clock pairs, stale_echo, the directed runs of design review row E2, and drop_report, those
# of row F1, which run only under RING_UNIT_RULES=1.4.
groups=${RING_UNIT_RUNS:-random stale_echo drop_report}
selected() {
  [[ " $groups " == *" $1 "* ]]
}

passed=0
failed=0
missed=0

# A run passes with exit 0 and BENCH PASS as its verdict. RING_UNIT_MISSES lists patterns of
# run names that must fail on this RTL, such as release 1.0's hole of row E2. Such a run counts
# as a listed miss only when it ends in BENCH FAIL, and fails the script when it passes.
read -r -a misses <<< "${RING_UNIT_MISSES:-}"

record() {
  local name=$1 status=$2 log=$3 listed=0 pattern
  for pattern in "${misses[@]}"; do
    [[ $name == $pattern ]] && listed=1
  done
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    if [ "$listed" -eq 1 ]; then
      failed=$((failed + 1))
      echo "FAILED: $name passes but is listed as a miss ($log)"
    else
      passed=$((passed + 1))
    fi
  elif [ "$listed" -eq 1 ] && grep -q '^BENCH FAIL$' "$log" && ! grep -q 'watchdog' "$log"; then
    missed=$((missed + 1))
    echo "listed miss: $name ($log)"
  else
    failed=$((failed + 1))
    echo "FAILED: $name ($log)"
    grep -E '^FAIL|watchdog|Error' "$log" | head -n 5 || tail -n 5 "$log"
  fi
}

# RING_UNIT_RTL names another folder of the ring node's RTL, such as the
# patched copy of release 1.1: the file lists are copied with rtl/ pointing
# there, and a list that includes another one takes its copy. RING_UNIT_CELLS
# adds the models of the kit cells in such a folder's reset synchronizer to
# each list that includes no other.
if [ -n "${RING_UNIT_RTL:-}" ]; then
  for list in files rtl_late files_late files_stale_echo files_drop_report wrappers; do
    sed -e "s|^rtl/|$RING_UNIT_RTL/|" -e "s|^-f tests/unit/ring/|-f $work/|" "tests/unit/ring/$list.f" > "$work/$list.f"
    if ! grep -q '^-f ' "$work/$list.f"; then
      for cell in ${RING_UNIT_CELLS:-}; do
        echo "$cell" >> "$work/$list.f"
      done
    fi
  done
  lists=$work
else
  lists=tests/unit/ring
fi

# RING_UNIT_RULES=1.4 checks RING_DROPPED by release 1.4's rule, in which
# every request taken and not answered is counted but for a load that was
# written. Release 1.2's rule is the default.
rule_args=()
if [ -n "${RING_UNIT_RULES:-}" ]; then
  rule_args=("+count_rule=$RING_UNIT_RULES")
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
  $(tool_command SIMULATE_CMD "$list" "$top" "$seed") "$@" "${rule_args[@]}" > "$log" 2>&1 || status=$?
  record "$name" "$status" "$log"
}

if selected random; then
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
fi

# Directed runs of design review row E2
# rst_n comes twice in quick succession with the clocks near 1:1, and the three crossings that
# resolve late in the Murphi trace L2 do so at every change (main_down to the ring side,
# main_echo and the request toggle to clk). Nothing in these runs is drawn at random.
stale_echo_pairs=("1000 1000" "1000 1100" "1100 1000")
stale_echo_late=+late=u_sync_main_down,u_sync_main_echo,u_sync_request

if selected stale_echo; then
  for pair in "${stale_echo_pairs[@]}"; do
    read -r clk_ps ring_ps <<< "$pair"
    simulate "$lists/files_stale_echo.f" ring_node_stale_echo_tb 1 "sim_stale_echo_${clk_ps}_${ring_ps}" \
      "$stale_echo_late" +clk_ps="$clk_ps" +ring_ps="$ring_ps"
  done
fi

# Directed runs of design review row F1
# ring_rst_n alone, for two ring_clk cycles, drops a held counter read, and a load follows 1 to 12
# cycles after the reset, over 16 phases of ring_clk. The ring reset's synchronizer and the
# three crossings named in the row resolve late at every change. The clocks are the product's,
# because the windows of the specification's outcome table hold only there, and the read has
# been sampled when it is dropped, so only release 1.4's rule counts it.
drop_report_pairs=("1000 5000")
drop_report_late=+late=u_ring_reset,u_sync_ring_echo,u_sync_dropped_echo,u_sync_acknowledge
drop_report=0
if selected drop_report; then
  if [ "${RING_UNIT_RULES:-}" = 1.4 ]; then
    drop_report=1
  else
    echo "drop_report runs left out: they count by release 1.4's rule (RING_UNIT_RULES=1.4)"
  fi
fi

if [ "$drop_report" -eq 1 ]; then
  for pair in "${drop_report_pairs[@]}"; do
    read -r clk_ps ring_ps <<< "$pair"
    simulate "$lists/files_drop_report.f" ring_node_drop_report_tb 1 "sim_drop_report_${clk_ps}_${ring_ps}" \
      "$drop_report_late" +clk_ps="$clk_ps" +ring_ps="$ring_ps"
  done
fi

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
  "$binary" "$@" "${rule_args[@]}" > "$log" 2>&1 || status=$?
  record "$name" "$status" "$log"
}

if selected random; then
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
fi

if selected stale_echo && build "$lists/files_stale_echo.f" ring_node_stale_echo_tb "$work/verilate_stale_echo"; then
  for pair in "${stale_echo_pairs[@]}"; do
    read -r clk_ps ring_ps <<< "$pair"
    execute "$work/verilate_stale_echo/Vring_node_stale_echo_tb" "verilate_stale_echo_${clk_ps}_${ring_ps}" \
      +verilator+rand+reset+2 +verilator+seed+1 "$stale_echo_late" +clk_ps="$clk_ps" +ring_ps="$ring_ps"
  done
fi

if [ "$drop_report" -eq 1 ] && build "$lists/files_drop_report.f" ring_node_drop_report_tb "$work/verilate_drop_report"; then
  for pair in "${drop_report_pairs[@]}"; do
    read -r clk_ps ring_ps <<< "$pair"
    execute "$work/verilate_drop_report/Vring_node_drop_report_tb" "verilate_drop_report_${clk_ps}_${ring_ps}" \
      +verilator+rand+reset+2 +verilator+seed+1 "$drop_report_late" +clk_ps="$clk_ps" +ring_ps="$ring_ps"
  done
fi

echo "$passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ] && [ $((passed + missed)) -gt 0 ]
