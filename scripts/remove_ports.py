#!/usr/bin/env python3
"""Copy of a flat netlist with some ports turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    print(f"remove-ports: reading {args.netlist}")
    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        print("remove-ports: FAIL, no module header found")
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        print(f"remove-ports: FAIL, no port {', '.join(missing)} in the header")
        return 1
    kept = [name for name in names if name not in args.ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declare each removed port as a wire, so that its drivers and readers stay connected
    for port in args.ports:
        declaration = re.compile(r"^(\s*)(?:output|input|inout)(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", text)
        if count != 1:
            print(f"remove-ports: FAIL, {count} declarations of {port}")
            return 1
        print(f"remove-ports: {port} is now an inner wire")

    with open(args.output, "w") as target:
        target.write(text)
    print(f"remove-ports: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
