#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from rewrite import replace_file


def main():
    parser = argparse.ArgumentParser(description="replace clock gates of a netlist by buffers from CLK to GCLK")
    parser.add_argument("netlist")
    parser.add_argument("patterns", nargs="+", help="instance names of gate cells, with * and ?, without the escape")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    cell = re.compile(r"sg13g2_s?lgcp_\d+ \\(\S+) +\((.*?)\);", re.DOTALL)
    matched = {pattern: 0 for pattern in arguments.patterns}
    bypassed = 0

    def bypass(match):
        nonlocal bypassed
        patterns = [pattern for pattern in arguments.patterns if fnmatch.fnmatchcase(match[1], pattern)]
        if not patterns:
            return match[0]
        for pattern in patterns:
            matched[pattern] += 1
        bypassed += 1
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match[2]))
        print(f"bypass clock gate: {match[1]} is a buffer from {pins['CLK'].strip()} to {pins['GCLK'].strip()}")
        return f"sg13g2_buf_8 \\{match[1]}  (\n    .X({pins['GCLK']}),\n    .A({pins['CLK']})\n  );"

    text = cell.sub(bypass, text)
    missing = [pattern for pattern, count in matched.items() if count == 0]
    if missing:
        sys.exit(f"bypass clock gate: no gate cell {' '.join(missing)} in {arguments.netlist}")

    replace_file(arguments.netlist, text)
    print(f"bypass clock gate: {bypassed} gate cells bypassed")


if __name__ == "__main__":
    main()
