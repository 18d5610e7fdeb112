#!/usr/bin/env python3
"""Scale the capacitance and resistance of a SPEF file."""

import argparse
import sys


def scale(source, target, capacitance, resistance):
    section = None
    nets = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            words = line.split()

            # Track the section of each net
            if line.startswith("*"):
                if words[0] == "*D_NET":
                    nets += 1
                    line = f"*D_NET {words[1]} {float(words[2]) * capacitance:.6g}\n"
                section = {"*CAP": "cap", "*RES": "res"}.get(words[0])
                out.write(line)
                continue

            # Scale the value that ends each capacitor and resistor
            if section == "cap" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * capacitance:.6g}"
                line = " ".join(words) + "\n"
            elif section == "res" and len(words) == 4:
                words[-1] = f"{float(words[-1]) * resistance:.6g}"
                line = " ".join(words) + "\n"
            out.write(line)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--capacitance", type=float, required=True, help="factor on every capacitance")
    parser.add_argument("--resistance", type=float, required=True, help="factor on every resistance")
    args = parser.parse_args()
    print(f"spef: scaling {args.source}, capacitance x{args.capacitance}, resistance x{args.resistance}")
    nets = scale(args.source, args.target, args.capacitance, args.resistance)
    if nets == 0:
        print(f"spef: {args.source} holds no net", file=sys.stderr)
        return 1
    print(f"spef: {nets} nets written to {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
