#!/usr/bin/env bash
# usage: tools/checks/power_activity.sh NETLIST TEST OUT_DIR
#   writes OUT_DIR/TEST.saif, the activity of the bench run +test=TEST over its steady-state window
#   SOURCE_ROOT (relative to the project root) holds the tb/ to read instead of this checkout's
set -euo pipefail
cd "$(dirname "$0")/../.."

[ $# -eq 3 ] || { echo "power activity: usage: $0 NETLIST TEST OUT_DIR" >&2; exit 2; }
netlist=$1
test_name=$2
out_dir=$3
[ -s "$netlist" ] || { echo "power activity: FAIL no netlist $netlist" >&2; exit 1; }
poppy=${POPPY:-poppy}
mkdir -p "$out_dir"

. tools/checks/kit_models.sh

source_root=$(realpath -m "${SOURCE_ROOT:-.}")
[ -d "$source_root/tb" ] || { echo "power activity: FAIL, no tb/ in $source_root" >&2; exit 1; }
bench=""
for file in som_model_pkg som_stim_pkg som_check_pkg som_spi_host som_adc_driver som_port_monitor som_tb; do
  bench="$bench $source_root/tb/$file.sv"
done
simulate() {
  $poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --threads 1 --build-threads 2 --seed 1 \
    --cache "$out_dir/cache_$test_name" --top som_tb "+test=$test_name" $models "$netlist" $bench "$@"
}

# whole run for the window
log=$out_dir/$test_name.run.log
set +e
simulate --status "$out_dir/$test_name.run.status" --status-ended > "$log" 2>&1
status=$?
set -e
from_ns=$(sed -n 's/^FIGURE window_from_ns \([0-9]*\)$/\1/p' "$log" | tail -n 1)
to_ns=$(sed -n 's/^FIGURE window_to_ns \([0-9]*\)$/\1/p' "$log" | tail -n 1)
if [ -z "$from_ns" ] || [ -z "$to_ns" ] || [ "$to_ns" -le "$from_ns" ]; then
  echo "power activity: FAIL $test_name printed no window (simulator exit $status, log $log)"
  exit 1
fi
echo "power activity: $test_name window $from_ns to $to_ns ns, bench says: $(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)"

# windowed run
# the run is cut one nanosecond before the window's end, which the bench prints rounded to the nanosecond, so
# it stops on the time limit and never reaches the bench's verdict
saif=$out_dir/$test_name.saif
rm -f "$saif"
set +e
simulate --activity "$saif" --activity-scope som_tb.dut --activity-from $((from_ns * 1000)) \
  -timeout $((to_ns * 1000 - 1000)) --status "$out_dir/$test_name.window.status" --status-ended \
  > "$out_dir/$test_name.window.log" 2>&1
set -e
if ! grep -q '^timeout' "$out_dir/$test_name.window.status" || [ ! -s "$saif" ]; then
  echo "power activity: FAIL $test_name window run did not reach its end (log $out_dir/$test_name.window.log)"
  exit 1
fi
echo "power activity: $test_name activity in $saif"
