#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys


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

    # replaced, never written in place, so that a link keeps its target
    temporary = arguments.def_file + ".new"
    with open(temporary, "w") as stream:
        stream.writelines(lines)
    os.replace(temporary, arguments.def_file)
    print(f"resize cell: {match[2]} from {match[3]} to {arguments.master}")


if __name__ == "__main__":
    main()
