#!/usr/bin/env bash
# Pipeline smoke test in the event simulator and in the Verilator build
# Usage: tests/unit/pipeline/run.sh [SEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
work=${PIPELINE_UNIT_BUILD:-$root/build/rtl/unit}
mkdir -p "$work"
cd "$root"

# A run passes only with exit 0 and a summary that reports no failure.
summary_ok() {
  grep -Eq '^[0-9]+ beats checked, 0 failed$' "$1"
}

status=0

# Mixed traffic, short segments with back-pressure, retransmissions and
# segments out of sequence, and long segments with the ten-cycle latency
# checked
runs=(
  "+pdus=60 +gap=10"
  "+pdus=60 +gap=0 +segment=8 +stall=10"
  "+pdus=60 +gap=0 +segment=30 +stall=30"
  "+pdus=60 +gap=0 +segment=40 +stall=10 +retransmit=15 +wrong=5 +expected_replay=10"
  "+pdus=60 +gap=0 +min_segment=128 +segment=400 +min_data=200 +latency"
)

for index in "${!runs[@]}"; do
  echo "== poppy sim, seed $seed, ${runs[$index]}"
  if poppy sim -f tests/unit/pipeline/files.f --top pipeline_tb --seed "$seed" +seed="$seed" ${runs[$index]} \
        > "$work/sim_$index.log" 2>&1 && summary_ok "$work/sim_$index.log"; then
    grep -E 'beats checked' "$work/sim_$index.log"
  else
    tail -n 20 "$work/sim_$index.log"
    echo "poppy sim: FAILED"
    status=1
  fi
done

echo "== poppy verilate, seed $seed"
if poppy verilate --binary --timing -Wno-fatal --top-module pipeline_tb -Mdir "$work/verilate" -j 4 \
      -f tests/unit/pipeline/files.f > "$work/verilate.log" 2>&1; then
  for index in "${!runs[@]}"; do
    if "$work/verilate/Vpipeline_tb" +verilator+seed+"$seed" +seed="$seed" ${runs[$index]} \
          > "$work/verilate_run_$index.log" 2>&1 && summary_ok "$work/verilate_run_$index.log"; then
      grep -E 'beats checked' "$work/verilate_run_$index.log"
    else
      tail -n 20 "$work/verilate_run_$index.log"
      echo "poppy verilate: FAILED"
      status=1
    fi
  done
else
  tail -n 20 "$work/verilate.log"
  echo "poppy verilate: FAILED"
  status=1
fi

exit $status
