#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FINAL_DEF = "build/flow/results/ihp-sg13g2/som_chip/base/6_final.def"
OUTPUT = "doc/pad_map.rst"

PAD_CELL = re.compile(r"IOPad(\w+)$")
CORNER_CELL = re.compile(r"Corner$")
BOND_PREFIX = "IO_BOND_"
SUPPLIES = {"Vdd": "VDD", "Vss": "VSS", "IOVdd": "IOVDD", "IOVss": "IOVSS"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
SIDES = ("west", "north", "east", "south")
SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")
ROTATED = ("W", "E", "FW", "FE")


class PadMapError(Exception):
    pass


def transform(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


# statements of the sections that matter, as token lists
def read_statements(path, wanted_nets):
    section = None
    statement = None
    connections_done = False
    ended = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                elif words[0] in ("DIEAREA", "UNITS"):
                    yield words[0], words
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if words[0] == "-":
                statement = list(words)
                connections_done = False
                if section in ("NETS", "SPECIALNETS"):
                    # routing is skipped, and so is every net that reaches no port
                    if words[1] not in wanted_nets:
                        statement = None
                    elif "+" in words:
                        statement = words[:words.index("+")]
                        connections_done = True
            elif statement is not None and not connections_done:
                if section in ("NETS", "SPECIALNETS") and "+" in words:
                    statement.extend(words[:words.index("+")])
                    connections_done = True
                else:
                    statement.extend(words)
            if statement is not None and words[-1] == ";":
                yield section, statement
                statement = None
    if not ended:
        raise PadMapError(f"{path} ends before END DESIGN")


def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def pin_boxes(words):
    boxes = []
    box = None
    for index, word in enumerate(words):
        if word == "LAYER":
            start = words.index("(", index)
            box = [int(words[start + 1]), int(words[start + 2]), int(words[start + 5]), int(words[start + 6])]
        elif word in ("PLACED", "FIXED", "COVER") and box is not None:
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            corners = [transform(box[0], box[1], orientation), transform(box[2], box[3], orientation)]
            xs = sorted(corner[0] for corner in corners)
            ys = sorted(corner[1] for corner in corners)
            boxes.append((x + xs[0], y + ys[0], x + xs[1], y + ys[1]))
            box = None
    return boxes


def read_def(path):
    dbu = 1000
    die = None
    pads = {}
    bonds = {}
    corners = []
    pins = {}
    nets = {}
    port_nets = set()
    for section, words in read_statements(path, port_nets):
        if section == "UNITS":
            dbu = int(words[3])
        elif section == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            if CORNER_CELL.search(master) and placement(words):
                corners.append(placement(words)[:2])
            if PAD_CELL.search(master) or name.startswith(BOND_PREFIX):
                place = placement(words)
                if place is None:
                    raise PadMapError(f"{name} is not placed")
                target = bonds if name.startswith(BOND_PREFIX) else pads
                target[name] = {"master": master, "x": place[0], "y": place[1], "orientation": place[2]}
        elif section == "PINS":
            net = words[words.index("NET") + 1] if "NET" in words else words[1]
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            if use in ("POWER", "GROUND"):
                continue
            pins[words[1]] = {"net": net, "direction": direction, "boxes": pin_boxes(words)}
            port_nets.add(net)
        else:
            connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[2:]))
            nets.setdefault(words[1], []).extend(connections)
    if die is None:
        raise PadMapError(f"{path} has no DIEAREA")
    return dbu, die, pads, bonds, corners, pins, nets


def bond_size(bond, width, height):
    return (height, width) if bond["orientation"] in ROTATED else (width, height)


def build_map(path):
    dbu, die, pads, bonds, corners, pins, nets = read_def(path)
    if not pads:
        raise PadMapError(f"{path} holds no pad cells")

    # port of each signal pad
    ports = {}
    for port, pin in pins.items():
        for instance, _ in nets.get(pin["net"], []):
            pad = instance[len(BOND_PREFIX):] if instance.startswith(BOND_PREFIX) else instance
            if pad in pads:
                ports.setdefault(pad, set()).add(port)

    # signal and direction of each pad
    # The bond pad size is taken from the signal pins, because each covers its bond pad exactly.
    rows = []
    sizes = {}
    for name in sorted(pads):
        pad = pads[name]
        bond = bonds.get(BOND_PREFIX + name)
        if bond is None:
            raise PadMapError(f"pad {name} has no bond pad {BOND_PREFIX}{name}")
        kind = PAD_CELL.search(pad["master"]).group(1)
        row = {"pad": name, "cell": pad["master"], "bond": bond}
        if kind in SUPPLIES:
            row["signal"] = SUPPLIES[kind]
            row["direction"] = "supply"
            rows.append(row)
            continue
        if len(ports.get(name, ())) != 1:
            raise PadMapError(f"pad {name} reaches {len(ports.get(name, ()))} ports, not one")
        port = ports[name].pop()
        pin = pins[port]
        direction = DIRECTIONS.get(pin["direction"])
        expected = "inout" if kind.startswith("InOut") else "out" if kind.startswith("Out") else "in"
        if direction != expected:
            raise PadMapError(f"port {port} is {pin['direction']}, but its pad {name} is a {pad['master']}")
        if len(pin["boxes"]) != 1 or pin["boxes"][0][:2] != (bond["x"], bond["y"]):
            raise PadMapError(f"port {port} has no single pin on its bond pad {BOND_PREFIX}{name}")
        box = pin["boxes"][0]
        size = bond_size(bond, box[2] - box[0], box[3] - box[1])
        if sizes.setdefault(bond["master"], size) != size:
            raise PadMapError(f"pins of {bond['master']} bond pads differ in size")
        row["signal"] = f"``{port}``"
        row["direction"] = direction
        rows.append(row)

    # bond pad centres and sides
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    for row in rows:
        bond = row["bond"]
        if bond["master"] not in sizes:
            raise PadMapError(f"size of bond pad {bond['master']} is unknown, because no signal pin lies on one")
        width, height = bond_size(bond, *sizes[bond["master"]])
        row["x"] = (bond["x"] + width / 2 - die[0]) / dbu
        row["y"] = (bond["y"] + height / 2 - die[1]) / dbu
        distances = {"west": row["x"], "north": die_height - row["y"], "east": die_width - row["x"],
                     "south": row["y"]}
        row["side"] = min(SIDES, key=lambda side: distances[side])

    # slot pitch
    # The ring is symmetric, so the slots of a side span the die less twice the distance from the die edge to
    # the inner corner of a corner cell. The north-east corner cell has its origin there.
    if not corners:
        raise PadMapError(f"{path} holds no corner cells")
    corner_x, corner_y = max(corners, key=lambda corner: corner[0] + corner[1])
    margin_x = die_width - (corner_x - die[0]) / dbu
    margin_y = die_height - (corner_y - die[1]) / dbu
    spans = {"west": die_height - 2 * margin_y, "east": die_height - 2 * margin_y,
             "north": die_width - 2 * margin_x, "south": die_width - 2 * margin_x}

    # order along each side
    ordered = []
    pitches = {}
    for side in SIDES:
        axis = "y" if side in ("west", "east") else "x"
        members = sorted((row for row in rows if row["side"] == side), key=lambda row: row[axis])
        for order, row in enumerate(members, 1):
            row["order"] = order
        ordered.extend(members)
        if members:
            pitches[side] = spans[side] / len(members)

    return die_width, die_height, pitches, ordered


def number(value, digits=0, grouped=False):
    text = f"{value:,.{digits}f}" if grouped else f"{value:.{digits}f}"
    if "." in text:
        text = text.rstrip("0").rstrip(".")
    return text


def write_rst(die_width, die_height, pitches, rows):
    lines = [".. Generated by scripts/pad_map.py from the final DEF. Do not edit by hand.", ""]

    if die_width == die_height:
        die_text = f"The die is {number(die_width, 3, True)} um square."
    else:
        die_text = f"The die is {number(die_width, 3, True)} um by {number(die_height, 3, True)} um."
    pitch_texts = [f"{number(pitches[side], 1)} um on the {side} side" for side in SIDES if side in pitches]
    if len(pitch_texts) > 1:
        pitch_texts[-2:] = [f"{pitch_texts[-2]} and {pitch_texts[-1]}"]
    if pitch_texts:
        die_text += f" The slot pitch is {', '.join(pitch_texts)}."
    lines += [textwrap.fill(die_text, 115), ""]

    table_text = (f"The table lists the {len(rows)} pads as placed in the final layout. The order counts from the "
                  "south end on the west and east sides and from the west end on the north and south sides. Bond "
                  "pad centres are in um from the south-west corner of the die. Each signal port has a single pin "
                  "on its bond pad.")
    lines += [textwrap.fill(table_text, 115), ""]
    lines += [".. list-table::", "   :header-rows: 1", "   :widths: 8 7 22 15 8 24 16", ""]
    header = ["Side", "Order", "Pad", "Signal", "Dir", "Pad cell", "Bond pad x, y"]
    table = [header] + [[row["side"], str(row["order"]), f"``{row['pad']}``", row["signal"], row["direction"],
                         f"``{row['cell']}``", f"{number(row['x'], 3)}, {number(row['y'], 3)}"] for row in rows]
    for cells in table:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the pad map of the integration notes from a DEF.")
    parser.add_argument("--def", dest="def_path", default=os.path.join(REPOSITORY, FINAL_DEF))
    parser.add_argument("--output", default=os.path.join(REPOSITORY, OUTPUT))
    arguments = parser.parse_args()

    try:
        die_width, die_height, pitches, rows = build_map(arguments.def_path)
    except (PadMapError, OSError) as error:
        print(f"pad_map: error: {error}", file=sys.stderr)
        return 1
    text = write_rst(die_width, die_height, pitches, rows)
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"pad_map: {len(rows)} pads, die {number(die_width, 3)} x {number(die_height, 3)} um, "
          f"written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
