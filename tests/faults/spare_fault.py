#!/usr/bin/env python3
"""Deliberate test bug: a spare cell's input taken off its tie net, or its output given a load, in a layout DEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["untie", "load"])
    parser.add_argument("def_file")
    args = parser.parse_args()

    with open(args.def_file) as text:
        layout = text.read()
    nets = layout.index("\nNETS ")

    # A functional net to join, the first whose name is no spare's and that has a driver and loads
    functional = re.compile(r"^(\s*- (?!spare_)(\S+) \( \S+ \S+ \) \( \S+ \S+ \))", re.M)
    target = functional.search(layout, nets)
    if not target:
        sys.exit(f"fault: no functional net in {args.def_file}")

    if args.mode == "untie":
        # Take the first spare NAND input off its tie net, then put it on the functional net
        pin = re.compile(r" \( (spare_\w+_nand2_1_0) A \)")
        found = pin.search(layout, nets)
        if not found:
            sys.exit(f"fault: no spare NAND input in {args.def_file}")
        layout = layout[:found.start()] + layout[found.end():]
        moved = f"{found.group(1)} A"
    else:
        # Give the functional net's load to the first spare inverter's output instead, as a wrong metal change would
        output = re.compile(r"^\s*- (spare_\w+_inv_1_0) sg13g2_inv_1", re.M).search(layout)
        if not output:
            sys.exit(f"fault: no spare inverter in {args.def_file}")
        moved = f"{output.group(1)} Y"
    target = functional.search(layout, nets)
    layout = layout[:target.end(1)] + f" ( {moved} )" + layout[target.end(1):]
    with open(args.def_file, "w") as text:
        text.write(layout)
    print(f"fault: {moved} put on net {target.group(2)} in {args.def_file}")


if __name__ == "__main__":
    main()
