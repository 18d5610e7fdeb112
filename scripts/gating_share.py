#!/usr/bin/env python3
"""Clock-gated share of flops."""

import argparse
import os
import re
import sys
from collections import defaultdict

REQUIRED_SHARE = 0.92
CLOCK_GATE = "sg13g2_slgcp_1"
FLOP = re.compile(r"^sg13g2_s?df")
PASS_THROUGH = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$")
LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = []
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells.append((master, name.lstrip("\\").strip(), pins))
    return cells


def read_areas(path):
    areas = {}
    name = None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and name and name not in areas:
                areas[name] = float(found.group(1))
    return areas


def unit_of(name):
    levels = [re.sub(r"\[\d+\]", "[*]", level) for level in name.split("/")[:-1]]
    if not levels:
        return "(top level)"
    if len(levels) > 1 and levels[1].startswith("lanes["):
        return "/".join(levels[:2])
    return levels[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    print(f"gating: reading {args.netlist}")
    cells = read_netlist(args.netlist)
    areas = read_areas(LIBERTY)

    # Map each net to the cell output that drives it
    driver = {}
    for master, name, pins in cells:
        if master == CLOCK_GATE:
            driver[pins.get("GCLK")] = (master, name, pins)
        elif PASS_THROUGH.match(master):
            output = pins.get("X", pins.get("Y"))
            driver[output] = (master, name, pins)

    def behind_gate(net, depth=0):
        if net not in driver or depth > 32:
            return False
        master, _, pins = driver[net]
        if master == CLOCK_GATE:
            return True
        return behind_gate(pins.get("A"), depth + 1)

    # Count cells, area, flops and gated flops by unit
    units = defaultdict(lambda: [0, 0.0, 0, 0])
    for master, name, pins in cells:
        unit = units[unit_of(name)]
        unit[0] += 1
        unit[1] += areas.get(master, 0.0)
        if FLOP.match(master):
            unit[2] += 1
            unit[3] += behind_gate(pins.get("CLK"))

    print(f"{'unit':30} {'cells':>8} {'area um2':>11} {'flops':>7} {'gated':>7}")
    for name, (count, area, flops, gated) in sorted(units.items()):
        print(f"{name:30} {count:8d} {area:11.0f} {flops:7d} {gated:7d}")
    total = [sum(unit[i] for unit in units.values()) for i in range(4)]
    print(f"{'total':30} {total[0]:8d} {total[1]:11.0f} {total[2]:7d} {total[3]:7d}")

    if total[2] == 0:
        print("gating: FAIL, the netlist holds no flops")
        return 1
    share = total[3] / total[2]
    verdict = "PASS" if share >= REQUIRED_SHARE else "FAIL"
    print(f"gating: {verdict}, {total[3]} of {total[2]} flops behind clock gates, "
          f"{100 * share:.1f}% against {100 * REQUIRED_SHARE:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
