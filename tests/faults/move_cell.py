#!/usr/bin/env python3
import argparse
import re
import sys

from rewrite import replace_file


def main():
    parser = argparse.ArgumentParser(description="place one component of a DEF at an offset from another")
    parser.add_argument("def_file")
    parser.add_argument("instance")
    parser.add_argument("reference")
    parser.add_argument("dx_um", type=float)
    parser.add_argument("dy_um", type=float)
    arguments = parser.parse_args()

    with open(arguments.def_file) as stream:
        lines = stream.readlines()
    units = None
    for line in lines[:100]:
        if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
            units = int(match[1])
    if units is None:
        sys.exit(f"move cell: {arguments.def_file} gives no units")

    # locations
    placed = re.compile(r"^(\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")
    found = {}
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    for index in range(start, len(lines)):
        if lines[index].startswith("END COMPONENTS"):
            break
        if (match := placed.match(lines[index])) and match[2] in (arguments.instance, arguments.reference):
            found[match[2]] = index, match
    for name in (arguments.instance, arguments.reference):
        if name not in found:
            sys.exit(f"move cell: no placed component {name} in {arguments.def_file}")

    _, reference = found[arguments.reference]
    x = int(reference[3]) + round(arguments.dx_um * units)
    y = int(reference[4]) + round(arguments.dy_um * units)
    index, match = found[arguments.instance]
    lines[index] = f"{match[1]}{x} {y}{match[5]}\n"

    replace_file(arguments.def_file, "".join(lines))
    print(f"move cell: {arguments.instance} from ({match[3]}, {match[4]}) to ({x}, {y})")


if __name__ == "__main__":
    main()
