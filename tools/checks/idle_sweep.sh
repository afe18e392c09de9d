#!/usr/bin/env bash
# usage: tools/checks/idle_sweep.sh [--jobs N] [--limit SECONDS] [PATCH ...]
#   runs the bench's idle_threshold case on a copy of the tree with each patch applied, by default the three
#   sweeps tests/cases/idle_sweep_*.patch, lists for each gap whether the datapath restarted and at which
#   rising edge of adc_clk after the gap it took sample 0, and holds them to the interface's edge counts
#   failing case: tools/checks/idle_sweep.sh tests/cases/idle_sweep_stops.patch tests/cases/idle_flush_seven_slots.patch
set -euo pipefail
cd "$(dirname "$0")/../.."

jobs=3
limit=600
patches=()
while [ $# -gt 0 ]; do
  case $1 in
    --jobs) jobs=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    -*) echo "idle sweep: unknown argument $1" >&2; exit 2 ;;
    *) patches+=("$1"); shift ;;
  esac
done
[ ${#patches[@]} -gt 0 ] || patches=(tests/cases/idle_sweep_stops.patch tests/cases/idle_sweep_resets.patch
  tests/cases/idle_sweep_resets_early_edge.patch)

poppy=${POPPY:-poppy}
. tools/checks/kit_models.sh
for file in $models "${patches[@]}"; do
  [ -s "$file" ] || { echo "idle sweep: FAIL, no file $file"; exit 1; }
done

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# copies
# a sweep patch changes the bench, and a patch of rtl/ alone is applied to the copy of the sweep before it
work=build/ownchecks/idle_sweep
rm -rf "$work"
names=()
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  if ! grep -q '^+++ b/tb/' "$patch" && [ ${#names[@]} -gt 0 ]; then
    name=${names[-1]}
    unset 'names[-1]'
  else
    mkdir -p "$work/$name"
    cp -r rtl tb design.json "$work/$name/"
  fi
  copy=$work/$name
  if ! patch -s -d "$copy" -p1 < "$patch"; then
    echo "idle sweep: FAIL, $patch does not apply"
    exit 1
  fi
  if diff -rq rtl "$copy/rtl" > /dev/null && diff -rq tb "$copy/tb" > /dev/null; then
    echo "idle sweep: FAIL, $patch changes nothing"
    exit 1
  fi
  names+=("$name")
done

run_one() {
  local copy=$work/$1 began
  began=$(date +%s)
  set +e
  # shellcheck disable=SC2086
  (cd "$copy" && timeout "$limit" $poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --threads 1 \
    --build-threads 1 --seed 1 --top som_tb +test=idle_threshold +period_ns=8.695 $models $rtl $bench) \
    > "$copy/run.log" 2>&1
  echo $? > "$copy/status"
  set -e
  echo $(($(date +%s) - began)) > "$copy/seconds"
}

for name in "${names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_one "$name" &
done
wait

# results
# every gap line must read as a restart at an edge or as a stream gone on, and the run must end in its own pass
failed=0
for name in "${names[@]}"; do
  copy=$work/$name
  log=$copy/run.log
  status=$(cat "$copy/status")
  gaps=$(grep -cE '^idle: (stop|adc reset) at [0-9.]+ cycles, ' "$log" || true)
  table=$(sed -n -E \
    -e 's/^idle: (stop|adc reset) at ([0-9.]+) cycles, restart from the pair taken at rising edge ([0-9]+) after the gap$/\1,\2,\3/p' \
    -e 's/^idle: (stop|adc reset) at ([0-9.]+) cycles, no restart, the held pair goes on as sample [0-9]+$/\1,\2,none/p' \
    "$log")
  rows=$(echo -n "$table" | grep -c . || true)
  reason=""
  if [ "$status" -eq 124 ]; then
    reason="time-out after $(cat "$copy/seconds") s"
  elif [ "$gaps" -eq 0 ]; then
    reason="no gap reported (simulator exit $status)"
  elif [ "$rows" -ne "$gaps" ]; then
    reason="$((gaps - rows)) of $gaps gap lines not read"
  elif [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$log"; then
    reason="the run ended with '$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)' (simulator exit $status)"
  fi
  if [ -n "$reason" ]; then
    failed=$((failed + 1))
    echo "idle sweep: $name FAIL, $reason (log $log)"
    grep -E '^FAIL|^BENCH FAIL|rror' "$log" | head -n 6 || true
    continue
  fi
  echo "idle sweep: $name, $gaps gaps, $(cat "$copy/seconds") s"
  if ! echo "$table" | awk -F, -f tools/checks/idle_edges.awk; then
    failed=$((failed + 1))
    echo "idle sweep: $name FAIL, a gap outside the interface's edge counts (log $log)"
  fi
done
if [ $failed -ne 0 ]; then
  echo "idle sweep: FAIL, $failed of ${#names[@]} runs"
  exit 1
fi
echo "idle sweep: PASS, ${#names[@]} runs"
