#!/usr/bin/env bash
# usage: tools/checks/scan_shift.sh [--netlist FILE | --def FILE] [--patch FILE] [--eco-patch FILE] [--seed N]
#   with neither, the netlist is written from the placed layout, build/flow/placed.def
#   --patch applies a text patch to the netlist, --eco-patch names the spare cell patch of a metal-only revision,
#   whose spare flip-flops then belong on the chains
#   SOURCE_ROOT (relative to the project root) names the source copy whose runs keep a work folder of their own
#   failing cases:
#     tools/checks/scan_shift.sh --netlist tests/cases/scan_small.v --patch tests/cases/scan_small_sce_tied.patch
#     tools/checks/scan_shift.sh --netlist tests/cases/scan_small.v --patch tests/cases/scan_small_unbalanced.patch
#     tools/checks/scan_shift.sh --netlist tests/cases/scan_small.v --patch tests/cases/scan_small_gate_test_without_scan_en.patch
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=""
def=build/flow/placed.def
patch=""
eco_patch=""
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --def) def=$2; shift 2 ;;
    --patch) patch=$2; shift 2 ;;
    --eco-patch) eco_patch=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "scan shift: unknown argument $1" >&2; exit 2 ;;
  esac
done

[ -z "$eco_patch" ] || [ -s "$eco_patch" ] || { echo "scan shift: FAIL, no patch $eco_patch"; exit 1; }

poppy=${POPPY:-poppy}

# source copy
# runs on a copy keep their netlist and logs in a folder named after it, apart from this checkout's
source_root=$(realpath -m "${SOURCE_ROOT:-.}")
checks=build/ownchecks
if [ "$source_root" != "$PWD" ]; then
  [ -d "$source_root" ] || { echo "scan shift: FAIL, no source copy $source_root"; exit 1; }
  checks=$checks/$(realpath -m --relative-to="$(realpath -m build)" "$source_root" | sed 's/[^A-Za-z0-9]\+/_/g; s/^_//')
fi
work=$checks/scan
mkdir -p $work
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# netlist from the layout
if [ -z "$netlist" ]; then
  [ -s "$def" ] || { echo "scan shift: no layout $def" >&2; exit 1; }
  netlist=$work/som_chip_scan.v
  rm -f "$netlist"
  DEF_IN=$def NETLIST_OUT=$netlist openroad -exit -no_init -threads 2 scripts/def_to_verilog.tcl > $work/netlist.log 2>&1 \
    || { tail -n 5 $work/netlist.log; echo "scan shift: FAIL, no netlist from $def"; exit 1; }
fi
[ -s "$netlist" ] || { echo "scan shift: no netlist $netlist" >&2; exit 1; }

# an empty patch would leave the good netlist in place, so the copy must differ
if [ -n "$patch" ]; then
  cp "$netlist" $work/patched.v
  patch -s $work/patched.v < "$patch"
  if cmp -s "$netlist" $work/patched.v; then
    echo "scan shift: FAIL, $patch changes nothing"
    exit 1
  fi
  netlist=$work/patched.v
fi

# chains
chain_options=(--plusargs $work/chains.args)
[ -z "$eco_patch" ] || chain_options+=(--patch "$eco_patch")
python3 scripts/scan_chains.py "$netlist" "${chain_options[@]}" | tee $work/chains.txt

# shift
. tools/checks/kit_models.sh
set +e
timeout 1800 $poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --threads 1 --build-threads 2 --seed "$seed" \
  --top scan_shift_tb -f $work/chains.args $models "$netlist" tests/scan_shift_tb.sv > $work/run.log 2>&1
status=$?
set -e

grep -E "^scan shift:|rror" $work/run.log | head -n 40 || true
if [ $status -ne 0 ] || ! grep -q "^scan shift: PASS" $work/run.log; then
  echo "scan shift: FAIL (simulator exit $status, log $work/run.log)"
  exit 1
fi
