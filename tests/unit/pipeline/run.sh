#!/usr/bin/env bash
# Pipeline smoke test in the event simulator and in the Verilator build,
# then broken copies of the RTL that the test must fail on
# Usage: tests/unit/pipeline/run.sh [SEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
work=${PIPELINE_UNIT_BUILD:-$root/build/rtl/unit}
rm -rf "$work"
mkdir -p "$work"

# PIPELINE_UNIT_RTL names another folder of the RTL, such as the two-lane copy, and
# PIPELINE_UNIT_LANES the FOLD_LANES that the testbench gives the block there. The cell
# models come from the testbench folder beside that RTL, where a patched copy keeps its
# own, unless PIPELINE_UNIT_CELLS names another.
rtl=$(realpath "${PIPELINE_UNIT_RTL:-$root/rtl}")
lanes=${PIPELINE_UNIT_LANES:-1}
cells=$(realpath "${PIPELINE_UNIT_CELLS:-$rtl/../tb/cells}")
cd "$root"

{
  echo "-G FOLD_LANES=$lanes"
  ls "$cells"/*.sv
  sed -e "s|^rtl/|$rtl/|" -e '\|^tb/cells/|d' tests/unit/pipeline/files.f
} > "$work/files.f"

# The simulator command lines live in tools/tools.mk.
tool_command() {
  make -s --no-print-directory -f tools/tools.mk --eval "show: ; @echo \$(call $1,$2,$3,$4)" show
}

# A run passes only with exit 0 and a summary that reports no failure.
summary_ok() {
  grep -Eq '^[0-9]+ beats checked, 0 failed$' "$1"
}

status=0

# Mixed traffic with exit cycles checked against the cost rule, short
# segments with back-pressure, retransmissions and segments out of sequence,
# long segments and small PDUs with exit cycles checked, then the directed
# cases of the context store model and a start at the last valid byte at
# every position
runs=(
  "+pdus=60 +gap=10 +latency"
  "+pdus=60 +gap=0 +segment=8 +stall=10"
  "+pdus=60 +gap=0 +segment=30 +stall=30"
  "+pdus=60 +gap=0 +segment=40 +stall=10 +retransmit=15 +wrong=5 +expected_replay=10"
  "+pdus=60 +gap=0 +min_segment=128 +segment=400 +min_data=200 +latency"
  "+pdus=120 +gap=0 +min_segment=64 +segment=300 +latency"
  "+scenario=p1"
  "+scenario=p2"
  "+scenario=p3"
  "+scenario=p4"
  "+scenario=p5"
  "+scenario=p6"
  "+scenario=p7"
  "+scenario=type_end"
)

simulate=$(tool_command SIMULATE_CMD "$work/files.f" pipeline_tb "$seed")
for index in "${!runs[@]}"; do
  echo "== simulator, seed $seed, ${runs[$index]}"
  if $simulate +seed="$seed" ${runs[$index]} > "$work/sim_$index.log" 2>&1 && summary_ok "$work/sim_$index.log"; then
    grep -E 'beats checked' "$work/sim_$index.log"
  else
    tail -n 20 "$work/sim_$index.log"
    echo "simulator: FAILED"
    status=1
  fi
done

echo "== Verilator build, seed $seed"
if $(tool_command VERILATE_CMD "$work/files.f" pipeline_tb "$work/verilate") > "$work/verilate.log" 2>&1; then
  for index in "${!runs[@]}"; do
    if "$work/verilate/Vpipeline_tb" +verilator+seed+"$seed" +seed="$seed" ${runs[$index]} \
          > "$work/verilate_run_$index.log" 2>&1 && summary_ok "$work/verilate_run_$index.log"; then
      grep -E 'beats checked' "$work/verilate_run_$index.log"
    else
      tail -n 20 "$work/verilate_run_$index.log"
      echo "Verilator build: FAILED"
      status=1
    fi
  done
else
  tail -n 20 "$work/verilate.log"
  echo "Verilator build: FAILED"
  status=1
fi

# Broken copies: name, RTL file, Perl substitution and the run that must fail,
# apart by '#'.
# Each one breaks the rule that its run checks: one more hold cycle per
# charge (exit cycles), no one-beat bubble (P1), a read at a held edge (P2),
# carried residues deaf to commits (P3), a commit that misses the read
# register (P4), a buffer that drains over a read (P5), a load that does not
# wait for the pipeline (P6), a load that also waits for stage 10 (P7) and a
# start at the last valid byte that goes unseen at byte 52.
mutants=(
  "latency#pdu_locator.sv#s/pass_index < charge;/pass_index < charge + 3'(charge != 3'd0);/#+pdus=120 +gap=0 +min_segment=64 +segment=300 +latency"
  "p1#input_stage.sv#s/assign block = \(s1_valid && s1_first && s1_last\) \|\| /assign block = /#+scenario=p1"
  "p2#pdu_locator.sv#s/assign read_valid = advance && /assign read_valid = !stall && /#+scenario=p2"
  "p3#pdu_locator.sv#s/return back_valid && back_queue == queue;/return 1'b0;/#+scenario=p3"
  "p4#context_store.sv#s/assign back_hits_read = .*;/assign back_hits_read = 1'b0;/#+scenario=p4"
  "p5#context_store.sv#s/assign write_enable = !read_here && write_pending;/assign write_enable = write_pending;/; s/assign address = read_here \? read_queue\[7:0\] : write_address;/assign address = write_pending ? write_address : read_queue[7:0];/#+scenario=p5"
  "p6#context_store.sv#s/!load_once && pipeline_empty && /!load_once && /#+scenario=p6"
  "p7#nvme_tx_digest.sv#s/&& !segment_open;/&& !segment_open && !m_axis_tvalid;/#+scenario=p7"
  "type_end#header_table.sv#s/assign type_end\[position\] = /assign type_end[position] = (position == 52) ? 1'b0 : /#+scenario=type_end"
)

for mutant in "${mutants[@]}"; do
  IFS='#' read -r name file expression arguments <<< "$mutant"
  folder="$work/broken_$name"
  mkdir -p "$folder"
  perl -pe "$expression" "$rtl/$file" > "$folder/$file"
  echo "== broken copy $name of $file, $arguments"
  if cmp -s "$rtl/$file" "$folder/$file"; then
    echo "broken copy $name: the substitution changed nothing: FAILED"
    status=1
    continue
  fi
  sed "s#^$rtl/$file\$#$folder/$file#" "$work/files.f" > "$folder/files.f"
  simulate=$(tool_command SIMULATE_CMD "$folder/files.f" pipeline_tb "$seed")
  if $simulate +seed="$seed" $arguments > "$folder/sim.log" 2>&1 && summary_ok "$folder/sim.log"; then
    echo "broken copy $name passed: FAILED"
    status=1
  else
    grep -E 'beats checked|^CASE' "$folder/sim.log" | head -n 2
    echo "fails as it must"
  fi
done

exit $status
