#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from rewrite import replace_file


def main():
    parser = argparse.ArgumentParser(description="give one component of a DEF another master")
    parser.add_argument("def_file")
    parser.add_argument("instance", help="instance name, with * and ?, matching exactly one component")
    parser.add_argument("master")
    arguments = parser.parse_args()

    with open(arguments.def_file) as stream:
        lines = stream.readlines()
    component = re.compile(r"^(\s*- (\S+) )(\S+)( .*)$")
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    found = []
    for index in range(start + 1, len(lines)):
        if lines[index].startswith("END COMPONENTS"):
            break
        if (match := component.match(lines[index])) and fnmatch.fnmatchcase(match[2], arguments.instance):
            found.append((index, match))
    if len(found) != 1:
        sys.exit(f"resize cell: {len(found)} components match {arguments.instance} in {arguments.def_file}")
    index, match = found[0]
    lines[index] = match[1] + arguments.master + match[4] + "\n"

    replace_file(arguments.def_file, "".join(lines))
    print(f"resize cell: {match[2]} from {match[3]} to {arguments.master}")


if __name__ == "__main__":
    main()
