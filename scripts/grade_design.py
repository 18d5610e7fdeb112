#!/usr/bin/env python3
"""Give a copy's design description the clock of a speed grade."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the copy, rewritten in place")
    parser.add_argument("--period", type=float, required=True, help="clk_core period of the grade (ns)")
    parser.add_argument("--sdc", required=True, help="functional constraints of the grade")
    args = parser.parse_args()

    with open(args.design) as text:
        design = json.load(text)

    # Set the core clock's period and target
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        raise SystemExit("grade: design.json has no single clk_core")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    # Run the bench at the grade's clock
    runs = design["bench"]["plusargs"]
    if any("+period_ns=" in run for run in runs):
        raise SystemExit("grade: the bench runs name a clock period already")
    design["bench"]["plusargs"] = [f"{run} +period_ns={args.period}" for run in runs]

    design["flow"]["sdc"] = [args.sdc]

    with open(args.design, "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")
    print(f"grade: {args.design} runs clk_core at {args.period} ns with {args.sdc}")


if __name__ == "__main__":
    main()
