#!/usr/bin/env python3
import argparse
import functools
import hashlib
import os
import re
import sys

import klayout.db as db

from base_layers import is_base, kit_layer_names, layer_name

GENERATOR = "scripts/layer_digest.py"


def read_top(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layer digest: {path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


# The digest is that of the flattened layer, so it follows neither the cell tree nor the order of cells and
# shapes. Each flat shape is hashed with sha256 and weighted by its position, and the weighted hashes are summed
# modulo a prime. Because a shifted shape only multiplies its term, a cell's sum is found once for each
# orientation it is placed in and moved to every placement by one product, instead of hashing every one of the
# 35 million contacts of the die.
PRIME = 2**127 - 1
X_BASE = int.from_bytes(hashlib.sha256(b"x position").digest(), "big") % PRIME
Y_BASE = int.from_bytes(hashlib.sha256(b"y position").digest(), "big") % PRIME
ORIENTATIONS = [db.Trans(code % 4, code >= 4, 0, 0) for code in range(8)]
PRODUCT = [[(outer * inner).rot for inner in ORIENTATIONS] for outer in ORIENTATIONS]


@functools.cache
def x_power(x):
    return pow(X_BASE, x, PRIME)


@functools.cache
def y_power(y):
    return pow(Y_BASE, y, PRIME)


def position_weight(x, y):
    return x_power(x) * y_power(y) % PRIME


@functools.cache
def key_weight(key):
    return int.from_bytes(hashlib.sha256(key.encode()).digest(), "big")


# the text of a box's polygon, without making the polygon
@functools.cache
def box_weight(width, height):
    return key_weight(f"(0,0;0,{height};{width},{height};{width},0)")


def shape_item(shape):
    if shape.is_box():
        return shape.box
    if shape.is_text():
        return shape.text
    polygon = shape.polygon
    if polygon is None:
        sys.exit(f"layer digest: cannot read shape {shape}")
    return polygon


# term of one shape after an orientation about the cell's origin
def item_term(item, orientation):
    item = item.transformed(orientation)
    if isinstance(item, db.Text):
        key = f"text {item.string!r} {item.trans.rot}"
        origin = item.trans.disp
    elif isinstance(item, db.Box) and not item.empty() and item.area() > 0:
        return box_weight(item.width(), item.height()) * position_weight(item.left, item.bottom) % PRIME
    else:
        polygon = db.Polygon(item) if isinstance(item, db.Box) else item
        origin = polygon.point_hull(0)
        key = polygon.moved(-origin.x, -origin.y).to_s()
    return key_weight(key) * position_weight(origin.x, origin.y) % PRIME


def series(step, count):
    if step == 1:
        return count % PRIME
    return (pow(step, count, PRIME) - 1) * pow(step - 1, -1, PRIME) % PRIME


def placement_weight(orientation, array):
    offset = orientation * array.trans.disp
    weight = position_weight(offset.x, offset.y)
    if array.is_regular_array():
        step_a = orientation * array.a
        step_b = orientation * array.b
        weight = weight * series(position_weight(step_a.x, step_a.y), array.na) % PRIME
        weight = weight * series(position_weight(step_b.x, step_b.y), array.nb) % PRIME
    return weight


class Placements:
    def __init__(self, layout):
        self.arrays = {}
        self.sizes = {}
        self.weights = {}
        for cell in layout.each_cell():
            arrays = {}
            for instance in cell.each_inst():
                array = instance.cell_inst
                if array.is_complex() or (array.size() > 1 and not array.is_regular_array()):
                    name = layout.cell(instance.cell_index).name
                    sys.exit(f"layer digest: a placement of {name} in {cell.name} is not a plain array")
                arrays.setdefault((instance.cell_index, array.trans.rot), []).append(array)
            self.arrays[cell.cell_index()] = arrays
            self.sizes[cell.cell_index()] = {group: sum(array.size() for array in group_arrays) for group, group_arrays in arrays.items()}

    def groups(self, parent):
        return self.arrays[parent].keys()

    def size(self, parent, group):
        return self.sizes[parent][group]

    # sum of the position weights of a group's placements, seen in one orientation of the parent
    def weight(self, parent, group, code):
        key = parent, group, code
        if key not in self.weights:
            orientation = ORIENTATIONS[code]
            total = sum(placement_weight(orientation, array) for array in self.arrays[parent][group])
            self.weights[key] = total % PRIME
        return self.weights[key]


def layer_digest(layout, top, index, placements):
    occupied = {cell.cell_index() for cell in layout.each_cell() if not cell.bbox(index).empty()}

    # orientations of each cell, top down
    needed = {top.cell_index(): {0}}
    for parent in layout.each_cell_top_down():
        if parent not in needed:
            continue
        for child, rotation in placements.groups(parent):
            if child in occupied:
                needed.setdefault(child, set()).update(PRODUCT[outer][rotation] for outer in needed[parent])

    # sums and counts, bottom up
    sums = {}
    counts = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in needed:
            continue
        items = [shape_item(shape) for shape in layout.cell(cell_index).shapes(index).each()]
        groups = [group for group in placements.groups(cell_index) if group[0] in occupied]
        counts[cell_index] = len(items) + sum(counts[group[0]] * placements.size(cell_index, group) for group in groups)
        sums[cell_index] = {}
        for code in needed[cell_index]:
            orientation = ORIENTATIONS[code]
            total = sum(item_term(item, orientation) for item in items)
            for group in groups:
                child, rotation = group
                total += sums[child][PRODUCT[code][rotation]] * placements.weight(cell_index, group, code)
            sums[cell_index][code] = total % PRIME

    total = sums[top.cell_index()][0]
    return counts[top.cell_index()], hashlib.sha256(total.to_bytes(16, "big")).hexdigest()


def gds_digests(path, every_layer=False):
    layout, top = read_top(path)
    names = kit_layer_names()
    placements = Placements(layout)
    digests = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not every_layer and not is_base(info.layer):
            continue
        count, sha = layer_digest(layout, top, index, placements)
        if count == 0:
            continue
        digests[info.layer, info.datatype] = layer_name(names, info.layer, info.datatype), count, sha
    return digests


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_record(stream, source, digests, def_path, every_layer):
    stream.write(f"# generated by {GENERATOR} from {source}\n")
    if every_layer:
        stream.write("layers all\n")
    for (number, datatype), (name, count, sha) in sorted(digests.items()):
        stream.write(f"{number}/{datatype} {name} {count} {sha}\n")
    if def_path:
        stream.write(f"def {os.path.basename(def_path)} {file_sha256(def_path)}\n")


def read_record(path):
    digests = {}
    def_sha = None
    every_layer = False
    layer_line = re.compile(r"(\d+)/(\d+) (\S+) (\d+) ([0-9a-f]{64})$")
    def_line = re.compile(r"def (\S+) ([0-9a-f]{64})$")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if match := layer_line.match(line):
                digests[int(match[1]), int(match[2])] = match[3], int(match[4]), match[5]
            elif match := def_line.match(line):
                def_sha = match[2]
            elif line == "layers all":
                every_layer = True
            else:
                sys.exit(f"layer digest: {path}:{number}: cannot read '{line}'")
    if not digests:
        sys.exit(f"layer digest: {path} holds no layer")
    return digests, def_sha, every_layer


def check(record_path, gds_path, def_path):
    recorded, recorded_def, every_layer = read_record(record_path)
    found = gds_digests(gds_path, every_layer)
    failed = []
    kind = "layers" if every_layer else "base layers"

    # layers of the record
    for key in sorted(set(recorded) | set(found)):
        layer = f"{key[0]}/{key[1]}"
        if key not in found:
            name, count, _ = recorded[key]
            print(f"{layer} {name}: missing from {gds_path} ({count} recorded)")
            failed.append(name)
        elif key not in recorded:
            name, count, _ = found[key]
            print(f"{layer} {name}: not in the record ({count} found)")
            failed.append(name)
        elif recorded[key][1:] != found[key][1:]:
            name, count, _ = found[key]
            print(f"{layer} {name}: differs ({count} found, {recorded[key][1]} recorded)")
            failed.append(name)
    print(f"{kind}: {len(found)} in {gds_path}, {len(recorded)} in {record_path}")

    # final DEF
    if def_path:
        if recorded_def is None:
            print(f"def: {record_path} holds no DEF digest")
            failed.append("def")
        elif file_sha256(def_path) != recorded_def:
            print(f"def: {def_path} differs from the record")
            failed.append("def")
        else:
            print(f"def: {def_path} matches the record")

    if failed:
        print(f"layer digest: FAIL {' '.join(failed)}")
        return 1
    print("layer digest: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="digest of each base layer of a GDS, or a check against a record")
    parser.add_argument("--all-layers", action="store_true", help="digest every layer, metal and vias too")
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_path", help="final DEF, hashed whole")
    parser.add_argument("--check", metavar="RECORD", help="compare with a record instead of writing one")
    parser.add_argument("--source", help="what the GDS is, for the record's first line")
    parser.add_argument("--output", help="record to write (default stdout)")
    arguments = parser.parse_args()

    if arguments.check:
        sys.exit(check(arguments.check, arguments.gds, arguments.def_path))

    digests = gds_digests(arguments.gds, arguments.all_layers)
    source = arguments.source or arguments.gds
    if arguments.output:
        temporary = arguments.output + ".new"
        with open(temporary, "w") as stream:
            write_record(stream, source, digests, arguments.def_path, arguments.all_layers)
        os.replace(temporary, arguments.output)
    else:
        write_record(sys.stdout, source, digests, arguments.def_path, arguments.all_layers)


if __name__ == "__main__":
    main()
