#!/usr/bin/env python3
"""Deliberate test bug: one placed cell moved in a layout DEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--sites", type=int, default=2, help="how many sites of 0.48 um to move the cell east")
    args = parser.parse_args()

    with open(args.def_file) as text:
        layout = text.read()

    # Take the first logic cell, leaving memories, fillers and taps alone
    found = re.search(r"^(\s*- (\S+) (sg13g2_(?!fill|decap|antenna)\w+) .*?\+ PLACED \( )(\d+) (\d+)( \) \w+)", layout, re.M)
    if not found:
        sys.exit(f"fault: no placed logic cell in {args.def_file}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", layout)
    step = args.sites * 48 * int(units.group(1)) // 100
    x = int(found.group(4)) + step
    layout = layout[:found.start(4)] + str(x) + layout[found.end(4):]
    with open(args.def_file, "w") as text:
        text.write(layout)
    print(f"fault: {found.group(2)} ({found.group(3)}) moved {args.sites} sites east in {args.def_file}")


if __name__ == "__main__":
    main()
