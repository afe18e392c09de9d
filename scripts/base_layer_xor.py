import os
import sys
import time

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from base_layers import is_base, kit_layer_names, layer_name

# run as: klayout -b -r scripts/base_layer_xor.py -rd gds=FILE -rd reference=FILE [-rd threads=N] [-rd report=FILE]
if "gds" not in globals() or "reference" not in globals():
    print("base layer xor: give -rd gds=FILE -rd reference=FILE", file=sys.stderr)
    sys.exit(1)
threads = int(globals().get("threads", 4))
report = globals().get("report")


def read_top(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"base layer xor: {path} has {len(tops)} top cells, expected one", file=sys.stderr)
        sys.exit(1)
    return layout, tops[0]


start = time.time()
layout, top = read_top(gds)
reference_layout, reference_top = read_top(reference)
if abs(layout.dbu - reference_layout.dbu) > 1e-9:
    print(f"base layer xor: database units differ ({layout.dbu} and {reference_layout.dbu} um)", file=sys.stderr)
    sys.exit(1)

keys = sorted({(info.layer, info.datatype) for source in (layout, reference_layout) for info in source.layer_infos()})

# one deep XOR per layer, so that each cell is compared once and not at every placement
store = pya.DeepShapeStore()
store.threads = threads
counts = {}
differences = {}
for key in keys:
    first_shapes = top.begin_shapes_rec(layout.layer(*key))
    second_shapes = reference_top.begin_shapes_rec(reference_layout.layer(*key))
    counts[key] = pya.Region(first_shapes).count(), pya.Region(second_shapes).count()
    first = pya.Region(first_shapes, store)
    second = pya.Region(second_shapes, store)
    differences[key] = (first ^ second).count()
    del first, second

# mask list
names = kit_layer_names()
lines = [
    f"base layer xor: {gds} against {reference}, {threads} threads",
    f"{'layer':8} {'name':22} {'class':6} {'shapes':>10} {'reference':>10} {'differing':>10}",
]
changed = []
failed = []
for key in keys:
    name = layer_name(names, *key)
    kind = "base" if is_base(key[0]) else "metal"
    first_count, second_count = counts[key]
    # texts are not compared because no mask carries them
    if first_count == 0 and second_count == 0:
        differing = "texts"
    else:
        differing = differences[key]
        if differing:
            changed.append(name)
            if kind == "base":
                failed.append(name)
    layer = f"{key[0]}/{key[1]}"
    lines.append(f"{layer:8} {name:22} {kind:6} {first_count:>10} {second_count:>10} {differing:>10}")
lines.append(f"compared in {time.time() - start:.0f} s")
changed_text = " ".join(changed) if changed else "none"
if failed:
    lines.append(f"base layers: FAIL {' '.join(failed)}, changed layers: {changed_text}")
else:
    lines.append(f"base layers: PASS, changed layers: {changed_text}")

text = "\n".join(lines) + "\n"
print(text, end="")
if report:
    with open(report, "w") as stream:
        stream.write(text)
sys.exit(1 if failed else 0)
