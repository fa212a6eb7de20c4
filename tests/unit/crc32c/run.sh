#!/usr/bin/env bash
# CRC32C unit test in the event simulator and in the Verilator build
# Usage: tests/unit/crc32c/run.sh [SEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
work=${CRC_UNIT_BUILD:-$root/build/crc/unit}
mkdir -p "$work"
cd "$root"

# The simulator command lines live in tools/tools.mk.
tool_command() {
  make -s --no-print-directory -f tools/tools.mk --eval "show: ; @echo \$(call $1,$2,$3,$4)" show
}

# A run passes only with exit 0 and a summary that reports no failure.
summary_ok() {
  grep -Eq '^[0-9]+ passed, 0 failed$' "$1"
}

status=0

echo "== event simulator, seed $seed"
if $(tool_command SIMULATE_CMD tests/unit/crc32c/files.f crc32c_tb "$seed") > "$work/sim.log" 2>&1 \
    && summary_ok "$work/sim.log"; then
  grep -E 'passed, [0-9]+ failed' "$work/sim.log"
else
  tail -n 20 "$work/sim.log"
  echo "event simulator: FAILED"
  status=1
fi

echo "== Verilator build, seed $seed"
if $(tool_command VERILATE_CMD tests/unit/crc32c/files.f crc32c_tb "$work/verilate") > "$work/verilate.log" 2>&1 \
    && "$work/verilate/Vcrc32c_tb" +verilator+seed+"$seed" > "$work/verilate_run.log" 2>&1 \
    && summary_ok "$work/verilate_run.log"; then
  grep -E 'passed, [0-9]+ failed' "$work/verilate_run.log"
else
  tail -n 20 "$work/verilate.log" "$work/verilate_run.log" 2>/dev/null || true
  echo "Verilator build: FAILED"
  status=1
fi

exit $status
