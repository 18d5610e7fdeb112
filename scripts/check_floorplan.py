#!/usr/bin/env python3
"""Placed design against the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
LEF_FILES = [
    "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
]
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                    "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
ROUTE_START = re.compile(r"\s(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+")
POINT_OR_VIA = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)(?:\s+([A-Za-z_][\w\[\]]*))?")
# Width over height of the die, from the hand-off sheet's outline of about 1.3 to 1
ASPECT_RANGE = (1.25, 1.35)


def read_settings(path):
    """Read the plain 'set name value' lines of the layout settings."""
    settings = {}
    with open(path) as tcl:
        text = tcl.read()
    for name, value in re.findall(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[name] = value.strip("{}").split() if value.startswith("{") else value
    return settings


def read_cell_sizes():
    sizes = {}
    for name in LEF_FILES:
        macro = None
        with open(os.path.join(KIT, name)) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
                    macro = None
    return sizes


def statements(lines):
    """Join a DEF section's lines into statements that start with '-' and end with ';'."""
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- ") and current:
            yield " ".join(current)
            current = []
        if stripped:
            current.append(stripped)
        if stripped.endswith(";") and current and current[0].startswith("-"):
            yield " ".join(current)
            current = []
    if current:
        yield " ".join(current)


def read_def(path):
    design = {"components": {}, "pins": {}, "supply_pins": [], "nets": {}, "special": [], "rows": [], "routes": []}
    sections = defaultdict(list)
    section = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            found = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;", stripped)
            if found:
                section = found.group(1)
                continue
            if section and stripped == f"END {section}":
                section = None
                continue
            if section:
                sections[section].append(line)
                continue
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                points = [(float(x), float(y)) for x, y in POINT.findall(stripped)]
                design["die"] = (min(p[0] for p in points), min(p[1] for p in points),
                                 max(p[0] for p in points), max(p[1] for p in points))
            elif stripped.startswith("ROW "):
                design["rows"].append(stripped.split())

    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        found = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
        place = (float(found.group(2)), float(found.group(3)), found.group(4)) if found else None
        design["components"][words[1]] = (words[2], place)

    for statement in statements(sections["PINS"]):
        words = statement.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            design["supply_pins"].append(words[1])
        elif layer and place:
            x, y = float(place.group(2)), float(place.group(3))
            box = (x + float(layer.group(2)), y + float(layer.group(3)), x + float(layer.group(4)), y + float(layer.group(5)))
            design["pins"][words[1]] = (layer.group(1), box)
        else:
            design["pins"][words[1]] = (None, None)

    for statement in statements(sections["NETS"]):
        words = statement.split()
        body = statement.split("+")[0]
        design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        for piece in ROUTE_START.split(statement)[1:]:
            layer, _, rest = piece.partition(" ")
            design["routes"].append((words[1], layer, route_boxes(rest, 0.0)))

    for statement in statements(sections["SPECIALNETS"]):
        name = statement.split()[1]
        for piece in ROUTE_START.split(statement)[1:]:
            layer, width, rest = (piece.split(None, 2) + ["", ""])[:3]
            design["special"].append((name, layer, route_boxes(rest, float(width) / 2)))
    return design


def route_boxes(text, half_width):
    """Boxes of a route's segments and vias, with '*' repeating the last coordinate.

    Special wires end flush at their points, so only their width widens a segment.
    """
    boxes = []
    previous = None
    for x, y, via in POINT_OR_VIA.findall(text):
        x = previous[0] if x == "*" and previous else float(x)
        y = previous[1] if y == "*" and previous else float(y)
        if previous and previous != (x, y):
            across_x = half_width if previous[0] == x else 0.0
            across_y = half_width if previous[1] == y else 0.0
            boxes.append((min(previous[0], x) - across_x, min(previous[1], y) - across_y,
                          max(previous[0], x) + across_x, max(previous[1], y) + across_y))
        if via:
            boxes.append((x, y, x, y))
        previous = (x, y)
    return boxes


def row_outline(rows, sizes, dbu):
    """The box that the placement rows cover, in um, or None without rows."""
    boxes = []
    for row in rows:
        site = sizes.get(row[2], (0.48, 3.78))
        x, y = float(row[3]) / dbu, float(row[4]) / dbu
        across, up = int(row[row.index("DO") + 1]), int(row[row.index("BY") + 1])
        step = row[row.index("STEP") + 1:row.index("STEP") + 3] if "STEP" in row else ["0", "0"]
        step_x, step_y = float(step[0]) / dbu or site[0], float(step[1]) / dbu or site[1]
        boxes.append((x, y, x + (across - 1) * step_x + site[0], y + (up - 1) * step_y + site[1]))
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def matches(name, patterns):
    plain = name.replace("\\", "")
    return any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns)


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"check: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failures += not passed


def trace_chains(design, sizes, chain_count):
    """Follow each chain from its scan input through buffers, inverter pairs, lockup latches and the output gate."""
    components = design["components"]
    loads = {}
    net_of_output = {}
    for net, pins in design["nets"].items():
        loads[net] = pins
        for instance, pin in pins:
            if instance != "PIN" and pin in ("Q", "X", "Y"):
                net_of_output[(instance, pin)] = net

    def next_stage(net, seen):
        """The scan input that a net reaches, directly or through buffers."""
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if pin.replace("\\", "").startswith("scan_out"):
                    return ("PIN", pin)
                continue
            master = components.get(instance, ("", None))[0]
            if pin == "SCD" or (pin == "D" and master.startswith("sg13g2_dll")):
                return (instance, pin)
            passes = master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv"))
            # The AND with scan_mode in front of each scan output
            passes = passes or master.startswith("sg13g2_and2")
            if passes and pin == "A" and instance not in seen:
                seen.add(instance)
                output = "Y" if master.startswith("sg13g2_inv") else "X"
                found = next_stage(net_of_output.get((instance, output)), seen)
                if found:
                    return found
        return None

    input_nets = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN" and pin.replace("\\", "").startswith("scan_in"):
                input_nets[pin.replace("\\", "")] = net

    chains = []
    for index in range(chain_count):
        net = input_nets.get(f"scan_in[{index}]")
        flops = []
        end = None
        seen = set()
        while net is not None:
            stage = next_stage(net, seen)
            if stage is None:
                break
            instance, pin = stage
            if instance == "PIN":
                end = pin
                break
            if instance in seen:
                break
            seen.add(instance)
            if pin == "SCD":
                flops.append(instance)
            net = net_of_output.get((instance, "Q"))
        chains.append((flops, end))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--routed", help="routed DEF whose signal wires the keep-out and layer checks read")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    print(f"check: reading {args.settings} and {args.def_file}")
    settings = read_settings(args.settings)
    sizes = read_cell_sizes()
    design = read_def(args.def_file)

    # Take the signal wires from the routed layout, since the placed one has none
    if args.routed:
        print(f"check: reading the signal wires of {args.routed}")
        routed = read_def(args.routed)
        design["routes"] = routed["routes"]
        print(f"check: {len(routed['routes'])} wire pieces on {len({net for net, layer, boxes in routed['routes']})} nets")
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    keepout = (die[0], die[1], die[0] + float(settings["keepout_size"]), die[1] + float(settings["keepout_size"]))
    checker = Checker()

    # Utilization of the rows, which leave out the memories, their halos and the keep-out
    row_area = 0.0
    for row in design["rows"]:
        site = sizes.get("CoreSite", (0.48, 3.78))
        count = int(row[row.index("DO") + 1]) * int(row[row.index("BY") + 1])
        row_area += count * site[0] * site[1]
    cell_area = 0.0
    macros = {}
    for name, (master, place) in design["components"].items():
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith("RM_IHPSG13"):
            macros[name] = (master, place)
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
    target = float(settings["target_utilization"])
    utilization = cell_area / row_area if row_area else 1.0
    checker.result("utilization", utilization <= target,
                   f"{100 * utilization:.1f}% of {row_area:.0f} um2 free rows, target {100 * target:.0f}%, "
                   f"leaving {100 * (target - utilization):.1f} points for tree, hold and repair cells")

    # Outline aspect
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height if die_height > 0 else 0.0
    core = row_outline(design["rows"], sizes, dbu)
    core_text = (f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, aspect {(core[2] - core[0]) / (core[3] - core[1]):.3f}"
                 if core else "no rows, so no core outline")
    checker.result("outline aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1] and core is not None,
                   f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f} against {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}, {core_text}")

    # Nothing of the block in the keep-out
    inside = []
    for name, (master, place) in design["components"].items():
        if place is None:
            inside.append(f"{name} unplaced")
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        x, y = place[0] / dbu, place[1] / dbu
        if place[2] in ("W", "E", "FW", "FE"):
            width, height = height, width
        if overlaps((x, y, x + width, y + height), keepout):
            inside.append(name)
    checker.result("keep-out cells", not inside, f"{len(inside)} cells placed in or touching the keep-out {inside[:3]}")
    pins_inside = [name for name, (layer, box) in design["pins"].items()
                   if box and overlaps([value / dbu for value in box], keepout)]
    checker.result("keep-out pins", not pins_inside, f"{len(pins_inside)} pins in the keep-out {pins_inside[:3]}")
    if args.routed:
        wires_inside = {net for net, layer, boxes in design["routes"]
                        if any(overlaps([value / dbu for value in box], keepout) for box in boxes)}
        checker.result("keep-out wires", bool(design["routes"]) and not wires_inside,
                       f"{len(wires_inside)} signal nets routed in the keep-out {sorted(wires_inside)[:3]}")
    else:
        print("check: keep-out wires not checked, no routed DEF given")
    straps_inside = {f"{net} {layer}" for net, layer, boxes in design["special"]
                     if any(overlaps([value / dbu for value in box], keepout) for box in boxes)}
    checker.result("keep-out straps", not straps_inside, f"{len(straps_inside)} supply layers in the keep-out {sorted(straps_inside)[:3]}")

    # Pin sides
    margin = float(settings["pin_margin"])
    wrong_side = []
    for name, (layer, box) in design["pins"].items():
        if box is None:
            wrong_side.append(f"{name} unplaced")
            continue
        x0, y0, x1, y1 = [value / dbu for value in box]
        side = ("west" if x0 <= die[0] else "east" if x1 >= die[2] else
                "south" if y0 <= die[1] else "north" if y1 >= die[3] else "inside")
        for wanted, patterns in (("west", settings["west_pins"]), ("east", settings["east_pins"]),
                                 ("north", settings["north_pins"])):
            if matches(name, patterns) and side != wanted:
                wrong_side.append(f"{name} on {side}")
        if matches(name, settings["west_pins"]) and y0 < keepout[3] + margin:
            wrong_side.append(f"{name} below the keep-out margin")
    checker.result("pin sides", not wrong_side, f"{len(design['pins'])} pins, {len(wrong_side)} misplaced {wrong_side[:3]}")

    # Memory orientation
    allowed = settings["macro_orientations"]
    turned = [f"{name} {DEF_ORIENTATIONS.get(place[2], place[2])}" for name, (master, place) in macros.items()
              if place is None or DEF_ORIENTATIONS.get(place[2]) not in allowed]
    checker.result("macro orientation", len(macros) == 12 and not turned,
                   f"{len(macros)} memories, {len(turned)} not in {' or '.join(allowed)} {turned[:3]}")

    # Scan chains
    chain_count = int(settings["scan_chains"])
    chains = trace_chains(design, sizes, chain_count)
    scan_flops = {name for name, (master, place) in design["components"].items() if master.startswith("sg13g2_sdf")}
    plain_flops = {name for name, (master, place) in design["components"].items() if master.startswith("sg13g2_df")}
    stitched = [flop for flops, end in chains for flop in flops]
    lengths = [len(flops) for flops, end in chains]
    open_chains = [index for index, (flops, end) in enumerate(chains) if end is None]
    for index, (flops, end) in enumerate(chains):
        print(f"check: chain {index}: {len(flops)} flops, ends at {end}")
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    complete = set(stitched) == scan_flops and len(stitched) == len(scan_flops) and not plain_flops
    checker.result("scan chains", balanced and complete and not open_chains,
                   f"{chain_count} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                   f"{len(stitched)} of {len(scan_flops)} scan flops stitched, {len(plain_flops)} plain flops, "
                   f"{len(open_chains)} chains without a scan output")

    # Routing layers
    lowest, highest = settings["signal_layers"].split("-")
    allowed_layers = LAYER_ORDER[LAYER_ORDER.index(lowest):LAYER_ORDER.index(highest) + 1]
    pin_layers = {layer for layer, box in design["pins"].values() if layer}
    if args.routed:
        used = {layer for net, layer, boxes in design["routes"]} | pin_layers
        checker.result("routing layers", settings["signal_layers"] == "Metal1-Metal5" and bool(design["routes"])
                       and used <= set(allowed_layers),
                       f"signals on {settings['signal_layers']}, wires and pins of the routed layout on {sorted(used)}")
    else:
        checker.result("pin layers", settings["signal_layers"] == "Metal1-Metal5" and pin_layers <= set(allowed_layers),
                       f"signals on {settings['signal_layers']}, pins on {sorted(pin_layers)}; wires not checked, no routed DEF given")

    print(f"check: {'PASS' if checker.failures == 0 else 'FAIL'}, {checker.failures} checks failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
