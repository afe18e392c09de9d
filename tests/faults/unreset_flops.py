#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from rewrite import replace_file


def main():
    parser = argparse.ArgumentParser(description="tie the reset of some flops of a netlist inactive")
    parser.add_argument("netlist")
    parser.add_argument("pattern", help="instance names, with * and ?, without the escape")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    flop = re.compile(r"(sg13g2_s?dfrbpq?_\d+ \\(\S+) +\()(.*?)(\);)", re.DOTALL)
    count = 0

    def untie(match):
        nonlocal count
        if not fnmatch.fnmatchcase(match[2], arguments.pattern):
            return match[0]
        count += 1
        return match[1] + re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", match[3]) + match[4]

    text = flop.sub(untie, text)
    if count == 0:
        sys.exit(f"unreset flops: no flop with a reset matches {arguments.pattern} in {arguments.netlist}")

    replace_file(arguments.netlist, text)
    print(f"unreset flops: {count} flops matching {arguments.pattern} hold RESET_B high")


if __name__ == "__main__":
    main()
