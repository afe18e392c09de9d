#!/usr/bin/env bash
# usage: tools/checks/four_state.sh [--netlist FILE] [--patch FILE] [--cycles N] [--seed N]
#   with no netlist the RTL of design.json runs; --patch applies a patch to a copy of rtl/ first
#   SOURCE_ROOT (relative to the project root) holds the rtl/ and tb/ to read instead of this checkout's
#   failing case: tools/checks/four_state.sh --patch tests/cases/four_state_unreset_counter.patch
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=""
patch=""
cycles=20000
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --patch) patch=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "four-state: unknown argument $1" >&2; exit 2 ;;
  esac
done

poppy=${POPPY:-poppy}
. tools/checks/kit_models.sh

# source copy
# runs on a copy keep their logs in a folder named after it, apart from this checkout's
root=$PWD
source_root=$(realpath -m "${SOURCE_ROOT:-.}")
checks=build/ownchecks
if [ "$source_root" != "$root" ]; then
  if [ ! -d "$source_root/rtl" ] || [ ! -d "$source_root/tb" ]; then
    echo "four-state: FAIL, no rtl/ and tb/ in $source_root"
    exit 1
  fi
  checks=$checks/$(realpath -m --relative-to="$(realpath -m build)" "$source_root" | sed 's/[^A-Za-z0-9]\+/_/g; s/^_//')
fi

# design files
if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || { echo "four-state: no netlist $netlist" >&2; exit 1; }
  work=$checks/four_state/netlist
  design=$(realpath "$netlist")
else
  work=$checks/four_state/rtl
  rtl_dir=$source_root/rtl
  if [ -n "$patch" ]; then
    work=$checks/four_state/patched
    rm -rf "$work/rtl"
    mkdir -p "$work"
    cp -r "$source_root/rtl" "$work/rtl"
    patch -s -d "$work" -p1 < "$patch"
    if diff -rq "$source_root/rtl" "$work/rtl" > /dev/null; then
      echo "four-state: FAIL, $patch changes nothing"
      exit 1
    fi
    rtl_dir=$root/$work/rtl
  fi
  design=$(python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))["files"]))' \
    | tr ' ' '\n' | sed "s|^rtl/|$rtl_dir/|")
fi
mkdir -p "$work"
log=$work/run.log

# simulation from unknown flops and memories
# poppy drives each delayed net of a kit cell from its pin when the specify blocks are off, so the clock gate
# and flop models keep their function with -nospecify and need no project model
# The bench includes tb/som_spi_host.sv, and poppy looks for an include in its working folder before any -I
# folder, so it runs in the source root.
# a source copy may carry its own version of the bench
bench=$root/tests/four_state_tb.sv
[ ! -f "$source_root/tests/four_state_tb.sv" ] || bench=$source_root/tests/four_state_tb.sv
set +e
(cd "$source_root" && timeout 1800 $poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --threads 1 \
  --build-threads 2 --seed "$seed" --top four_state_tb +cycles="$cycles" $models $design \
  "$bench") > "$log" 2>&1
status=$?
set -e

grep -E "^four-state:|^FIGURE |rror" "$log" | head -n 30 || true
if [ $status -ne 0 ] || ! grep -q "^four-state: PASS" "$log"; then
  echo "four-state: FAIL (simulator exit $status, log $log)"
  exit 1
fi
