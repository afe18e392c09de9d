import argparse
import re
import sys

import numpy

SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|COVER)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class SpareError(Exception):
    pass


# cell sizes and pin directions of the library
def read_lef(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, outputs


def read_def(path):
    units = None
    cells = {}
    nets = {}
    section = None
    net = None
    with open(path) as def_file:
        for line in def_file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    cells[name] = (master, status, int(x), int(y), orient)
                elif line.strip().startswith("-"):
                    raise SpareError(f"unparsed component line: {line.strip()}")
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    nets[net] = []
                    stripped = stripped[2 + len(net):]
                if net is not None and not stripped.startswith("+"):
                    nets[net].extend(PIN.findall(stripped.split("+")[0]))
                if stripped.endswith(";"):
                    net = None
    if units is None or not cells or not nets:
        raise SpareError(f"{path} has no units, components or nets")
    return units, cells, nets


# spare cells that a revision's patch uses, from its rows of instance, role, pin and net
def read_patch(path):
    roles = {}
    pins = {}
    with open(path) as patch:
        for number, line in enumerate(patch, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not all(field.strip() for field in fields):
                raise SpareError(f"{path} line {number} is not instance, role, pin and net")
            instance, role, pin, net = fields
            if not SPARE.match(instance):
                continue
            if role not in roles.setdefault(instance, []):
                roles[instance].append(role)
            if pins.setdefault(instance, {}).get(pin, net) != net:
                raise SpareError(f"{path} line {number} connects {instance}/{pin} a second time")
            pins[instance][pin] = net
    if not roles:
        raise SpareError(f"{path} uses no spare cell")
    return roles, pins


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser(description="spare cell list of a placed or routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out")
    parser.add_argument("--patch", help="patch of a metal-only revision, whose spares are listed as used")
    arguments = parser.parse_args()

    try:
        sizes, outputs = read_lef(arguments.lef)
        units, cells, nets = read_def(arguments.def_file)
        roles, rewired = read_patch(arguments.patch) if arguments.patch else ({}, {})
    except (OSError, SpareError) as error:
        print(f"spare cells: FAIL {error}")
        return 1

    pins_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of.setdefault(instance, []).append((pin, net))

    spares = {}
    for name, (master, status, x, y, orient) in cells.items():
        match = SPARE.match(name)
        if match:
            spares[name] = (match.group(1), match.group(2), master, status, x, y, orient)
    if not spares:
        print("spare cells: FAIL no spare cells in the layout")
        return 1

    faults = [f"{name} of the patch is not in the layout" for name in sorted(roles) if name not in spares]
    rows = []
    area = 0.0
    tie_area = 0.0
    for name in sorted(spares):
        cluster, kind, master, status, x, y, orient = spares[name]
        if master not in sizes:
            faults.append(f"{name}: no LEF size for {master}")
            continue
        width, height = sizes[master]
        if kind.startswith("tie"):
            tie_area += width * height
        else:
            area += width * height
        if status != "FIXED":
            faults.append(f"{name} is {status}, not FIXED")
        inputs = []
        patch_pins = rewired.get(name, {})
        for pin, net in sorted(pins_of.get(name, [])):
            if pin in patch_pins:
                if def_name(net) != patch_pins[pin]:
                    faults.append(f"{name}/{pin} is on {net}, not on {patch_pins[pin]} of the patch")
                if pin not in outputs[master]:
                    inputs.append(f"{pin}={net}")
            elif pin in outputs[master]:
                if not kind.startswith("tie") and len(nets[net]) > 1:
                    faults.append(f"{name}/{pin} drives {net}")
            else:
                inputs.append(f"{pin}={net}")
                if not kind.startswith("tie") and not net.startswith(f"spare_{cluster}_tie"):
                    faults.append(f"{name}/{pin} is on {net}, not on a tie net of its cluster")
        connected = {pin for pin, _ in pins_of.get(name, [])}
        for pin in sorted(set(patch_pins) - connected):
            faults.append(f"{name}/{pin} is open, not on {patch_pins[pin]} of the patch")
        use = f" rewired {','.join(sorted(patch_pins))} became {'; '.join(roles[name])}" if name in roles else ""
        rows.append((name, master, x / units, y / units, orient, " ".join(inputs) if inputs else "-", use))

    # logic cells, without spares, fillers, pads and macros
    logic = []
    logic_area = 0.0
    for name, (master, status, x, y, orient) in cells.items():
        if name in spares or master not in sizes or not master.startswith("sg13g2_") or "fill" in master:
            continue
        if master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_Filler") or master.startswith("sg13g2_Corner"):
            continue
        width, height = sizes[master]
        logic.append((x / units + width / 2, y / units + height / 2))
        logic_area += width * height
    if not logic:
        print("spare cells: FAIL no logic cells in the layout")
        return 1
    points = numpy.array(logic)

    # largest Manhattan distance from a logic cell to the nearest spare of each kind that is left
    kinds = sorted({kind for _, kind, *_ in spares.values() if not kind.startswith("tie")})
    farthest = {}
    for kind in kinds:
        places = numpy.array([(x / units + sizes[master][0] / 2, y / units + sizes[master][1] / 2)
                              for name, (_, k, master, _, x, y, _) in spares.items()
                              if k == kind and name not in roles])
        if not len(places):
            farthest[kind] = None
            continue
        nearest = numpy.full(len(points), numpy.inf)
        for place in places:
            nearest = numpy.minimum(nearest, numpy.abs(points - place).sum(axis=1))
        farthest[kind] = float(nearest.max())

    clusters = {cluster for cluster, *_ in spares.values()}
    ties = sum(kind.startswith("tie") for _, kind, *_ in spares.values())
    print(f"spare cells: {len(spares) - ties} in {len(clusters)} clusters, {area:.0f} um2, with {ties} tie cells "
          f"{area + tie_area:.0f} um2, {100 * (area + tie_area) / logic_area:.2f}% of {logic_area:.0f} um2 "
          f"of other standard cells")
    for kind in kinds:
        reach = "none left" if farthest[kind] is None else \
            f"at most {farthest[kind]:.0f} um (Manhattan) from any standard cell"
        if arguments.patch:
            total = sum(k == kind for _, k, *_ in spares.values())
            used = sum(spares[name][1] == kind for name in roles if name in spares)
            reach = f"{used} used, {total - used} left, {reach}"
        print(f"spare {kind}: {reach}")
    for fault in faults[:10]:
        print(f"  {fault}")

    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(f"# spare cells of {arguments.def_file}, written by scripts/spare_list.py\n")
            out.write("# name cell x_um y_um orientation inputs (pin=net)\n")
            if arguments.patch:
                out.write(f"# a spare that {arguments.patch} uses ends with the pins it rewired and what the spare "
                          f"became\n")
            for row in rows:
                out.write(f"{row[0]} {row[1]} {row[2]:.2f} {row[3]:.2f} {row[4]} {row[5]}{row[6]}\n")
    if faults:
        print(f"spare cells: FAIL {len(faults)} faults")
        return 1
    print("spare cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
