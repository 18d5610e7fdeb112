#!/usr/bin/env python3
"""Routed flow against the checks of continuous integration."""

import argparse
import fnmatch
import os
import re
import sys

SIGNOFF_NAME = "nozzle_sensor"
SDC_WARNING = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing|is dropped|matches nothing)")
STAGES = ["synth", "floorplan", "pdn", "place", "cts", "route", "checks", "eco", "final", "timing", "gds", "equivalence"]


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"flow-check: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failures += not passed


def read_text(path):
    """The text of a report, or None where the flow left none."""
    if not os.path.exists(path):
        return None
    with open(path) as report:
        return report.read()


def figure(text, label):
    """The value after 'label:' on its own line, or None."""
    found = re.search(rf"^\s*{re.escape(label)}:\s*(\S+)", text or "", re.M)
    return found.group(1) if found else None


def read_pending(path):
    keys = []
    if os.path.exists(path):
        with open(path) as pending:
            for line in pending:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.append(words[0])
    return keys


def pending_covers(keys, item):
    """Whether a row of signoff/pending covers the slack item, such as setup/func/slow."""
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or not fnmatch.fnmatchcase(SIGNOFF_NAME, parts[0].split("-")[0]) or parts[1] != "slack":
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_dir", help="the flow's build folder, such as build/flow")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    directory = args.flow_dir
    checker = Checker()
    print(f"flow-check: reading the reports in {directory}")

    route = read_text(os.path.join(directory, "route_summary.rpt"))
    route_log = read_text(os.path.join(directory, "route.log"))
    checks = read_text(os.path.join(directory, "layout_checks.rpt"))
    checks_log = read_text(os.path.join(directory, "checks.log"))
    for name, text in (("route_summary.rpt", route), ("route.log", route_log),
                       ("layout_checks.rpt", checks), ("checks.log", checks_log)):
        checker.result(f"report {name}", text is not None, "present" if text is not None else "missing, so nothing it holds was checked")

    # Check each mode's constraints for unconstrained endpoints, other gaps and lines that match nothing
    for mode in ("func", "shift"):
        unconstrained = figure(checks, f"unconstrained {mode} endpoints")
        checker.result(f"unconstrained endpoints, {mode}", unconstrained == "0",
                       f"{unconstrained if unconstrained is not None else 'no count'} (layout_checks_setup_{mode}.rpt)")
        gaps = figure(checks, f"check_setup {mode} warnings")
        checker.result(f"check_setup, {mode}", gaps == "0",
                       f"{gaps if gaps is not None else 'no count'} warnings (layout_checks_setup_{mode}.rpt)")
    sdc_lines = []
    if checks_log is not None:
        reading = checks_log.split("checks: constraints read from here", 1)[-1].split("checks: constraints read up to here", 1)[0]
        sdc_lines = [line for line in reading.splitlines() if SDC_WARNING.search(line)]
    checker.result("constraints that match nothing", checks_log is not None and not sdc_lines,
                   f"{len(sdc_lines)} warnings while the modes were read" + (f", first: {sdc_lines[0][:160]}" if sdc_lines else ""))

    # Check the memories and the supplies
    memories = figure(checks, "memories")
    illegal = figure(checks, "illegal memories")
    listed = re.findall(r"^  (.+)$", (checks or "").split("illegal memories:")[-1].split("unconnected supply pins:")[0], re.M)
    checker.result("macros", illegal == "0" and memories == "12",
                   f"{memories} memories, {illegal} outside the die, off the grid, turned or overlapping {listed[:3]}")
    loose = figure(checks, "unconnected supply pins")
    checker.result("supply pins", loose == "0", f"{loose} cell supply pins on no net")
    for net in ("VDD", "VSS"):
        state = re.search(rf"^power grid {net}: (.*)$", checks or "", re.M)
        checker.result(f"power grid {net}", bool(state) and state.group(1) == "connected",
                       state.group(1) if state else "not checked")

    # Check what the router left, and note the overflow of the global route
    table = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", route_log or "", re.M)
    overflow = table[0] if table else None
    print(f"flow-check: NOTE global route overflow: {overflow if overflow is not None else 'no table'} gcell edges over capacity")
    for label, name in (("Unrouted nets", "unrouted nets"), ("Wiring faults other than rings", "wiring faults"),
                        ("Router DRC markers", "router DRC markers"), ("Checker DRC markers", "checker DRC markers"),
                        ("Antenna violations", "antenna violations")):
        value = figure(route, label)
        checker.result(name, value == "0", f"{value if value is not None else 'no count'}")

    # Hold the slack after the detailed route to zero, unless signoff/pending lists the miss
    pending = read_pending(args.pending)
    rows = re.findall(r"^detailed route\s+(\w+)_(\w+)\s+setup\s+(-?[\d.]+) ns, TNS\s+(-?[\d.]+) ns, hold\s+(-?[\d.]+) ns",
                      route or "", re.M)
    checker.result("timed scenes", len(rows) == 4, f"{len(rows)} of 4 modes and corners timed on extracted wires")
    limits = re.findall(r"^detailed route\s+(\w+)\s+.*rule misses (\d+)", route or "", re.M)
    print(f"flow-check: NOTE slew, load and fanout misses: {', '.join(f'{scene} {count}' for scene, count in limits) or 'no count'}")
    for mode, corner, setup, total, hold in rows:
        for kind, slack in (("setup", float(setup)), ("hold", float(hold))):
            item = f"{kind}/{mode}/{corner}"
            if slack >= 0:
                checker.result(f"slack {item}", True, f"{slack:+.3f} ns")
            elif pending_covers(pending, item):
                checker.result(f"slack {item}", True, f"{slack:+.3f} ns, listed in {args.pending}")
            else:
                checker.result(f"slack {item}", False, f"{slack:+.3f} ns, and {args.pending} does not list it")

    # Print the last run time of each stage
    print("flow-check: last run time by stage")
    total = 0
    for stage in STAGES:
        seconds = read_text(os.path.join(directory, f"{stage}.seconds"))
        if seconds is not None:
            total += int(seconds)
            print(f"flow-check:   {stage:<12} {int(seconds):>6} s")
    print(f"flow-check:   {'total':<12} {total:>6} s")

    print(f"flow-check: {'PASS' if checker.failures == 0 else 'FAIL'}, {checker.failures} checks failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
