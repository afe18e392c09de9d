#!/usr/bin/env python3
import argparse
import sys

from rewrite import replace_file


def main():
    parser = argparse.ArgumentParser(description="move one pin of a DEF onto the net of another pin")
    parser.add_argument("def_file")
    parser.add_argument("instance")
    parser.add_argument("pin")
    parser.add_argument("source_instance", help="a pin of the net that the pin joins")
    parser.add_argument("source_pin")
    arguments = parser.parse_args()

    with open(arguments.def_file) as stream:
        lines = stream.readlines()
    moved = f"( {arguments.instance} {arguments.pin} )"
    source = f"( {arguments.source_instance} {arguments.source_pin} )"

    # nets of both pins
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    header = None
    old_line = new_header = None
    old_net = new_net = None
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line.startswith("END NETS"):
            break
        if line.startswith("    - "):
            header = index
        if f" {moved}" in line or line.rstrip().endswith(moved):
            old_line, old_net = index, lines[header].split()[1]
        if source in line:
            new_header, new_net = header, lines[header].split()[1]
    if old_line is None or new_header is None:
        sys.exit(f"reconnect pin: {moved} or {source} is on no net of {arguments.def_file}")

    lines[old_line] = lines[old_line].replace(f" {moved}", "", 1)
    name = f"- {new_net} "
    lines[new_header] = lines[new_header].replace(name, f"{name}{moved} ", 1)

    replace_file(arguments.def_file, "".join(lines))
    print(f"reconnect pin: {arguments.instance}/{arguments.pin} from net {old_net} to net {new_net}")


if __name__ == "__main__":
    main()
