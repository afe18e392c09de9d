#!/usr/bin/env bash
# usage: tools/checks/mbist_stuck.sh NETLIST [--case FILE] [--out DIR]
#   runs the bench's memory test on NETLIST with the kit's memory models, where every macro must pass, and with
#   one cell of one macro stuck (tests/cases/sram_512x16_stuck.sv), where that macro alone must fail at that address
#   --case FILE: the plusargs of the stuck run, by default the cell of the max-hold memory given below
#   SOURCE_ROOT (relative to the project root) holds the tb/ to read instead of this checkout's
#   failing case: tools/checks/mbist_stuck.sh NETLIST --case tests/cases/mbist_stuck_other_macro.args
set -euo pipefail
cd "$(dirname "$0")/../.."

[ $# -ge 1 ] || { echo "mbist: usage: $0 NETLIST [--case FILE] [--out DIR]" >&2; exit 2; }
netlist=$1
shift
stuck_args="+stuck_instance=u_spectral.u_maxhold. +stuck_macro=8 +stuck_address=165"

# source copy
# runs on a copy keep their logs and caches in a folder named after it, apart from this checkout's
source_root=$(realpath -m "${SOURCE_ROOT:-.}")
checks=build/ownchecks
if [ "$source_root" != "$PWD" ]; then
  [ -d "$source_root/tb" ] || { echo "mbist: FAIL, no tb/ in $source_root"; exit 1; }
  checks=$checks/$(realpath -m --relative-to="$(realpath -m build)" "$source_root" | sed 's/[^A-Za-z0-9]\+/_/g; s/^_//')
fi
out_dir=$checks/mbist

while [ $# -gt 0 ]; do
  case $1 in
    --case) stuck_args=$(cat "$2"); shift 2 ;;
    --out) out_dir=$2; shift 2 ;;
    *) echo "mbist: unknown argument $1" >&2; exit 2 ;;
  esac
done
[ -s "$netlist" ] || { echo "mbist: FAIL no netlist $netlist"; exit 1; }
poppy=${POPPY:-poppy}
mkdir -p "$out_dir"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_io/verilog/sg13g2_io.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
kit_memories=""
stuck_memories="tests/cases/sram_512x16_stuck.sv"
for size in 512x32 512x64 512x16 256x32 256x64 64x64; do
  kit_memories="$kit_memories $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
  [ "$size" = 512x16 ] || stuck_memories="$stuck_memories $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done
bench=""
for file in som_spi_host som_adc_driver som_port_monitor som_tb; do
  bench="$bench $source_root/tb/$file.sv"
done

# The packages are compiled ahead of the models because the stuck model imports som_check_pkg.
packages=""
for file in som_model_pkg som_stim_pkg som_check_pkg; do
  packages="$packages $source_root/tb/$file.sv"
done

# both runs side by side, one simulation thread and one build thread each
run() {
  local name=$1 memories=$2
  shift 2
  timeout 3600 $poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --threads 1 --build-threads 1 --seed 1 \
    --cache "$out_dir/cache_$name" --top som_tb $packages $cells $memories "$netlist" $bench "$@" \
    > "$out_dir/$name.log" 2>&1
}
set +e
run mbist "$kit_memories" +test=mbist &
kit_run=$!
# shellcheck disable=SC2086
run mbist_stuck "$stuck_memories" +test=mbist_stuck $stuck_args &
stuck_run=$!
wait $kit_run
kit_status=$?
wait $stuck_run
stuck_status=$?
set -e

status=0
for name in mbist mbist_stuck; do
  log=$out_dir/$name.log
  echo "== $name ($log)"
  grep -E '^(stuck at 0|BIST_RESULT|FAIL|MISMATCH|summary|BENCH)' "$log" | head -n 20 || true
  if ! grep -qx 'BENCH PASS' "$log"; then
    status=1
  fi
done
if [ "$kit_status" -ne 0 ] || [ "$stuck_status" -ne 0 ]; then
  echo "mbist: simulator exit $kit_status (kit models), $stuck_status (stuck cell)"
  status=1
fi
if [ $status -eq 0 ]; then
  echo "mbist: PASS, every macro passes with the kit's models, and only the stuck macro fails with its own"
else
  echo "mbist: FAIL"
fi
exit $status
