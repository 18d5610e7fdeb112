#!/usr/bin/env python3
"""Router DRC marker in the route reports."""

import argparse
import os
import re
import sys

MARKER = """violation type: Short
\tsrcs: net:{first} net:{second}
\tbbox = ( 30.12, 448.88 ) - ( 30.32, 449.08 ) on Layer Metal2
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_dir", help="the flow's build folder, such as build/flow")
    parser.add_argument("--nets", nargs=2, default=["dig_valid", "dig_first"])
    args = parser.parse_args()
    markers_path = os.path.join(args.flow_dir, "route_drc.rpt")
    summary_path = os.path.join(args.flow_dir, "route_summary.rpt")

    # Add a short between two nets to the detailed router's marker report
    with open(markers_path, "a") as report:
        report.write(MARKER.format(first=args.nets[0], second=args.nets[1]))
    print(f"fault: short between {args.nets[0]} and {args.nets[1]} added to {markers_path}")

    # Count the markers again as the route stage does
    with open(markers_path) as report:
        count = len(re.findall(r"^\s*violation type", report.read(), re.M))
    with open(summary_path) as report:
        summary = report.read()
    summary, changed = re.subn(r"^Router DRC markers: \d+$", f"Router DRC markers: {count}", summary, flags=re.M)
    if changed != 1:
        sys.exit(f"fault: no 'Router DRC markers' line in {summary_path}")
    with open(summary_path, "w") as report:
        report.write(summary)
    print(f"fault: {summary_path} now counts {count} router DRC markers")


if __name__ == "__main__":
    main()
