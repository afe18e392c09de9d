import os
import sys

import pya

# run as: klayout -zz -r tests/faults/drop_cell.py -rd gds=FILE -rd cell=NAME
layout = pya.Layout()
layout.read(gds)
target = layout.cell(cell)
if target is None:
    print(f"drop cell: {gds} has no cell {cell}", file=sys.stderr)
    sys.exit(1)
layout.prune_cell(target.cell_index(), -1)

# replaced, never written in place, so that a link keeps its target
temporary = gds + ".new.gds"
layout.write(temporary)
os.replace(temporary, gds)
print(f"drop cell: {cell} and its placements removed from {gds}")
