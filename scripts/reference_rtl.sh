#!/usr/bin/env bash
# usage: scripts/reference_rtl.sh OUT [COMMIT]
#   writes the reference into OUT: the RTL files and design.json of commit 25f46a2, the function of release 1.2,
#   with the ID constant of revision 2.1, and OUT/files.txt, the absolute paths of the RTL files in the order of
#   design.json
#   COMMIT replaces 25f46a2, such as 1c5aeaa, whose ID is not that of release 1.2 and must stop the script
set -euo pipefail
out=$(realpath -m "${1:?usage: scripts/reference_rtl.sh OUT}")
cd "$(dirname "$0")/.."

base=${2:-25f46a2}
id_old="32'h534F_4D02"
id_new="32'h534F_4D04"

rm -rf "$out/rtl" "$out/design.json" "$out/files.txt"
mkdir -p "$out/rtl"
git show "$base:design.json" > "$out/design.json"
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$out/design.json")
for file in $files; do
  mkdir -p "$out/$(dirname "$file")"
  git show "$base:$file" > "$out/$file"
done

# ID of revision 2.1
# The edit must hit exactly one line, so that a changed declaration stops the script instead of leaving the old ID.
regs=$out/rtl/control_regs.sv
matches=$(grep -c "localparam logic \[31:0\] CHIP_ID = $id_old;" "$regs" || true)
if [ "$matches" != 1 ]; then
  echo "reference_rtl: $matches lines declare CHIP_ID = $id_old in $regs, expected exactly one" >&2
  exit 1
fi
sed -i "s/\(localparam logic \[31:0\] CHIP_ID = \)$id_old;/\1$id_new;/" "$regs"
changed=$(git show "$base:rtl/control_regs.sv" | diff - "$regs" | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
  echo "reference_rtl: the ID edit changed $changed lines of $regs, expected exactly one" >&2
  exit 1
fi

for file in $files; do
  echo "$out/$file"
done > "$out/files.txt"

echo "reference_rtl: $(wc -w <<< "$files") files of $base in $out, CHIP_ID $id_new"
