import sys
import time

import pya


def fail(message):
    # klayout ends with status 0 on sys.exit with a message, so the message and status are given separately
    print(f"metal_fill: {message}", file=sys.stderr)
    sys.exit(1)


started = time.time()
layout = pya.Layout()
layout.read(input)
if len(layout.top_cells()) != 1:
    fail(f"{input} must have exactly one top cell")
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# kit layers
front_end = [layer(number, datatype) for number, datatype in
             ((1, 0), (1, 20), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21))]
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
upper_metals = [layer(number) for number in (10, 30, 50, 67, 126, 134)]
edge_seal = layer(39)
passiv = layer(9)

# cell outlines
# a cell with front-end layers or a bond pad (standard cells, SRAMs, pads) keeps Activ and GatPoly fill off its
# outline. Every such cell also keeps metal fill off its outline on each metal layer that it draws, and its metal is
# not read, which saves most of the run time. Filler cells, whose Metal1 is only their two rails across the whole
# cell, are the exception: their rails are read like wiring, so that Metal1 fill can go between them. Via cells, the
# router's fill cell and the seal ring are not cells in this sense.
outline_device = pya.Region()
outline_metal = {name: pya.Region() for name in metals}
device_cells = set()
blocking_cells = set()
drawn_metals = {}
for instance in top.each_inst():
    cell = instance.cell
    index = cell.cell_index()
    if index not in drawn_metals:
        is_device = any(not cell.bbox(shapes).empty() for shapes in front_end) or not cell.bbox(passiv).empty()
        if is_device and cell.bbox(edge_seal).empty():
            device_cells.add(index)
            if any(not cell.bbox(shapes).empty() for shapes in upper_metals):
                blocking_cells.add(index)
            else:
                metal1 = pya.Region(cell.begin_shapes_rec(layer(8)))
                if metal1.with_bbox_width(cell.bbox(layer(8)).width(), True).count():
                    blocking_cells.add(index)
        drawn = [name for name, number in metals.items() if not cell.bbox(layer(number)).empty()]
        drawn_metals[index] = drawn if index in blocking_cells else []
    if index in device_cells:
        outline_device.insert(instance.bbox())
    for name in drawn_metals[index]:
        outline_metal[name].insert(instance.bbox())

# fill boundary
# 5 um inside the seal ring's inner edge, which also keeps Activ 4.9 um away from it (Seal.b)
seal = pya.Region(top.begin_shapes_rec(edge_seal)).merged()
if seal.is_empty():
    fail("no seal ring (EdgeSeal 39/0) in the layout, so there is no fill boundary")
inside = seal.holes().sized(-um(5.0))

# tiles
tile = 378.0
processor = pya.TilingProcessor()
processor.dbu = dbu
processor.threads = int(globals().get("threads", 4))
processor.tile_size(tile, tile)
processor.tile_origin(0.0, 0.0)
processor.tile_border(6.0, 6.0)

# A window in microns (x0 y0 x1 y1) limits the fill to the tiles over it, so that a test need not fill the whole
# die. The tiles cover the frame grown by the tile border, so the frame is set 7 um inside the window.
if "window" in globals():
    x0, y0, x1, y1 = (float(value) for value in window.split())
    processor.tile_origin(x0, y0)
    processor.frame = pya.DBox(x0 + 7.0, y0 + 7.0, x1 - 7.0, y1 - 7.0)
processor.input("inside", inside)
results = {}


def receive(name):
    results[name] = pya.Region()
    processor.output(name, results[name])


# candidate grids
# every grid starts 0.3 um off the die origin and keeps to the 5 nm grid. A shape is placed only where it lies
# wholly inside its tile less half the fill spacing, so that shapes of neighbouring tiles keep their spacing too.
scratch = layout.insert_layer(pya.LayerInfo())
scratch_cells = []
die = top.bbox()


def grid(name, width, height, pitch_x, pitch_y, offset_x=0.0, offset_y=0.0):
    shape = layout.create_cell(f"{name}_shape")
    shape.shapes(scratch).insert(pya.Box(0, 0, um(width), um(height)))
    array = layout.create_cell(f"{name}_grid")
    start = pya.Vector(um(0.3 + offset_x), um(0.3 + offset_y))
    array.insert(pya.CellInstArray(shape.cell_index(), pya.Trans(start), pya.Vector(um(pitch_x), 0),
                                   pya.Vector(0, um(pitch_y)), die.width() // um(pitch_x) + 1,
                                   die.height() // um(pitch_y) + 1))
    scratch_cells.extend([array, shape])
    processor.input(name, layout, array.cell_index(), scratch)
    return name, um(width) * um(height)


def placement(passes, spacing):
    # a shape fits where cutting it with the free area leaves it whole
    steps = ["var placed = Region.new;", "var free = area;"]
    for step, (name, area) in enumerate(passes):
        steps += [f"var found_{step} = ({name} & free).with_area({area}, {area + 1}, false);",
                  f"placed = placed + found_{step};",
                  f"free = free - found_{step}.sized({um(spacing)});"]
    return "\n".join(steps)


# Activ and GatPoly
# one footprint serves both layers: a GatPoly square over an Activ square 0.3 um smaller on every side (GFil.j asks
# 0.18 um). The cell outlines, grown by 1.5 um, cover every front-end spacing rule of the fill (AFil.c to AFil.i,
# GFil.d to GFil.f), as no front-end shape lies outside a cell. Squares of 4.6 um at 5.4 um pitch, then 1.9 um at
# 2.7 um pitch, keep GatPoly squares 0.8 um apart (GFil.c) and Activ 1.3 um wide at the least (AFil.a1).
own_front_end = pya.Region()
for shapes in front_end:
    own_front_end.insert(top.shapes(shapes))
processor.input("outline", outline_device)
processor.input("own_front_end", own_front_end)
for name, number in (("activ", 1), ("gatpoly", 5)):
    processor.input(f"{name}_fill", layout, top.cell_index(), layer(number, 22))
    processor.input(f"{name}_nofill", layout, top.cell_index(), layer(number, 23))
front_end_passes = [grid("front_end_large", 4.6, 4.6, 5.4, 5.4), grid("front_end_small", 1.9, 1.9, 2.7, 2.7)]
receive("front_end_placed")
processor.queue(f"""
    var keepout = (outline + own_front_end).sized({um(1.5)}) + (activ_fill + gatpoly_fill).sized({um(1.0)})
      + activ_nofill + gatpoly_nofill;
    var area = _tile.sized({-um(0.4)}) & (inside - keepout);
    {placement(front_end_passes, 0.8)}
    _output(front_end_placed, placed);
""")

# metal passes
# 3 um squares at 4.2 um pitch give 51% on an empty layer, below the 60% global and 75% window maxima. Between
# wires, bars of 1 x 2.5 um in both directions and then 1 um squares go where the large squares do not fit, each
# on two grids offset by half a pitch. Fill keeps 0.5 um to drawn metal and to the router's fill (M*Fil.c asks
# 0.42 um), 1 um to TRANS (M*Fil.d), and 0.5 um to other fill (M*Fil.b asks 0.42 um), and it is 1 um wide at the
# least (M*Fil.a1).
passes = [grid("metal_large", 3.0, 3.0, 4.2, 4.2)]
for phase, offset in enumerate((0.0, 0.75)):
    passes.append(grid(f"metal_vertical_{phase}", 1.0, 2.5, 1.5, 3.0, offset, 2 * offset))
for phase, offset in enumerate((0.0, 0.75)):
    passes.append(grid(f"metal_horizontal_{phase}", 2.5, 1.0, 3.0, 1.5, 2 * offset, offset))
for phase, offset in enumerate((0.0, 0.75)):
    passes.append(grid(f"metal_square_{phase}", 1.0, 1.0, 1.5, 1.5, offset, offset))
processor.input("trans", layout, top.cell_index(), layer(26))
processor.input("no_metal_fill", layout, top.cell_index(), layer(160))
for name, number in metals.items():
    wiring = top.begin_shapes_rec(layer(number))
    wiring.unselect_cells(list(blocking_cells))
    processor.input(name, wiring)
    for suffix, datatype in (("fill", 22), ("nofill", 23), ("slit", 24)):
        processor.input(f"{name}_{suffix}", layout, top.cell_index(), layer(number, datatype))
    processor.input(f"{name}_outline", outline_metal[name])
    receive(f"{name}_placed")
    processor.queue(f"""
        var keepout = ({name} + {name}_fill + {name}_outline).sized({um(0.5)}) + trans.sized({um(1.0)})
          + {name}_nofill + {name}_slit + no_metal_fill;
        var area = _tile.sized({-um(0.25)}) & (inside - keepout);
        {placement(passes, 0.5)}
        _output({name}_placed, placed);
    """)

processor.execute("fill")

# shapes into the top cell
layout.delete_layer(scratch)
for cell in scratch_cells:
    cell.delete()
squares = results["front_end_placed"]
top.shapes(layer(5, 22)).insert(squares)
top.shapes(layer(1, 22)).insert(squares.sized(-um(0.3)))
placed = {"Activ and GatPoly": squares.count()}
for name, number in metals.items():
    top.shapes(layer(number, 22)).insert(results[f"{name}_placed"])
    placed[name] = results[f"{name}_placed"].count()
print("metal_fill: shapes placed: " + ", ".join(f"{name} {count}" for name, count in placed.items()))
for name, count in placed.items():
    if count == 0:
        fail(f"no {name} fill placed")

layout.write(output)
print(f"metal_fill: {output} written after {time.time() - started:.0f} s")
