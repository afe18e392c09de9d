#!/usr/bin/env bash
# usage: tools/checks/labeler_wrap.sh [--patch FILE] [--case N] [--kit-cells] [--limit SECONDS]
#   runs the labeler alone through the row-number wrap, with records checked against the bench's reference
#   --patch applies a patch to a copy of rtl/ first, --case N runs case N alone
#   --kit-cells takes the kit's clock gate model instead of the faster one in tests/cases (about 11 minutes)
#   --limit ends the simulation after SECONDS, 600 by default and 1800 with the kit's model
#   SOURCE_ROOT (relative to the project root) holds the rtl/ and tb/ to read instead of this checkout's
#   failing case: tools/checks/labeler_wrap.sh --patch tests/cases/labeler_merge_start_compare.patch
set -euo pipefail
cd "$(dirname "$0")/../.."

patch=""
plusargs=""
cases=3
kit_cells=0
limit=600
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch=$2; shift 2 ;;
    --case) plusargs="+case=$2"; cases=1; shift 2 ;;
    --kit-cells) kit_cells=1; limit=1800; shift ;;
    --limit) limit=$2; shift 2 ;;
    *) echo "labeler-wrap: unknown argument $1" >&2; exit 2 ;;
  esac
done

poppy=${POPPY:-poppy}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
if [ $kit_cells -eq 1 ]; then
  models="$models $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
else
  models="$models tests/cases/sg13g2_slgcp_1.sv"
fi
for file in $models; do
  [ -s "$file" ] || { echo "labeler-wrap: FAIL, no model $file"; exit 1; }
done

# source copy
# runs on a copy keep their logs and cache in a folder named after it, apart from this checkout's
source_root=$(realpath -m "${SOURCE_ROOT:-.}")
checks=build/ownchecks
if [ "$source_root" != "$PWD" ]; then
  if [ ! -d "$source_root/rtl" ] || [ ! -d "$source_root/tb" ]; then
    echo "labeler-wrap: FAIL, no rtl/ and tb/ in $source_root"
    exit 1
  fi
  checks=$checks/$(realpath -m --relative-to="$(realpath -m build)" "$source_root" | sed 's/[^A-Za-z0-9]\+/_/g; s/^_//')
fi

# design files
work=$checks/labeler_wrap/rtl
[ $kit_cells -eq 0 ] || work=$checks/labeler_wrap/kit_cells
rtl_dir=$source_root/rtl
if [ -n "$patch" ]; then
  [ -s "$patch" ] || { echo "labeler-wrap: FAIL, no patch $patch"; exit 1; }
  work=$checks/labeler_wrap/patched
  rm -rf "$work/rtl"
  mkdir -p "$work"
  cp -r "$source_root/rtl" "$work/rtl"
  patch -s -d "$work" -p1 < "$patch"
  if diff -rq "$source_root/rtl" "$work/rtl" > /dev/null; then
    echo "labeler-wrap: FAIL, $patch changes nothing"
    exit 1
  fi
  rtl_dir=$work/rtl
fi
design=""
for file in clock_gate sram_512x16 label_entry label_table labeler; do
  design="$design $rtl_dir/$file.sv"
done
mkdir -p "$work"
log=$work/run.log

# the third case scans 65,546 rows of 1,024 cycles each, which the labeler cannot take faster
set +e
start=$(date +%s)
# shellcheck disable=SC2086
timeout $limit $poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --threads 1 --build-threads 2 --seed 1 \
  --cache "$work/cache" --top labeler_wrap_tb $plusargs $models $design "$source_root/tb/som_model_pkg.sv" \
  tests/labeler_wrap_tb.sv > "$log" 2>&1
status=$?
finish=$(date +%s)
set -e

grep -E "^labeler-wrap:|rror" "$log" | head -n 40 || true
summaries=$(grep -c "^labeler-wrap: case [0-9]" "$log" || true)
if [ $status -eq 124 ]; then
  echo "labeler-wrap: FAIL, time-out after $((finish - start)) s (log $log)"
  exit 1
fi
if [ $status -ne 0 ] || [ "$summaries" -ne "$cases" ] || ! grep -q "^labeler-wrap: PASS" "$log" \
  || grep -q "^labeler-wrap: case [0-9].*: FAIL" "$log"; then
  echo "labeler-wrap: FAIL (simulator exit $status, $summaries of $cases cases reported, $((finish - start)) s, log $log)"
  exit 1
fi
echo "labeler-wrap: PASS, $cases cases in $((finish - start)) s"
