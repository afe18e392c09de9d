#!/usr/bin/env bash
# the flow's seal ring step on the die of the final layout
set -euo pipefail
cd "$(dirname "$0")/../.."

def=build/flow/results/ihp-sg13g2/som_chip/base/6_final.def
out=build/faults_seal_ring
mkdir -p $out
die=$(awk '/^DIEAREA/ { print $7 / 1000, $8 / 1000; exit }' $def)
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
export TMPDIR=$(mktemp -d)
klayout -n sg13g2 -zz -r flow/seal_ring.py -rd die="$die" -rd output=$out/sealring.gds
echo "seal ring: $out/sealring.gds for a die of $die um"
