import os
import sys

import pya

# run as: klayout -zz -r tests/faults/add_box.py -rd gds=FILE -rd layer=NUMBER/DATATYPE -rd box="X0 Y0 X1 Y1" (um)
number, datatype = (int(value) for value in layer.split("/"))
layout = pya.Layout()
layout.read(gds)
if len(layout.top_cells()) != 1:
    print(f"add box: {gds} must have exactly one top cell", file=sys.stderr)
    sys.exit(1)
x0, y0, x1, y1 = (float(value) for value in box.split())
layout.top_cell().shapes(layout.layer(number, datatype)).insert(pya.DBox(x0, y0, x1, y1))

# replaced, never written in place, so that a link keeps its target
temporary = gds + ".new.gds"
layout.write(temporary)
os.replace(temporary, gds)
print(f"add box: ({box}) um on {layer} of {gds}")
