#!/usr/bin/env python3
"""Scan chain cut in a layout netlist."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--flop", help="instance name of the flop to cut before; the middle scan flop by default")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    flops = list(re.finditer(r"^\s*sg13g2_sdf\w*\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.S | re.M))
    if not flops:
        sys.exit(f"fault: no scan flops in {args.netlist}")
    if args.flop:
        chosen = [found for found in flops if found.group(1).strip().lstrip("\\") == args.flop]
        if not chosen:
            sys.exit(f"fault: no scan flop {args.flop} in {args.netlist}")
        flop = chosen[0]
    else:
        flop = flops[len(flops) // 2]

    # Leave the flop's scan input open, as a missing wire in the stitch would
    connection = re.search(r"\.SCD\(\s*(\\\S+\s|[^()]*?)\s*\)", flop.group(2))
    if not connection or not connection.group(1).strip():
        sys.exit(f"fault: scan flop {flop.group(1).strip()} has no SCD connection")
    start = flop.start(2) + connection.start()
    text = text[:start] + ".SCD()" + text[flop.start(2) + connection.end():]
    with open(args.netlist, "w") as netlist:
        netlist.write(text)
    print(f"fault: scan input of {flop.group(1).strip()} cut from {connection.group(1).strip()} in {args.netlist}")


if __name__ == "__main__":
    main()
