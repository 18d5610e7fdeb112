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
CORNERS = ("typ", "slow")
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


def plusargs(args):
    with open("design.json") as design:
        runs = json.load(design)["bench"]["plusargs"]
    for line in runs:
        if line.split()[0] == f"+test={args.run}":
            print(line)
            return 0

    # A bench run may hold several tests in one simulation (+test=first,second), since sign-off allows twelve
    # runs. The power run then takes its test alone, with that run's other arguments.
    for line in runs:
        words = line.split()
        if words[0].startswith("+test=") and args.run in words[0][len("+test="):].split(","):
            print(" ".join([f"+test={args.run}"] + words[1:]))
            return 0
    print(f"power: design.json lists no bench run +test={args.run}", file=sys.stderr)
    return 1


def group_mw(path):
    """Standard-cell and memory power of one report, in mW."""
    with open(path) as report:
        groups = json.load(report)
    cells = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    return 1e3 * cells, 1e3 * groups["Macro"]["total"]


def read_figures(path):
    figures = {}
    with open(path) as lines:
        for line in lines:
            if line.strip():
                name, value = line.split()
                figures[name] = float(value)
    for name in ("window_ns", "pins", "annotated_pins", "unmatched_nets"):
        if name not in figures:
            raise KeyError(f"{path} gives no {name}")
    return figures


def check(args):
    folder = Path(args.folder)
    period = core_period_ns()
    problems = []
    rows = []
    power = {}

    # Read each run's bench verdict, window and activity, once for both corners
    runs = {}
    for run in RUNS:
        try:
            marks, passed = read_run(folder / f"{run}.log")
            first, last = steady_window(run, marks, period)
            figures = read_figures(folder / f"{run}.figures")
        except (OSError, KeyError, ValueError) as problem:
            problems.append(f"{run} has no activity result ({problem})")
            continue
        if not passed:
            problems.append(f"the bench's {run} run failed on the layout netlist")
        if abs(figures["window_ns"] - (last - first)) > period:
            problems.append(f"{run}: the activity covers {figures['window_ns']:.0f} ns of a "
                            f"{last - first:.0f} ns window")
        if figures["unmatched_nets"] > 0:
            problems.append(f"{run}: {figures['unmatched_nets']:.0f} nets of the layout are not in the activity file")
        share = figures["annotated_pins"] / figures["pins"] if figures["pins"] else 0.0
        if share < REQUIRED_ANNOTATION:
            problems.append(f"{run}: only {100 * share:.1f}% of pins have simulated activity, "
                            f"under the bar of {100 * REQUIRED_ANNOTATION:.0f}%")
        runs[run] = (passed, first, last, share)

    # Read the power of each corner and run
    for corner in CORNERS:
        for run in RUNS:
            if run not in runs:
                continue
            try:
                cells, memories = group_mw(folder / f"{run}.{corner}.json")
            except (OSError, KeyError, ValueError) as problem:
                problems.append(f"{corner} {run} has no power result ({problem})")
                continue
            power[corner, run] = (cells, memories)

    # Compare each run's standard-cell power with full load at the same corner
    for corner in CORNERS:
        full = power.get((corner, FULL_LOAD), (0.0, 0.0))[0]
        if full <= 0:
            problems.append(f"{corner}: no full-load power")
        for run in RUNS:
            if (corner, run) not in power:
                continue
            passed, first, last, share = runs[run]
            cells, memories = power[corner, run]
            ratio = cells / full if full > 0 and run in LIMITS else None
            limit = LIMITS.get(run)
            rows.append((corner, run, "pass" if passed else "FAIL", first / 1e3, last / 1e3, (last - first) / 1e3,
                         100 * share, cells, memories, ratio, limit))
            if ratio is not None and ratio > limit:
                problems.append(f"{corner} {run} is {100 * ratio:.1f}% of full load, "
                                f"over the limit of {100 * limit:.0f}%")

    # Write the table
    lines = [f"{'corner':6} {'run':8} {'bench':>5} {'from us':>9} {'to us':>9} {'window us':>9} "
             f"{'annotated':>9} {'cells mW':>9} {'memory mW':>9} {'ratio':>6} {'limit':>5}"]
    for corner, run, verdict, first, last, length, share, cells, memories, ratio, limit in rows:
        ratio_text = f"{100 * ratio:5.1f}%" if ratio is not None else "-"
        limit_text = f"{100 * limit:4.0f}%" if limit is not None else "-"
        lines.append(f"{corner:6} {run:8} {verdict:>5} {first:9.3f} {last:9.3f} {length:9.3f} "
                     f"{share:8.1f}% {cells:9.3f} {memories:9.3f} {ratio_text:>6} {limit_text:>5}")
    lines += [f"power: {problem}" for problem in problems]
    lines.append(f"power: {'FAIL' if problems else 'PASS'}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power: table in {args.report}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    window_command = commands.add_parser("window", help="steady-state window of a run, in ps")
    window_command.add_argument("run", choices=RUNS)
    window_command.add_argument("log")
    plusargs_command = commands.add_parser("plusargs", help="the bench's arguments of a run")
    plusargs_command.add_argument("run", choices=RUNS)
    check_command = commands.add_parser("check", help="ratios of the three runs' power at each corner")
    check_command.add_argument("folder")
    check_command.add_argument("report")
    args = parser.parse_args()
    return {"window": window, "plusargs": plusargs, "check": check}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
