#!/usr/bin/env bash
# usage: tools/checks/sram_hold.sh [--model FILE] [--seed N]
#   simulates one memory of each size with the kit's models and checks that each output holds the data of the
#   last read through writes, BIST accesses, reset cycles and a stopped clock
#   --model takes FILE in place of the kit's model of the module that FILE defines
#   failing cases: tools/checks/sram_hold.sh --model tests/cases/sram_64x64_write_through.sv
#                  tools/checks/sram_hold.sh --model tests/cases/sram_512x32_address_latched.sv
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
sizes="256x32 64x64 512x32 512x64 512x16 256x64"
work=build/ownchecks/sram_hold/kit

replaced=""
if [ -n "$model" ]; then
  [ -s "$model" ] || { echo "sram-hold: FAIL, no file $model"; exit 1; }
  replaced=$(sed -n 's/^module RM_IHPSG13_1P_\([0-9]*x[0-9]*\)_c2_bm_bist\b.*/\1/p' "$model" | head -n 1)
  case " $sizes " in
    *" $replaced "*) ;;
    *) echo "sram-hold: FAIL, $model defines no macro of the sizes $sizes"; exit 1 ;;
  esac
  work=build/ownchecks/sram_hold/model_$replaced
fi

models="$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
wrappers=""
for size in $sizes; do
  if [ "$size" = "$replaced" ]; then
    models="$models $model"
  else
    models="$models $kit/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
  fi
  wrappers="$wrappers rtl/sram_$size.sv"
done
for file in $models $wrappers tests/sram_hold_tb.sv; do
  [ -s "$file" ] || { echo "sram-hold: FAIL, no file $file"; exit 1; }
done
mkdir -p "$work"
log=$work/run.log

set +e
# shellcheck disable=SC2086
timeout 300 $poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --threads 1 --build-threads 2 --seed "$seed" \
  --cache "$work/cache" --top sram_hold_tb +seed="$seed" $models $wrappers tests/sram_hold_tb.sv > "$log" 2>&1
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
