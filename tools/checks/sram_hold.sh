#!/usr/bin/env bash
# usage: tools/checks/sram_hold.sh [--model FILE] [--seed N]
#   simulates the delay line memories of FFT stages 1 to 3 with the kit's models and checks that each output
#   holds the data of the last read through writes, BIST accesses, reset cycles and a stopped clock
#   --model takes FILE in place of the kit's 64x64 model
#   failing case: tools/checks/sram_hold.sh --model tests/cases/sram_64x64_write_through.sv
set -euo pipefail
cd "$(dirname "$0")/../.."

model=""
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --model) model=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "sram-hold: unknown argument $1" >&2; exit 2 ;;
  esac
done

poppy=${POPPY:-poppy}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
work=build/ownchecks/sram_hold/kit
if [ -n "$model" ]; then
  models="$models $model"
  work=build/ownchecks/sram_hold/model
else
  models="$models $kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
fi
for file in $models rtl/sram_256x32.sv rtl/sram_64x64.sv tests/sram_hold_tb.sv; do
  [ -s "$file" ] || { echo "sram-hold: FAIL, no file $file"; exit 1; }
done
mkdir -p "$work"
log=$work/run.log

set +e
# shellcheck disable=SC2086
timeout 300 $poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --threads 1 --build-threads 2 --seed "$seed" \
  --cache "$work/cache" --top sram_hold_tb +seed="$seed" $models rtl/sram_256x32.sv rtl/sram_64x64.sv \
  tests/sram_hold_tb.sv > "$log" 2>&1
status=$?
set -e

grep -E "^sram-hold:|rror" "$log" | head -n 20 || true
if [ $status -eq 124 ]; then
  echo "sram-hold: FAIL, time-out (log $log)"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^sram-hold: PASS" "$log" || grep -q "^sram-hold: FAIL" "$log"; then
  echo "sram-hold: FAIL (simulator exit $status, log $log)"
  exit 1
fi
