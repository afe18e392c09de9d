import pathlib
import sys

import pya


# klayout exits 0 on sys.exit with a message string, so every failure prints its reason and exits 1
def fail(message):
    print(f"seal_ring.py: {message}", file=sys.stderr)
    sys.exit(1)


# arguments
if "die" not in globals() or "output" not in globals():
    fail("call with -rd die='WIDTH HEIGHT' (um) and -rd output=FILE")
try:
    width, height = (float(value) for value in die.split())
except ValueError:
    fail(f"die must be two sizes in um, got '{die}'")

# the kit's seal ring cell, drawn over the whole die so that it lies outside the bond pads
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("the SG13_dev cell library is not loaded; run klayout with -n sg13g2 and the kit's KLAYOUT_PATH")
declaration = library.layout().pcell_declaration("sealring")
if declaration is None:
    fail("the SG13_dev library has no sealring cell")
parameters = declaration.params_as_hash(declaration.get_parameters())
defaults = {name: float(str(parameters[name].default).rstrip("u")) for name in ("edgeBox", "Lmin", "Wmin")}
edge = defaults["edgeBox"]

# l runs along x and w along y, each without the edge box on both sides
length = width - 2 * edge
breadth = height - 2 * edge
if length < defaults["Lmin"] or breadth < defaults["Wmin"]:
    fail(f"die {width} x {height} um is below the seal ring's minimum of "
         f"{defaults['Lmin'] + 2 * edge} x {defaults['Wmin'] + 2 * edge} um")

layout = pya.Layout(True)
layout.dbu = 0.001
top = layout.cell(layout.add_cell("sealring_top"))
ring = layout.add_pcell_variant(library, declaration.id(), {"l": f"{length}u", "w": f"{breadth}u"})
top.insert(pya.CellInstArray(ring, pya.Trans()))

# the kit's cell code only prints its own errors and leaves the cell empty, so its extent is checked
expected = pya.DBox(0, 0, width, height)
if top.bbox() != expected.to_itype(layout.dbu):
    fail(f"the seal ring cell spans {top.dbbox()}, not the die {expected}")

pathlib.Path(output).parent.mkdir(parents=True, exist_ok=True)
layout.write(output)
