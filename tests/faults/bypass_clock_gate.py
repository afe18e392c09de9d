#!/usr/bin/env python3
import argparse
import re
import sys

from rewrite import replace_file


def main():
    parser = argparse.ArgumentParser(description="replace a clock gate of a netlist by a buffer from CLK to GCLK")
    parser.add_argument("netlist")
    parser.add_argument("instance", help="instance name of the gate cell, without the escape")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    cell = re.compile(r"sg13g2_s?lgcp_\d+ \\" + re.escape(arguments.instance) + r" +\((.*?)\);", re.DOTALL)
    match = cell.search(text)
    if match is None:
        sys.exit(f"bypass clock gate: no gate cell {arguments.instance} in {arguments.netlist}")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match[1]))
    buffer = f"sg13g2_buf_8 \\{arguments.instance}  (\n    .X({pins['GCLK']}),\n    .A({pins['CLK']})\n  );"
    text = text[:match.start()] + buffer + text[match.end():]

    replace_file(arguments.netlist, text)
    print(f"bypass clock gate: {arguments.instance} is a buffer from {pins['CLK'].strip()} to {pins['GCLK'].strip()}")


if __name__ == "__main__":
    main()
