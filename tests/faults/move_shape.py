import os
import sys

import pya

# run as: klayout -b -r tests/faults/move_shape.py -rd gds=FILE -rd layer=NUMBER/DATATYPE -rd dx=UM [-rd dy=UM] [-rd cell=NAME]
number, datatype = (int(value) for value in layer.split("/"))
shift_x = float(dx)
shift_y = float(globals().get("dy", 0))
layout = pya.Layout()
layout.read(gds)
if len(layout.top_cells()) != 1:
    print(f"move shape: {gds} must have exactly one top cell", file=sys.stderr)
    sys.exit(1)
index = layout.find_layer(number, datatype)
if index is None:
    print(f"move shape: {gds} has no layer {layer}", file=sys.stderr)
    sys.exit(1)

# placements of each cell in the die
placements = {layout.top_cell().cell_index(): 1}
for parent in layout.each_cell_top_down():
    for instance in layout.cell(parent).each_inst():
        count = placements.get(parent, 0) * instance.cell_inst.size()
        placements[instance.cell_index] = placements.get(instance.cell_index, 0) + count

# The cell placed fewest times is taken unless one is named, so that the fault moves as few flat shapes as
# possible.
if "cell" in globals():
    target = layout.cell(cell)
    if target is None:
        print(f"move shape: {gds} has no cell {cell}", file=sys.stderr)
        sys.exit(1)
else:
    holders = [item for item in layout.each_cell() if not item.shapes(index).is_empty() and placements.get(item.cell_index(), 0)]
    if not holders:
        print(f"move shape: no placed cell of {gds} has shapes on {layer}", file=sys.stderr)
        sys.exit(1)
    target = min(holders, key=lambda item: (placements[item.cell_index()], item.name))
shape = next(iter(target.shapes(index).each()), None)
if shape is None:
    print(f"move shape: {target.name} has no shape on {layer}", file=sys.stderr)
    sys.exit(1)
before = shape.dbbox()
shape.transform(pya.Trans(pya.Vector(round(shift_x / layout.dbu), round(shift_y / layout.dbu))))

# replaced, never written in place, so that a link keeps its target
temporary = gds + ".new.gds"
layout.write(temporary)
os.replace(temporary, gds)
count = placements.get(target.cell_index(), 0)
print(f"move shape: {layer} shape {before} of {target.name} ({count} placements) moved by ({shift_x:g}, {shift_y:g}) um in {gds}")
