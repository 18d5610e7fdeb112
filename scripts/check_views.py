#!/usr/bin/env python3
"""Partition views against the netlist's ports."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

SUPPLY_LAYER = "TopMetal1"

# Lists each port of the model and each clock-to-output arc, after the Liberty reader has taken the file
LIBERTY_SCRIPT = """\
read_liberty {path}
set cell [lindex [get_lib_cells */{top}] 0]
if {{$cell eq ""}} {{
    puts "no-cell"
    exit 1
}}
foreach port [get_lib_pins -of_objects $cell] {{
    puts "port [get_name $port]"
}}
foreach arc_set [$cell timing_arc_sets] {{
    if {{[$arc_set role] eq "Reg Clk to Q"}} {{
        puts "clock-to-output [get_name [$arc_set from]] [get_name [$arc_set to]]"
    }}
}}
"""


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"views-check: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failures += not passed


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


def lef_pins(path, top):
    """Signal pins, and supply pins with their layers, of the top macro."""
    with open(path) as lef:
        text = lef.read()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not macro:
        return None, None, None
    signals, supplies = set(), {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = (use.group(1), set(re.findall(r"\bLAYER\s+(\S+)", body)))
        else:
            signals.add(name.replace("\\", ""))
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", macro.group(1), re.M)
    return signals, supplies, size.groups() if size else None


def liberty_view(path, top):
    """Ports and clock-to-output arcs as the Liberty reader sees them, or None where it fails."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(LIBERTY_SCRIPT.format(path=os.path.abspath(path), top=top))
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name],
                             capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    finally:
        os.unlink(script.name)
    output = run.stdout + run.stderr
    errors = [line for line in output.splitlines() if line.startswith("Error") or "no-cell" in line]
    if run.returncode != 0 or errors:
        return None, (errors or [f"exit {run.returncode}"])[0]
    ports = {line.split(None, 1)[1] for line in output.splitlines() if line.startswith("port ")}
    arcs = {tuple(line.split()[1:3]) for line in output.splitlines() if line.startswith("clock-to-output ")}
    return (ports, arcs), ""


def sample(names):
    names = sorted(names)
    return ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views_dir")
    parser.add_argument("--top", default="nozzle_sensor")
    parser.add_argument("--liberty", nargs="+", required=True, help="timing views, one a corner")
    parser.add_argument("--files", nargs="*", default=[], help="further views that must exist and not be empty")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--output", default="res_valid")
    args = parser.parse_args()
    check = Checker()

    # Read the ports of the netlist
    netlist = os.path.join(args.views_dir, f"{args.top}.v")
    ports = netlist_ports(netlist, args.top) if os.path.exists(netlist) else None
    check.result("netlist", bool(ports), f"{len(ports or [])} port bits in {netlist}")
    if not ports:
        return 1

    # Compare the abstract's pins
    lef = os.path.join(args.views_dir, f"{args.top}.lef")
    signals, supplies, size = lef_pins(lef, args.top) if os.path.exists(lef) else (None, None, None)
    if signals is None:
        check.result("lef", False, f"no macro {args.top} in {lef}")
    else:
        missing = ports - signals
        extra = signals - ports
        check.result("lef pins", not missing and not extra,
                     f"{len(signals)} signal pins, size {' x '.join(size or ['?', '?'])} um"
                     + (f", missing {sample(missing)}" if missing else "") + (f", extra {sample(extra)}" if extra else ""))
        uses = {use for use, _ in supplies.values()}
        off_layer = [name for name, (_, layers) in supplies.items() if SUPPLY_LAYER not in layers]
        check.result("lef supplies", uses == {"POWER", "GROUND"} and not off_layer,
                     ", ".join(f"{name} {use.lower()} on {' '.join(sorted(layers))}"
                               for name, (use, layers) in sorted(supplies.items())) or "none")

    # Read each timing view
    for liberty in args.liberty:
        name = os.path.basename(liberty)
        view, error = liberty_view(liberty, args.top) if os.path.exists(liberty) else (None, "missing")
        if view is None:
            check.result(name, False, f"not read: {error}")
            continue
        lib_ports, arcs = view
        missing = ports - lib_ports
        check.result(f"{name} ports", not missing,
                     f"{len(ports & lib_ports)} of {len(ports)} port bits" + (f", missing {sample(missing)}" if missing else ""))
        check.result(f"{name} clock-to-output", (args.clock, args.output) in arcs,
                     f"{args.clock} to {args.output} {'found' if (args.clock, args.output) in arcs else 'missing'}, "
                     f"{len(arcs)} such arcs in all")

    # Check the copies and the rest
    for path in args.files:
        size = os.path.getsize(path) if os.path.exists(path) else 0
        check.result(os.path.basename(path), size > 0, f"{size} bytes")

    print(f"views-check: {'passed' if not check.failures else f'{check.failures} failed'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
