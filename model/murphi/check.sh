#!/bin/sh
# Run one Murphi model, with constants changed if asked, and judge its result.
# usage: check.sh NAME MODEL EXPECTED [CONSTANT=VALUE ...]
# EXPECTED is "pass", or the messages of the properties of which one must
# fail, separated by "|". The search runs on several threads, so the
# property that fails first can differ between runs.
set -eu

name=$1
model=$2
expected=$3
shift 3
build=${MODEL_BUILD:-build/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

# a run that stops early is recorded as failed
mkdir -p "$build"
trap 'echo "$name: FAIL, could not run" | tee -a "$build/summary.txt"' EXIT

# model source with the chosen constants
source="$build/$name.m"
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : " "$source"; then
    echo "$name: no constant $constant in $model" >&2
    exit 1
  fi
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source"
done

# verifier
rumur --quiet --threads "$threads" --deadlock-detection stuck \
  --output "$build/$name.c" "$source"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# run
start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
found=$(sed -n '/error trace for the error/{n;n;p;q}' "$build/$name.log" | sed 's/^[[:space:]]*//')

# verdict
if [ "$status" -eq 124 ]; then
  verdict="FAIL, cut off after $limit s"
elif [ "$expected" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    verdict=PASS
  else
    verdict="FAIL, ${found:-verifier exit $status}"
  fi
else
  verdict="FAIL, expected \"$expected\" but got: ${found:-no error}"
  if [ "$status" -ne 0 ]; then
    remaining=$expected
    while [ -n "$remaining" ]; do
      message=${remaining%%|*}
      case $remaining in
        *"|"*) remaining=${remaining#*|} ;;
        *) remaining= ;;
      esac
      if printf '%s\n' "$found" | grep -qF "$message"; then
        verdict="PASS, fails as expected: $message"
        break
      fi
    done
  fi
fi

trap - EXIT
line="$name: $verdict (${states:-?} states, $seconds s)"
echo "$line" | tee -a "$build/summary.txt"
case $verdict in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
