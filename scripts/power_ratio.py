#!/usr/bin/env python3
"""Standard-cell power at idle and at the product rate against full load."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Limits of the partition hand-off sheet, Targets
LIMITS = {"product": 0.55, "idle": 0.15}
FULL_LOAD = "workload"
RUNS = ("workload", "product", "idle")
REQUIRED_ANNOTATION = 0.95

SET_CYCLES = 1024
PRODUCT_BEATS = 3
PRODUCT_SLOT_CYCLES = 32
BEATS_PER_SET = 256


def core_period_ns():
    with open("design.json") as design:
        return float(json.load(design)["clocks"][0]["period_ns"])


def read_run(log_path):
    figures = {}
    passed = False
    failed = False
    with open(log_path, errors="replace") as log:
        for line in log:
            found = re.match(r"FIGURE (\w+) ([-\d.]+)\s*$", line)
            if found:
                figures[found.group(1)] = float(found.group(2))
            passed |= line.strip() == "BENCH PASS"
            failed |= line.startswith("BENCH FAIL")
    return figures, passed and not failed


def steady_window(run, figures, period):
    """Whole repeats of the run's traffic, once it has reached steady state."""
    start = figures.get(f"{run}_start_ns")
    end = figures.get(f"{run}_end_ns")
    if start is None or end is None:
        raise ValueError(f"the run prints no {run}_start_ns and {run}_end_ns")
    if run == "idle":
        return start, end

    # Skip the first two saturated sets, which fill both banks, then take whole sets of 1,024 cycles
    if run == "workload":
        repeat = SET_CYCLES * period
        skip = 2
        count = math.floor((end - start) / repeat) - 3

    # Skip the first fill at the product rate, then take whole fills of 256 * 32 / 3 cycles, each running one set
    else:
        repeat = BEATS_PER_SET * PRODUCT_SLOT_CYCLES / PRODUCT_BEATS * period
        skip = 1
        count = math.floor((end - start) / repeat) - 1
    if count < 1:
        raise ValueError(f"{end - start:.0f} ns of {run} hold no steady repeat of {repeat:.0f} ns")
    first = start + skip * repeat
    return first, first + count * repeat


def window(args):
    figures, passed = read_run(args.log)
    period = core_period_ns()
    try:
        first, last = steady_window(args.run, figures, period)
    except ValueError as problem:
        print(f"power: {args.run}: {problem}", file=sys.stderr)
        return 1
    print(f"power: {args.run}: bench {'passed' if passed else 'FAILED'}, window {first:.0f} to {last:.0f} ns "
          f"({(last - first) / period:.0f} cycles)", file=sys.stderr)
    print(f"{round(first * 1000)} {round(last * 1000)}")
    return 0


def standard_cell_mw(path):
    with open(path) as report:
        groups = json.load(report)
    return 1e3 * (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]), \
        1e3 * groups["Macro"]["total"]


def check(args):
    folder = Path(args.folder)
    problems = []
    power = {}
    print(f"{'run':10} {'bench':>6} {'window us':>10} {'parasitics':>11} {'annotated':>10} "
          f"{'cells mW':>9} {'macros mW':>10}")
    for run in RUNS:
        try:
            _, passed = read_run(folder / f"{run}.log")
            figures = dict(line.split() for line in open(folder / f"{run}.figures") if line.strip())
            cells, macros = standard_cell_mw(folder / f"{run}.json")
        except (OSError, KeyError, ValueError) as problem:
            problems.append(f"{run} has no power result ({problem})")
            continue
        share = int(figures["annotated_pins"]) / int(figures["pins"])
        power[run] = cells
        print(f"{run:10} {'pass' if passed else 'FAIL':>6} {float(figures['window_ns']) / 1e3:10.1f} "
              f"{figures['parasitics']:>11} {100 * share:9.1f}% {cells:9.3f} {macros:10.3f}")
        if not passed:
            problems.append(f"the bench's {run} run failed on the netlist")
        if int(figures["unmatched_nets"]) > 0:
            problems.append(f"{run}: {figures['unmatched_nets']} nets of the layout are not in the activity file")
        if share < REQUIRED_ANNOTATION:
            problems.append(f"{run}: only {100 * share:.1f}% of pins have simulated activity")

    if FULL_LOAD in power and power[FULL_LOAD] > 0:
        for run, limit in LIMITS.items():
            if run not in power:
                continue
            ratio = power[run] / power[FULL_LOAD]
            verdict = "meets" if ratio <= limit else "misses"
            print(f"power: {run} {power[run]:.3f} mW is {100 * ratio:.1f}% of full load, "
                  f"{verdict} the limit of {100 * limit:.0f}%")
            if ratio > limit:
                problems.append(f"{run} at {100 * ratio:.1f}% of full load")
    else:
        problems.append("no full-load power")

    for problem in problems:
        print(f"power: {problem}")
    print(f"power: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    window_command = commands.add_parser("window", help="steady-state window of a run, in ps")
    window_command.add_argument("run", choices=RUNS)
    window_command.add_argument("log")
    check_command = commands.add_parser("check", help="ratios of the three runs' power")
    check_command.add_argument("folder")
    args = parser.parse_args()
    return window(args) if args.command == "window" else check(args)


if __name__ == "__main__":
    sys.exit(main())
