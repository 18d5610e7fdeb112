#!/usr/bin/env python3
"""Hand-off views against the final layout."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

# Distance in um within which two coordinates count as equal
TOLERANCE = 0.0005

# Orientation of a placed pin, as a map of its local x and y
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

# Lists each port of the model and each arc, after the Liberty reader has taken the file
LIBERTY_SCRIPT = """\
read_liberty {path}
set cell [lindex [get_lib_cells */{top}] 0]
if {{$cell eq ""}} {{
    puts "no-cell"
    exit 1
}}
foreach port [get_lib_pins -of_objects $cell] {{
    puts "port [get_name $port] [get_property $port direction] [get_property $port is_clock]"
}}
foreach arc_set [$cell timing_arc_sets] {{
    set from [$arc_set from]
    puts "arc [get_name [$arc_set to]] [expr {{$from eq "NULL" ? "-" : [get_name $from]}}] [$arc_set role]"
}}
puts "views-check-end"
"""


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"views-check: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        self.failures += not passed


def sample(names):
    names = sorted(names)
    return ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")


def differences(missing, extra):
    return (f", missing {sample(missing)}" if missing else "") + (f", extra {sample(extra)}" if extra else "")


def rounded(rect):
    return tuple(round(value / TOLERANCE) for value in rect)


def edge(rects, width, height):
    """Side of the outline that a pin's shapes touch, or inside."""
    sides = set()
    for x1, y1, x2, y2 in rects:
        sides.update(side for side, touches in (("W", abs(x1) < TOLERANCE), ("E", abs(x2 - width) < TOLERANCE),
                                                ("S", abs(y1) < TOLERANCE), ("N", abs(y2 - height) < TOLERANCE)) if touches)
    return "".join(sorted(sides)) or "inside"


def def_layout(path, top):
    """Outline and pins of the layout's DEF, read up to the end of its pins."""
    units, die, pins, design = None, None, {}, None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
            elif words[0] == "PINS":
                break
        else:
            return None
        if design != top or units is None or die is None or len(die) != 4:
            return None

        # Gather each pin's statement up to its semicolon
        statement = ""
        for line in layout:
            if line.startswith("END PINS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            named = re.match(r"\s*-\s+(\S+)", statement)
            if not named:
                return None
            name = named.group(1)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            rects = []
            # A pin may have several ports, each placed on its own
            for port in re.split(r"\+\s+PORT\b", statement)[1:] or [statement]:
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
                if not place:
                    continue
                origin_x, origin_y, orientation = float(place.group(1)), float(place.group(2)), place.group(3)
                for layer, *corners in re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\S+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                                   r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                    x1, y1, x2, y2 = (float(value) for value in corners)
                    points = [ORIENTATIONS[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
                    xs = [origin_x + x - die[0] for x, _ in points]
                    ys = [origin_y + y - die[1] for _, y in points]
                    rects.append((layer, tuple(value / units for value in (min(xs), min(ys), max(xs), max(ys)))))
            pins[name] = {"direction": direction.group(1) if direction else "?",
                          "use": use.group(1) if use else "SIGNAL", "rects": rects}
            statement = ""
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    return width, height, pins


def lef_macro(path, top):
    """Size and pins of the abstract's macro."""
    with open(path) as lef:
        text = lef.read()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not macro:
        return None
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        use = re.search(r"\bUSE\s+(\w+)", body)
        rects, layer = [], None
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", body, re.S | re.M):
            for statement in port.split(";"):
                words = statement.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    rects.append((layer, tuple(float(value) for value in words[-4:])))
                elif words[:1] == ["POLYGON"]:
                    values = [float(value) for value in words[1:]]
                    xs, ys = values[0::2], values[1::2]
                    rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        pins[name.replace("\\", "")] = {"direction": direction.group(1) if direction else "?",
                                        "use": use.group(1) if use else "SIGNAL", "rects": rects}
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def netlist_ports(path, top):
    """Every bit of the top module's ports, by the declarations of its header."""
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        return None
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
        for name in (part.strip() for part in names.split(",")):
            if not width:
                ports.add(name)
                continue
            high, low = (int(bound) for bound in width.strip("[]").split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{name}[{bit}]")
    return ports


def sdc_commands(path):
    """The file's commands, continuation lines joined, and any line that reads another file."""
    commands, current = [], ""
    with open(path) as sdc:
        for line in sdc:
            if not current and line.lstrip().startswith("#"):
                continue
            current += line.rstrip("\n")
            if current.endswith("\\"):
                current = current[:-1] + " "
                continue
            if current.strip():
                commands.append(current.strip())
            current = ""
    return commands


def sdc_ports(commands, command, *flags):
    """Ports named by every command of this kind that has all the flags."""
    ports = set()
    for line in commands:
        words = line.split()
        if words[0] == command and all(flag in words for flag in flags):
            for names in re.findall(r"get_ports\s+\{([^}]*)\}", line):
                ports.update(names.split())
            for name in re.findall(r"get_ports\s+([^\s{}\[\]]+)\]", line):
                ports.add(name)
    return ports


def liberty_view(path, top):
    """Ports and arcs as the Liberty reader sees them, or None where it fails."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(LIBERTY_SCRIPT.format(path=os.path.abspath(path), top=top))
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name],
                             capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    finally:
        os.unlink(script.name)
    lines = (run.stdout + run.stderr).splitlines()
    errors = [line for line in lines if line.startswith("Error") or line == "no-cell"]
    if run.returncode != 0 or errors or "views-check-end" not in lines:
        return None, (errors or [f"exit {run.returncode}, no end marker"])[0]
    ports, arcs = {}, {}
    for line in lines:
        words = line.split(None, 3)
        if words[0] == "port" and len(words) == 4:
            ports[words[1]] = (words[2], words[3] == "1")
        elif words[0] == "arc" and len(words) == 4:
            arcs.setdefault(words[1], set()).add((words[2], words[3]))
    # A bus stands for its bits, which the reader lists too
    ports = {name: value for name, value in ports.items() if f"{name}[0]" not in ports}
    return (ports, arcs), ""


def clock_to_output_delays(path):
    """Largest clock-to-output delay of each output, from the file's tables."""
    delays, pin, timing_type, reading = {}, None, None, False
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin, timing_type = found.group(1), None
                continue
            found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if found:
                timing_type = found.group(1)
                continue
            if re.match(r"\s*(cell_rise|cell_fall)\s*\(", line) and timing_type in ("rising_edge", "falling_edge"):
                reading = True
            if reading and "values" in line or reading and re.match(r'\s*"', line):
                for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", line.split("values", 1)[-1]):
                    delays[pin] = max(delays.get(pin, float("-inf")), float(value))
                if line.rstrip().endswith(");"):
                    reading = False
    return delays


def operating_point(path):
    """Nominal voltage and temperature that the Liberty file states."""
    found = {}
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*(-?[\d.]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or re.match(r"\s*cell\s*\(", line):
                break
    return found.get("voltage"), found.get("temperature")


def spef_header(path):
    """Design, capacitance unit and ports of a SPEF file, read up to its first net."""
    design, unit, names, ports = None, None, {}, set()
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] == "*C_UNIT":
                unit = " ".join(words[1:3])
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*") and len(words) >= 2 and words[0][1:].isdigit() and section == "*NAME_MAP":
                names[words[0]] = words[1].replace("\\", "")
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                ports.add(names.get(words[0], words[0]).replace("\\", ""))
    return design, unit, ports


def check_lef(check, path, top, width, height, pins):
    """Outline, pin count, and each pin's layers, edge, shapes and direction against the layout."""
    macro = lef_macro(path, top) if os.path.exists(path) else None
    if macro is None:
        check.result("lef", False, f"no macro {top} in {path}")
        return
    size, lef_pins = macro
    check.result("lef outline", size is not None and abs(size[0] - width) < TOLERANCE and abs(size[1] - height) < TOLERANCE,
                 f"{' x '.join(f'{value:g}' for value in size) if size else 'no size'} um, layout {width:g} x {height:g} um")
    check.result("lef pin count", set(pins) == set(lef_pins),
                 f"{len(lef_pins)} pins, layout {len(pins)}" + differences(set(pins) - set(lef_pins), set(lef_pins) - set(pins)))

    wrong, sides = [], {}
    for name in sorted(set(pins) & set(lef_pins)):
        ours, theirs = pins[name], lef_pins[name]
        layers = [" ".join(sorted({layer for layer, _ in pin["rects"]})) for pin in (ours, theirs)]
        edges = [edge([rect for _, rect in pin["rects"]], width, height) for pin in (ours, theirs)]
        shapes = [sorted((layer, rounded(rect)) for layer, rect in pin["rects"]) for pin in (ours, theirs)]
        sides[edges[0]] = sides.get(edges[0], 0) + 1
        if layers[0] != layers[1]:
            wrong.append(f"{name} on {layers[1] or 'no layer'}, layout {layers[0]}")
        elif edges[0] != edges[1]:
            wrong.append(f"{name} at edge {edges[1]}, layout {edges[0]}")
        elif shapes[0] != shapes[1]:
            wrong.append(f"{name} shapes moved")
        elif (ours["direction"], ours["use"]) != (theirs["direction"], theirs["use"]):
            wrong.append(f"{name} {theirs['direction']} {theirs['use']}, layout {ours['direction']} {ours['use']}")
    check.result("lef pin layers and edges", not wrong,
                 ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
                 + (f"; wrong: {'; '.join(wrong[:5])}" + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "")
                    if wrong else ""))


def check_sdc(check, path, mode, signals):
    """Whether the mode's constraints stand alone, and the ports that they time."""
    if not os.path.exists(path):
        check.result(f"{mode} sdc", False, f"{path} missing")
        return None
    commands = sdc_commands(path)
    reads = [line for line in commands if line.split()[0] in ("source", "read_sdc", "include")]
    drivers = [line for line in commands if line.split()[0] in ("set_driving_cell", "set_drive")]
    check.result(f"{mode} sdc stands alone", not reads and not drivers,
                 f"{len(commands)} commands" + (f", reads {reads[0]}" if reads else "")
                 + (f", sets a driver: {drivers[0][:80]}" if drivers else ""))

    clocks = sdc_ports(commands, "create_clock")
    constant = sdc_ports(commands, "set_case_analysis")
    no_hold = sdc_ports(commands, "set_false_path", "-hold", "-from") - sdc_ports(commands, "set_false_path", "-to") \
        - sdc_ports(commands, "set_false_path", "-through")
    inputs = sdc_ports(commands, "set_input_delay") - constant - clocks
    outputs = sdc_ports(commands, "set_output_delay")
    unknown = (inputs | outputs | clocks | constant) - signals
    check.result(f"{mode} sdc ports", not unknown and bool(clocks),
                 f"clocks {' '.join(sorted(clocks))}, {len(inputs)} inputs and {len(outputs)} outputs timed, "
                 f"{len(constant)} held constant" + (f", unknown {sample(unknown)}" if unknown else ""))
    return clocks, inputs, outputs, no_hold


def check_liberty(check, path, top, corner, signals, directions, timed, tied):
    """Ports, operating point and arcs of one timing view."""
    name = os.path.basename(path)
    view, error = liberty_view(path, top) if os.path.exists(path) else (None, "missing")
    if view is None:
        check.result(name, False, f"not read: {error}")
        return False
    lib_ports, arcs = view
    turned = {port for port in signals & set(lib_ports) if lib_ports[port][0] != directions[port]}
    check.result(f"{name} ports", set(lib_ports) == signals and not turned,
                 f"{len(signals & set(lib_ports))} of {len(signals)} signal pins"
                 + differences(signals - set(lib_ports), set(lib_ports) - signals)
                 + (f", direction differs on {sample(turned)}" if turned else ""))

    # Compare the operating point with the corner's name
    named = re.search(r"(\d+)p(\d+)V_(m?\d+)C$", corner)
    expected = (float(f"{named.group(1)}.{named.group(2)}"), float(named.group(3).replace("m", "-"))) if named else None
    stated = operating_point(path)
    check.result(f"{name} corner", expected == stated,
                 f"{stated[0]} V, {stated[1]} C" + ("" if expected == stated else
                                                   f", the name says {expected[0]} V, {expected[1]} C" if expected else
                                                   f", no voltage and temperature in the name {corner}"))

    # Require the arcs of every timed port
    if timed is None:
        check.result(f"{name} arcs", False, "no constraints to judge them by")
        return False
    clocks, inputs, outputs, no_hold = timed
    roles = {port: {role for _, role in arcs.get(port, ())} for port in signals}
    short = [f"{port} not a clock" for port in sorted(clocks) if not lib_ports.get(port, ("", False))[1]]
    for port in sorted(inputs):
        needed = {"setup"} | (set() if port in no_hold else {"hold"})
        if needed - roles[port]:
            short.append(f"{port} without {' '.join(sorted(needed - roles[port]))}")
    for port in sorted(outputs):
        is_tied = any(fnmatch.fnmatchcase(port, pattern) for pattern in tied)
        if is_tied and roles[port]:
            short.append(f"{port} has arcs, but is listed as tied off")
        elif not is_tied and "Reg Clk to Q" not in roles[port]:
            short.append(f"{port} without clock-to-output")
    counts = {role: sum(role in found for found in roles.values()) for role in ("setup", "hold", "Reg Clk to Q")}
    check.result(f"{name} arcs", not short,
                 f"setup on {counts['setup']}, hold on {counts['hold']}, clock-to-output on {counts['Reg Clk to Q']} ports"
                 + (f"; {'; '.join(short[:5])}" + (f" and {len(short) - 5} more" if len(short) > 5 else "") if short else ""))
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views_dir")
    parser.add_argument("--def", dest="layout", required=True, help="the final layout's DEF, the reference")
    parser.add_argument("--top", default="nozzle_sensor")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first, then the fast corner")
    parser.add_argument("--spef-corners", nargs="+", default=["slow", "fast"], help="parasitics, maximum RC first")
    parser.add_argument("--tied", nargs="*", default=[],
                        help="MODE=PATTERN: outputs that the design ties off in that mode, so they carry no arc")
    parser.add_argument("--files", nargs="*", default=[], help="further views that must exist and not be empty")
    parser.add_argument("--same-lef", help="an earlier release's LEF, which the new one must equal but for comments "
                        "and the pins' antenna figures, which follow the routing inside")
    args = parser.parse_args()
    check = Checker()
    tied = {}
    for entry in args.tied:
        mode, _, pattern = entry.partition("=")
        tied.setdefault(mode, []).append(pattern)

    # Read the layout's outline and pins
    print(f"views-check: reading {args.layout}", flush=True)
    layout = def_layout(args.layout, args.top) if os.path.exists(args.layout) else None
    if layout is None:
        check.result("layout", False, f"no outline and pins of {args.top} in {args.layout}")
        print("views-check: 1 failed")
        return 1
    width, height, pins = layout
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    directions = {name: pins[name]["direction"].lower() for name in signals}
    check.result("layout", bool(signals), f"{width:g} x {height:g} um, {len(pins)} pins, {len(signals)} of them signals")

    # Compare the netlist's ports
    netlist = os.path.join(args.views_dir, f"{args.top}.v")
    ports = (netlist_ports(netlist, args.top) if os.path.exists(netlist) else None) or set()
    check.result("netlist ports", ports == signals,
                 f"{len(ports)} port bits in {netlist}" + differences(signals - ports, ports - signals))

    check_lef(check, os.path.join(args.views_dir, f"{args.top}.lef"), args.top, width, height, pins)

    # Hold the abstract to the earlier release's, outline, pins and obstructions alike
    if args.same_lef:
        def statements(path):
            if not os.path.exists(path):
                return None
            with open(path) as text:
                return [line.rstrip() for line in text
                        if line.strip() and not line.lstrip().startswith(("#", "ANTENNA"))]
        built = statements(os.path.join(args.views_dir, f"{args.top}.lef"))
        earlier = statements(args.same_lef)
        changed = None
        if built is not None and earlier is not None:
            changed = next((index for index, (new, old) in enumerate(zip(built, earlier)) if new != old),
                           None if len(built) == len(earlier) else min(len(built), len(earlier)))
        check.result("lef equals the earlier release's", built is not None and earlier is not None and changed is None,
                     f"{len(built or [])} statements against {len(earlier or [])} in {args.same_lef}"
                     + (f", first difference at statement {changed + 1}" if changed is not None else ""))

    # Read each mode's constraints and its timing views
    delays = {}
    for mode in args.modes:
        timed = check_sdc(check, os.path.join(args.views_dir, f"{args.top}_{mode}.sdc"), mode, signals)
        for corner in args.corners:
            liberty = os.path.join(args.views_dir, f"{args.top}_{mode}_{corner}.lib")
            if check_liberty(check, liberty, args.top, corner, signals, directions, timed, tied.get(mode, [])):
                delays[(mode, corner)] = clock_to_output_delays(liberty)

    # The fast corner's clock-to-output must undercut the slow one's
    slow, fast = args.corners[0], args.corners[-1]
    for mode in args.modes:
        if (mode, slow) not in delays or (mode, fast) not in delays:
            continue
        shared = set(delays[(mode, slow)]) & set(delays[(mode, fast)])
        slower = sorted(port for port in shared if delays[(mode, fast)][port] >= delays[(mode, slow)][port])
        ratio = max((delays[(mode, fast)][port] / delays[(mode, slow)][port] for port in shared
                     if delays[(mode, slow)][port] > 0), default=None)
        check.result(f"{mode} fast below slow", bool(shared) and not slower,
                     (f"{len(shared)} outputs, fast at most {ratio:.0%} of slow" if ratio is not None else "no outputs")
                     + (f", not faster: {sample(slower)}" if slower else ""))

    # Compare each corner's parasitics
    units = []
    for corner in args.spef_corners:
        spef = os.path.join(args.views_dir, f"{args.top}_{corner}.spef")
        design, unit, spef_ports = spef_header(spef) if os.path.exists(spef) else (None, None, set())
        check.result(f"{corner} spef", design == args.top and unit is not None and signals <= spef_ports,
                     f"design {design}, capacitance unit {unit}, {len(spef_ports)} ports" + differences(signals - spef_ports, set()))
        units.append(float(unit.split()[0]) if unit else None)
    if len(units) == 2 and None not in units:
        check.result("spef corners", units[0] > units[1], f"capacitance unit {units[0]:g} at maximum RC, {units[1]:g} at minimum")

    # Check the copies and the rest
    for path in args.files:
        size = os.path.getsize(path) if os.path.exists(path) else 0
        check.result(os.path.basename(path), size > 0, f"{size} bytes")

    print(f"views-check: {'passed' if not check.failures else f'{check.failures} failed'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
