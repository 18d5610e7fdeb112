#!/usr/bin/env python3
"""Clock gates bypassed in a netlist."""

import argparse
import re
import sys

CLOCK_GATE = "sg13g2_slgcp_1"
BYPASS = "sg13g2_buf_1"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="u_tile[0].unit/lanes[", help="instance names of the gates to bypass")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    # Put a buffer from the gate's clock in place of each gate, so the gated clock runs free
    instance = re.compile(rf"^(\s*){CLOCK_GATE}\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    bypassed = []

    def bypass(found):
        name = found.group(2).strip()
        if not name.lstrip("\\").startswith(args.prefix):
            return found.group(0)
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", found.group(3)))
        if "CLK" not in pins or "GCLK" not in pins:
            sys.exit(f"fault: gate {name} has no CLK or GCLK connection")
        bypassed.append(name)
        clock = pins["CLK"].strip()
        gated = pins["GCLK"].strip()
        return f"{found.group(1)}{BYPASS} {name}  (\n    .A({clock} ),\n    .X({gated} )\n  );"

    text = instance.sub(bypass, text)
    if not bypassed:
        sys.exit(f"fault: no {CLOCK_GATE} named {args.prefix}* in {args.netlist}")
    with open(args.netlist, "w") as netlist:
        netlist.write(text)
    print(f"fault: {len(bypassed)} clock gates named {args.prefix}... bypassed by {BYPASS} in {args.netlist}")


if __name__ == "__main__":
    main()
