#!/usr/bin/env python3
"""Routed pool of spare cells against the plan in the layout settings."""

import argparse
import collections
import fnmatch
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")
MEMORY_LEFS = [os.path.join(KIT, "sg13g2_sram/lef", name + ".lef") for name in
               ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")]
# Side of the square about each cluster in which the local density is read (um)
WINDOW = 50.0
FLOP = "sg13g2_sdfrbpq_1"
GATE = "sg13g2_slgcp_1"
TIES = {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}
# Cells with one input and one output that the flow puts on clock, scan and hold paths
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|dlygate4sd\d)_?\w*$")
SCAN_FLOPS = re.compile(r"^sg13g2_sdf\w+$")


def read_settings(path):
    """Read the 'set name value' lines of the layout settings, braces across lines too."""
    with open(path) as tcl:
        text = re.sub(r"#[^\n]*", "", tcl.read())
    settings = {}
    for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[name] = value.strip("{}").split() if value.startswith("{") else value
    for name in ("spare_mix", "spare_counts", "spare_units", "spare_reach", "spare_reach_routed", "spare_tie_fanout"):
        if name not in settings:
            sys.exit(f"spares: FAIL settings {path} set no {name}")
    return settings


def read_lef():
    """Pin directions and sizes of the kit's cells."""
    directions = collections.defaultdict(dict)
    sizes = {}
    macro = pin = None
    lines = []
    for path in [CELL_LEF] + MEMORY_LEFS:
        with open(path) as lef:
            lines += lef.readlines()
    if True:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "SIZE" and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1].rstrip(";")
    if not directions:
        sys.exit(f"spares: FAIL no cells read from {CELL_LEF}")
    return directions, sizes


def read_def(path, sizes):
    components = {}
    nets = {}
    ports = {}
    section = None
    statement = []
    scale = 1000.0
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
            if found:
                scale = float(found.group(1))
            found = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;", stripped)
            if found:
                section = found.group(1)
                continue
            if stripped.startswith("END ") and section and stripped[4:] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS", "PINS"):
                continue
            if stripped.startswith("- "):
                statement = [stripped]
            elif statement:
                statement.append(stripped)
            if not statement or not stripped.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", whole)
                if found:
                    name, master = found.group(1).replace("\\", ""), found.group(2)
                    width, height = sizes.get(master, (0.0, 0.0))
                    x = int(found.group(3)) / scale
                    y = int(found.group(4)) / scale
                    components[name] = (master, x + width / 2, y + height / 2)
            elif section == "NETS":
                name = whole.split()[1].replace("\\", "")
                head = whole.split(" + ")[0]
                nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            elif section == "PINS":
                found = re.match(r"- (\S+) \+ NET (\S+)", whole)
                if found:
                    pin_direction = re.search(r"\+ DIRECTION (\w+)", whole)
                    ports[found.group(1).replace("\\", "")] = (found.group(2).replace("\\", ""),
                                                               pin_direction.group(1) if pin_direction else "INPUT")
    if not components or not nets:
        sys.exit(f"spares: FAIL no components or nets read from {path}")
    return components, nets, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed layout")
    parser.add_argument("--settings", required=True, help="layout settings of the release, which plan the pool")
    parser.add_argument("--report", help="file for the pool's figures")
    parser.add_argument("--near", nargs="*", default=[], help="instance patterns whose nearest clusters to report")
    parser.add_argument("--used", action="append", default=[],
                        help="connections of a metal-only change that took spares from the pool, once for each "
                             "change in the order they were made")
    parser.add_argument("--start", action="append", default=[],
                        help="layout before that change, whose nets the connections name as =CELL/PIN, once for "
                             "each --used")
    args = parser.parse_args()
    if len(args.used) != len(args.start):
        parser.error("every --used needs its own --start")

    settings = read_settings(args.settings)
    mix = {master: int(count) for master, count in zip(settings["spare_mix"][::2], settings["spare_mix"][1::2])}
    planned = {region: int(count) for region, count in zip(settings["spare_counts"][::2], settings["spare_counts"][1::2])}
    units = settings["spare_units"]
    reach = float(settings["spare_reach"])
    reach_routed = float(settings["spare_reach_routed"])
    tie_fanout = int(settings["spare_tie_fanout"])
    directions, sizes = read_lef()
    print(f"spares: reading {args.def_file}")
    components, nets, ports = read_def(args.def_file, sizes)
    failures = []
    lines = []

    # Connections of every pin, and each net's driver
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        return directions.get(components[inst][0], {}).get(pin, "UNKNOWN") if inst in components else "UNKNOWN"

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if direction_of_port(pin) == "INPUT":
                    return ("PIN", pin)
            elif direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def direction_of_port(port):
        return ports[port][1] if port in ports else "INPUT"

    def loads(net):
        return [(inst, pin) for inst, pin in nets.get(net, []) if inst != "PIN" and direction(inst, pin) == "INPUT"]

    def source_port(net, depth=0):
        """The port that drives a net through pass-through cells, inverters and clock gates' clock input."""
        found = driver(net)
        if found is None or depth > 64:
            return None
        inst, pin = found
        if inst == "PIN":
            return pin
        master = components[inst][0]
        if PASS_THROUGH.match(master) or master.startswith("sg13g2_inv_"):
            return source_port(net_of.get((inst, "A")), depth + 1)
        if master == GATE:
            return source_port(net_of.get((inst, "CLK")), depth + 1)
        return None

    def gated_by(net, gate, depth=0):
        """Whether a clock net comes from a gate's output, through pass-through cells."""
        found = driver(net)
        if found is None or depth > 64 or found[0] == "PIN":
            return False
        if found[0] == gate:
            return True
        if PASS_THROUGH.match(components[found[0]][0]):
            return gated_by(net_of.get((found[0], "A")), gate, depth + 1)
        return False

    def scan_loads(net, depth=0):
        """Scan inputs that a net reaches through pass-through cells and lockup latches, and other loads."""
        reached = []
        other = []
        for inst, pin in loads(net):
            master = components[inst][0]
            if pin == "SCD" and SCAN_FLOPS.match(master):
                reached.append(inst)
            elif inst.startswith("scan_out_gate_") and pin == "A":
                reached.append(None)
            elif inst.startswith("scan_lockup_") and pin == "D" and depth < 64:
                more, rest = scan_loads(net_of.get((inst, "Q")), depth + 1)
                reached += more
                other += rest
            elif (PASS_THROUGH.match(master) or master.startswith("sg13g2_inv_")) and depth < 64:
                output = next((p for p, d in directions[master].items() if d == "OUTPUT"), None)
                more, rest = scan_loads(net_of.get((inst, output)), depth + 1)
                reached += more
                other += rest
            else:
                other.append(inst)
        return reached, other

    def feeds_scan_only(net):
        reached, other = scan_loads(net)
        return len(reached) == 1 and not other

    def next_scan_flop(net):
        reached, other = scan_loads(net)
        flops = [inst for inst in reached if inst is not None]
        if len(reached) != 1:
            failures.append(f"net {net} reaches {len(reached)} scan inputs")
        return flops[0] if len(flops) == 1 and len(reached) == 1 else None

    # Read each change's connections, with the nets that it names resolved in the layout before it
    # A later change may move a pin that an earlier one joined, so its connection replaces the earlier one.
    used = {}
    taken = []
    for table_path, start_path in zip(args.used, args.start):
        print(f"spares: reading {start_path}")
        start_nets = read_def(start_path, sizes)[1]
        start_net_of = {pin: net for net, pins in start_nets.items() for pin in pins}
        with open(table_path) as table:
            for number, line in enumerate(table, 1):
                line = line.split("#")[0].split()
                if not line:
                    continue
                if len(line) != 3:
                    sys.exit(f"spares: FAIL cannot read line {number} of {table_path}")
                cell, pin, target = line
                if target.startswith("="):
                    reference = target[1:].rsplit("/", 1)
                    target = start_net_of.get(tuple(reference))
                    if target is None:
                        sys.exit(f"spares: FAIL {line[2]} is on no net in {start_path}")
                used[(cell, pin)] = target
    if used:
        for (cell, pin), target in sorted(used.items()):
            if cell not in components:
                failures.append(f"change: {cell} is not in the layout")
            elif net_of.get((cell, pin)) != target:
                failures.append(f"change: {cell}/{pin} is on {net_of.get((cell, pin))}, not on {target}")
        taken = sorted({cell for cell, pin in used if cell.startswith("spare_") and pin != "SCD"})
        chained = sorted({cell for cell, pin in used if cell.startswith("spare_")} - set(taken))
        lines.append(f"change: {len(used)} connections, {len(taken)} spares taken, {len(chained)} spare flops moved "
                     f"in their chain alone")

    # Sort the spare cells into clusters
    regions = sorted(planned, key=len, reverse=True)
    clusters = collections.defaultdict(list)
    for name, (master, x, y) in components.items():
        if not name.startswith("spare_"):
            continue
        for region in regions:
            found = re.match(rf"spare_{re.escape(region)}_(\d+)_(\w+)_(\d+)$", name)
            if found:
                clusters[(region, int(found.group(1)))].append(name)
                break
        else:
            failures.append(f"{name} belongs to no planned region")

    # Count by region and kind
    by_region = collections.Counter(region for region, index in clusters)
    for region in sorted(set(planned) | set(by_region)):
        line = f"region {region}: {by_region.get(region, 0)} clusters, the plan {planned.get(region, 0)}"
        lines.append(line)
        if by_region.get(region, 0) != planned.get(region, 0):
            failures.append(line)
    kinds = collections.Counter()
    centers = {}
    for key, names in sorted(clusters.items()):
        masters = collections.Counter(components[name][0] for name in names)
        kinds.update(masters)
        for master, count in mix.items():
            if masters.get(master, 0) != count:
                failures.append(f"cluster {key[0]} {key[1]} holds {masters.get(master, 0)} of {master}, the plan {count}")
        for master in masters:
            if master not in mix and master not in TIES:
                failures.append(f"cluster {key[0]} {key[1]} holds {master}, which the plan does not name")
        points = [components[name][1:] for name in names]
        centers[key] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spread = max(abs(p[0] - centers[key][0]) + abs(p[1] - centers[key][1]) for p in points)
        if spread > 50.0:
            failures.append(f"cluster {key[0]} {key[1]} spreads {spread:.1f} um from its center")
    for key, (cx, cy) in sorted(centers.items()):
        lines.append(f"cluster {key[0]} {key[1]} at ({cx:.1f}, {cy:.1f}) um")
    lines.append("kinds: " + ", ".join(f"{master} {count}" for master, count in sorted(kinds.items())))
    area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for names in clusters.values() for name in names)
    lines.append(f"pool: {len(clusters)} clusters, {sum(len(names) for names in clusters.values())} cells, {area:.1f} um2")
    if used:
        taken_kinds = collections.Counter(components[cell][0] for cell in taken if cell in components)
        lines.append("change takes: " + ", ".join(f"{master} {count}" for master, count in sorted(taken_kinds.items())))
        lines.append("change leaves: " + ", ".join(f"{master} {count - taken_kinds.get(master, 0)}"
                                                   for master, count in sorted(kinds.items())))
        by_cluster = collections.defaultdict(list)
        for cell in taken:
            for key, names in clusters.items():
                if cell in names:
                    by_cluster[key].append(cell[len(f"spare_{key[0]}_{key[1]}_"):])
        for key, cells in sorted(by_cluster.items()):
            lines.append(f"change takes from cluster {key[0]} {key[1]}: {' '.join(cells)}")

    # Inputs on the cluster's own tie nets, outputs unloaded
    for key, names in sorted(clusters.items()):
        label = f"cluster {key[0]} {key[1]}"
        members = set(names)
        for name in names:
            master = components[name][0]
            for pin, pin_direction in directions[master].items():
                net = net_of.get((name, pin))
                if master in TIES:
                    if pin_direction == "OUTPUT":
                        if net is None:
                            failures.append(f"{label}: tie {name} drives nothing")
                            continue
                        tied = loads(net)
                        outside = [inst for inst, load_pin in tied if inst not in members]
                        if outside:
                            failures.append(f"{label}: tie net {net} reaches {outside[0]} outside the cluster")
                        if len(tied) > tie_fanout:
                            failures.append(f"{label}: tie net {net} has {len(tied)} loads, over {tie_fanout}")
                    continue
                if pin_direction not in ("INPUT", "OUTPUT"):
                    continue
                if (name, pin) in used:
                    if pin_direction == "OUTPUT" and (net is None or not loads(net)):
                        failures.append(f"{label}: {name}/{pin} is taken by the change but drives nothing")
                    continue
                if pin_direction == "INPUT":
                    wanted = {(FLOP, "RESET_B"): "high"}.get((master, pin), "low")
                    if (master, pin) in {(FLOP, "SCE"), (GATE, "SCE")}:
                        if net is None or source_port(net) != "scan_en":
                            failures.append(f"{label}: {name}/{pin} is not on the scan_en tree")
                        continue
                    if (master, pin) == (GATE, "CLK"):
                        if net is None or source_port(net) != "clk_core":
                            failures.append(f"{label}: {name}/CLK is not on the clk_core tree")
                        continue
                    if (master, pin) == (FLOP, "CLK"):
                        if net is None or source_port(net) != "clk_core" or not gated_by(net, f"spare_{key[0]}_{key[1]}_slgcp_1_0"):
                            failures.append(f"{label}: {name}/CLK is not clocked by its cluster's gate")
                        continue
                    if (master, pin) == (FLOP, "SCD"):
                        continue
                    found = driver(net) if net else None
                    if found is None or found[0] not in members or components[found[0]][0] not in TIES \
                            or TIES[components[found[0]][0]] != wanted:
                        failures.append(f"{label}: {name}/{pin} is not on a {wanted} tie net of its cluster")
                else:
                    if master == GATE:
                        continue
                    if master == FLOP and name in taken:
                        if net is None or not loads(net):
                            failures.append(f"{label}: {name}/{pin} is taken by the change but drives nothing")
                        continue
                    if master == FLOP:
                        if net is None or not feeds_scan_only(net):
                            failures.append(f"{label}: {name}/{pin} drives more than the next scan input")
                        continue
                    if net is not None and loads(net):
                        failures.append(f"{label}: {name}/{pin} drives {loads(net)[0][0]}")

    # Trace every chain from its scan input
    chains = []
    chained = set()
    for port in sorted(ports):
        found = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not found:
            continue
        order = []
        net = ports[port][0]
        for step in range(100000):
            following = next_scan_flop(net)
            if following is None:
                break
            order.append(following)
            net = net_of.get((following, "Q"))
            if net is None:
                break
        chains.append(order)
        chained.update(order)
    lengths = [len(order) for order in chains]
    scan_flops = [name for name, (master, x, y) in components.items() if SCAN_FLOPS.match(master)]
    lines.append(f"chains: {len(chains)} of lengths {' '.join(str(length) for length in lengths)}, "
                 f"{len(chained)} of {len(scan_flops)} scan flops")
    if len(chains) != 8 or not lengths or max(lengths) - min(lengths) > 1:
        failures.append(f"chains are not eight and balanced: {lengths}")
    if len(chained) != len(scan_flops):
        failures.append(f"{len(scan_flops) - len(chained)} scan flops are on no chain")
    for key in sorted(clusters):
        flop = f"spare_{key[0]}_{key[1]}_sdfrbpq_1_0"
        if flop in components and flop not in chained:
            failures.append(f"cluster {key[0]} {key[1]}: its flop is on no chain")

    # Every cell of the served units within reach of a cluster
    farthest = (0.0, None)
    served = 0
    beyond = 0
    for name, (master, x, y) in components.items():
        if name.split("/")[0] not in units or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        served += 1
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centers.values()) if centers else math.inf
        if nearest > reach:
            beyond += 1
        if nearest > farthest[0]:
            farthest = (nearest, name)
    lines.append(f"reach: {served} cells of {' '.join(units)}, {beyond} farther than {reach:.0f} um from a cluster, "
                 f"the farthest {farthest[0]:.1f} um ({farthest[1]}), the routed layout's bound {reach_routed:.0f} um")
    if served == 0 or farthest[0] > reach_routed:
        failures.append(f"{farthest[1]} stands {farthest[0]:.1f} um from the nearest cluster, over {reach_routed:.0f} um")

    # No cell outside the pool is left without a load
    unloaded = []
    for name, (master, x, y) in components.items():
        if name in {n for names in clusters.values() for n in names} or master.startswith(
                ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie", "RM_")):
            continue
        outputs = [pin for pin, pin_direction in directions.get(master, {}).items() if pin_direction == "OUTPUT"]
        if outputs and not any(net_of.get((name, pin)) and (loads(net_of[(name, pin)]) or
                                                             any(inst == "PIN" for inst, p in nets[net_of[(name, pin)]]))
                               for pin in outputs):
            unloaded.append(name)
    lines.append(f"cells outside the pool without a load: {len(unloaded)}")
    for name in unloaded[:10]:
        failures.append(f"{name} ({components[name][0]}) is outside the pool and drives nothing")

    # Distances from named cells to the nearest cluster of each region
    for pattern in args.near:
        for name in sorted(fnmatch.filter(components, pattern)):
            x, y = components[name][1:]
            nearest = {}
            for key, (cx, cy) in centers.items():
                distance = abs(x - cx) + abs(y - cy)
                if key[0] not in nearest or distance < nearest[key[0]][0]:
                    nearest[key[0]] = (distance, key)
            ranked = sorted(nearest.values())[:4]
            lines.append(f"near {name}: " + ", ".join(f"{key[0]} {key[1]} at {d:.1f} um" for d, key in ranked))

    # Local density about each cluster, with and without its spares, over the rows that the memories leave
    blocks = []
    for name, (master, x, y) in components.items():
        if master.startswith("RM_"):
            width, height = sizes[master]
            blocks.append((x - width / 2, y - height / 2, x + width / 2, y + height / 2))
    spare_names = {name for names in clusters.values() for name in names}
    grid = collections.defaultdict(list)
    for name, (master, x, y) in components.items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "RM_")) or master not in sizes:
            continue
        grid[(int(x // WINDOW), int(y // WINDOW))].append(name)
    densities = []
    for key, (cx, cy) in sorted(centers.items()):
        box = (cx - WINDOW / 2, cy - WINDOW / 2, cx + WINDOW / 2, cy + WINDOW / 2)
        free = WINDOW * WINDOW
        for block in blocks:
            free -= max(0.0, min(box[2], block[2]) - max(box[0], block[0])) * max(0.0, min(box[3], block[3]) - max(box[1], block[1]))
        used = spared = 0.0
        for column in range(int(box[0] // WINDOW), int(box[2] // WINDOW) + 1):
            for row in range(int(box[1] // WINDOW), int(box[3] // WINDOW) + 1):
                for name in grid.get((column, row), ()):
                    master, x, y = components[name]
                    if box[0] <= x < box[2] and box[1] <= y < box[3]:
                        area = sizes[master][0] * sizes[master][1]
                        used += area
                        spared += area if name in spare_names else 0.0
        if free > 0:
            densities.append((used / free, (used - spared) / free, key))
    if densities:
        top = max(densities)
        lines.append(f"local density in {WINDOW:.0f} um about each cluster: mean {sum(d[0] for d in densities) / len(densities):.1%} "
                     f"with spares, {sum(d[1] for d in densities) / len(densities):.1%} without; highest {top[0]:.1%} "
                     f"({top[1]:.1%} without) at {top[2][0]} {top[2][1]}")

    for line in lines:
        print(f"spares: {line}")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines + [f"FAIL {failure}" for failure in failures]) + "\n")
    for failure in failures[:40]:
        print(f"spares: FAIL {failure}")
    if failures:
        print(f"spares: FAIL, {len(failures)} findings")
        sys.exit(1)
    print("spares: PASS")


if __name__ == "__main__":
    main()
