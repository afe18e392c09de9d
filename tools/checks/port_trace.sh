#!/usr/bin/env bash
# usage: tools/checks/port_trace.sh [--patch FILE] [--only NAME] [--base COMMIT] [--jobs N] [--limit SECONDS]
#   failing cases: tools/checks/port_trace.sh --patch tests/cases/trace_channelizer_rounding.patch
#                  tools/checks/port_trace.sh --patch tests/cases/trace_out_data_delay.patch
#                  tools/checks/port_trace.sh --base 1c5aeaa (a base that already reads the new ID)
set -euo pipefail
cd "$(dirname "$0")/../.."

patch=""
only=""
base=25f46a2
jobs=4
limit=600
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    --base) base=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    *) echo "port trace: unknown argument $1" >&2; exit 2 ;;
  esac
done

poppy=${POPPY:-poppy}
chip_id="32'h534F_4D04"

# runs of the cases that the repair of release 2.0 changes at the pins, which must differ from the reference
changed_runs=" test=repairs "
start=$(date +%s)

. tools/checks/kit_models.sh
for file in $models; do
  [ -s "$file" ] || { echo "port trace: FAIL, no model $file"; exit 1; }
done

file_list() {
  python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' "$@"
}

# reference
# a patched tree keeps its runs apart, so that the failing cases can run beside the tree's own
work=build/ownchecks/port_trace${patch:+/$(basename "$patch" .patch)}
reference=$work/reference
rm -rf "$reference"
mkdir -p "$reference"
if ! git archive "$base" design.json rtl | tar -x -C "$reference"; then
  echo "port trace: FAIL, commit $base is not in this clone"
  exit 1
fi

# The base reads the ID of release 1.2, which differs on spi_io at every bring-up. Exactly one line may change.
regs=$reference/rtl/control_regs.sv
cp "$regs" "$work/control_regs.base.sv"
sed -i -E "s/^(\s*localparam logic \[31:0\] CHIP_ID = )32'h[0-9A-Fa-f_]+;/\1$chip_id;/" "$regs"
removed=$(diff "$work/control_regs.base.sv" "$regs" | grep -c '^<' || true)
added=$(diff "$regs" "$work/control_regs.base.sv" | grep -c '^<' || true)
if [ "$removed" -ne 1 ] || [ "$added" -ne 1 ] || ! grep -q "CHIP_ID = $chip_id;" "$regs"; then
  echo "port trace: FAIL, the ID edit of the reference changed $removed lines, not one"
  exit 1
fi

# Both chips run in one simulation, so the reference's own modules take a prefix. The kit's cells, pads and
# memories keep their names, and both chips use the same models.
reference_files=$(file_list "$reference/design.json" "$reference")
names=$(sed -n -E 's/^\s*module\s+(\w+).*/\1/p' $reference_files | paste -sd '|')
[ -n "$names" ] || { echo "port trace: FAIL, no modules in the reference"; exit 1; }
sed -i -E "s/\b($names)\b/reference_\1/g" $reference_files
if ! grep -q '^module reference_som_chip\b' "$reference/rtl/som_chip.sv"; then
  echo "port trace: FAIL, the reference has no som_chip"
  exit 1
fi

# tree
tree=$PWD
if [ -n "$patch" ]; then
  [ -s "$patch" ] || { echo "port trace: FAIL, no patch $patch"; exit 1; }
  tree=$PWD/$work/patched
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r rtl design.json "$tree/"
  patch -s -d "$tree" -p1 < "$patch"
  if diff -rq rtl "$tree/rtl" > /dev/null; then
    echo "port trace: FAIL, $patch changes nothing"
    exit 1
  fi
fi
tree_files=$(file_list "$tree/design.json" "$tree")

# runs
# each run of the bench, then the directed cases
runs=$work/runs
rm -rf "$runs"
mkdir -p "$runs"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$work/runs.txt"
echo "+trace_directed" >> "$work/runs.txt"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

run_one() {
  local plusargs=$1 name top sources began
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ "$plusargs" = "+trace_directed" ]; then
    top=trace_directed_tb
    sources="tests/trace_directed_tb.sv"
  else
    top=som_tb
    sources="$bench tests/trace_bench_bind.sv"
  fi
  began=$(date +%s)
  set +e
  # shellcheck disable=SC2086
  timeout "$limit" $poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --threads 1 --build-threads 1 --seed 1 \
    --top $top $plusargs "+trace_run=$name" +period_ns=8.695 $models $tree_files $reference_files \
    tests/trace_compare.sv $sources > "$runs/$name.log" 2>&1
  echo $? > "$runs/$name.status"
  set -e
  echo $(($(date +%s) - began)) > "$runs/$name.seconds"
}

while read -r plusargs; do
  [ -z "$only" ] || [ "$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')" = "$only" ] || continue
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run_one "$plusargs" &
done < "$work/runs.txt"
wait

# verdict
# Both chips are sampled at the same instants, so their traces have the same length by construction. A run
# passes only when it ended through its own finish with a sample at every clk_core edge and no mismatch.
failed=0
count=0
changed=0
for status_file in "$runs"/*.status; do
  name=$(basename "$status_file" .status)
  log=$runs/$name.log
  status=$(cat "$status_file")
  seconds=$(cat "$runs/$name.seconds")
  count=$((count + 1))
  summary=$(grep -E "^trace: run $name, [0-9]+ samples in [0-9]+ cycles, [0-9]+ mismatches$" "$log" | tail -n 1 || true)
  samples=$(echo "$summary" | sed -n -E 's/.*, ([0-9]+) samples in ([0-9]+) cycles, ([0-9]+) mismatches$/\1/p')
  cycles=$(echo "$summary" | sed -n -E 's/.*, ([0-9]+) samples in ([0-9]+) cycles, ([0-9]+) mismatches$/\2/p')
  mismatches=$(echo "$summary" | sed -n -E 's/.*, ([0-9]+) samples in ([0-9]+) cycles, ([0-9]+) mismatches$/\3/p')
  verdict=$(grep -E '^(BENCH (PASS|FAIL)|trace directed: (PASS|FAIL))' "$log" | tail -n 1 || true)
  reason=""
  if [ "$status" -eq 124 ]; then
    reason="time-out after $seconds s"
  elif [ -z "$summary" ]; then
    reason="no trace summary (simulator exit $status)"
  elif [ "$samples" -eq 0 ]; then
    reason="empty trace"
  elif [ $((samples - 2 * cycles)) -lt -1 ] || [ $((samples - 2 * cycles)) -gt 1 ]; then
    reason="$samples samples for $cycles cycles"
  elif [[ "$changed_runs" == *" $name "* ]] && [ "$mismatches" -eq 0 ]; then
    reason="equal to the reference, so the changed case was not reached"
  elif [[ "$changed_runs" != *" $name "* ]] && [ "$mismatches" -ne 0 ]; then
    reason="$mismatches mismatches"
  elif [ "$status" -ne 0 ] || ! [[ "$verdict" =~ ^(BENCH PASS$|trace\ directed:\ PASS) ]]; then
    reason="the run ended with '${verdict:-no verdict}' (simulator exit $status)"
  fi
  if [ -n "$reason" ]; then
    failed=$((failed + 1))
    echo "port trace: $name FAIL, $reason, $seconds s (log $log)"
    grep -E '^trace: MISMATCH' "$log" | head -n 6 || true
    grep -E '^trace: run .*, by pin|^trace directed: (FAIL|.* never)|^BENCH FAIL|rror' "$log" | head -n 6 || true
  elif [ "$mismatches" -ne 0 ]; then
    changed=$((changed + 1))
    echo "port trace: $name PASS, differs as changed, $mismatches mismatches in $samples samples, $seconds s"
    grep -E '^trace: MISMATCH' "$log" | head -n 1 || true
    grep -E '^trace: run .*, by pin' "$log" | head -n 1 || true
  else
    echo "port trace: $name PASS, $samples samples in $cycles cycles, $seconds s"
    grep -E '^trace directed: case .*, [0-9]+ times$' "$log" || true
  fi
done

seconds=$(($(date +%s) - start))
if [ "$count" -eq 0 ]; then
  echo "port trace: FAIL, no run matched ${only:-the bench}"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "port trace: FAIL, $failed of $count runs differ from the reference ${patch:+with $patch }($seconds s)"
  exit 1
fi
for name in $changed_runs; do
  if [ -z "$only" ] && [ ! -f "$runs/$name.status" ]; then
    echo "port trace: FAIL, no run $name"
    exit 1
  fi
done
echo "port trace: PASS, $((count - changed)) runs equal to the reference at every pin and clk_core edge and $changed" \
  "runs of the changed cases differing from it ${patch:+with $patch }($seconds s)"
