#!/usr/bin/env python3
import argparse
import sys


class SpliceError(Exception):
    pass


# the NETS section as blocks of lines, one a net, keyed by name
def read_nets(path):
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        raise SpliceError(f"{path}: no NETS section")
    blocks = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            fields = line.split()
            if len(fields) < 2 or fields[0] != "-":
                raise SpliceError(f"{path}: unparsed line in NETS: {line.rstrip()}")
            current = [fields[1], [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            name, block = current
            if name in blocks:
                raise SpliceError(f"{path}: net {name} twice")
            blocks[name] = block
            order.append(name)
            current = None
    if current is not None:
        raise SpliceError(f"{path}: net {current[0]} not ended")
    return lines, start, end, blocks, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.touched) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    lines, start, end, patched, order = read_nets(arguments.patched)
    _, _, _, routed, _ = read_nets(arguments.routed)

    # a patch net takes its new wiring, and its connections must be those of the patched layout
    for name in touched:
        if name not in patched or name not in routed:
            raise SpliceError(f"net {name} is missing from the patched or the routed layout")
        new = routed[name]
        connections = "".join(patched[name]).split("+")[0].split()
        if connections.count("(") > 1 and not any("ROUTED" in line for line in new):
            raise SpliceError(f"net {name} has no wiring in the routed layout")
        if "".join(new).split("+")[0].split() != connections:
            raise SpliceError(f"net {name} has other connections in the routed layout")
        patched[name] = new

    with open(arguments.output, "w") as handle:
        handle.writelines(lines[:start + 1])
        for name in order:
            handle.writelines(patched[name])
        handle.writelines(lines[end:])
    print(f"splice: {len(touched)} patch nets take their new wiring, {len(order) - len(touched)} keep theirs")


if __name__ == "__main__":
    try:
        main()
    except (OSError, SpliceError) as error:
        print(f"splice: {error}", file=sys.stderr)
        sys.exit(1)
