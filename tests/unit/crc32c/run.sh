#!/usr/bin/env bash
# CRC32C unit test in the event simulator and in the Verilator build
# Usage: tests/unit/crc32c/run.sh [SEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
work=${CRC_UNIT_BUILD:-$root/build/crc/unit}
mkdir -p "$work"
cd "$root"

# A run passes only with exit 0 and a summary that reports no failure.
summary_ok() {
  grep -Eq '^[0-9]+ passed, 0 failed$' "$1"
}

status=0

echo "== poppy sim, seed $seed"
if poppy sim -f tests/unit/crc32c/files.f --top crc32c_tb --seed "$seed" > "$work/sim.log" 2>&1 \
    && summary_ok "$work/sim.log"; then
  grep -E 'passed, [0-9]+ failed' "$work/sim.log"
else
  tail -n 20 "$work/sim.log"
  echo "poppy sim: FAILED"
  status=1
fi

echo "== poppy verilate, seed $seed"
if poppy verilate --binary --timing -Wall --top-module crc32c_tb -Mdir "$work/verilate" -j 4 \
      -f tests/unit/crc32c/files.f > "$work/verilate.log" 2>&1 \
    && "$work/verilate/Vcrc32c_tb" +verilator+seed+"$seed" > "$work/verilate_run.log" 2>&1 \
    && summary_ok "$work/verilate_run.log"; then
  grep -E 'passed, [0-9]+ failed' "$work/verilate_run.log"
else
  tail -n 20 "$work/verilate.log" "$work/verilate_run.log" 2>/dev/null || true
  echo "poppy verilate: FAILED"
  status=1
fi

exit $status
