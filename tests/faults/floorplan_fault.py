#!/usr/bin/env python3
"""Floorplan faults in a placed DEF."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))")
# Width over height of the stretched die, well below the outline's lower bound
STRETCHED_ASPECT = 1.15


def read_keepout(settings):
    with open(settings) as tcl:
        found = re.search(r"^set\s+keepout_size\s+(\S+)", tcl.read(), re.M)
    if not found:
        sys.exit(f"fault: no keepout_size in {settings}")
    return float(found.group(1))


def die_box(lines):
    for line in lines:
        if line.lstrip().startswith("DIEAREA"):
            points = [(int(x), int(y)) for x, y in POINT.findall(line)]
            return (min(x for x, y in points), min(y for x, y in points),
                    max(x for x, y in points), max(y for x, y in points))
    sys.exit("fault: the DEF has no DIEAREA")


def units(lines):
    for line in lines:
        found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if found:
            return int(found.group(1))
    sys.exit("fault: the DEF has no UNITS DISTANCE MICRONS")


def pin_statements(lines):
    """Line ranges of the pins, each with its name."""
    start = next(index for index, line in enumerate(lines) if re.match(r"PINS\s+\d+", line))
    end = next(index for index, line in enumerate(lines) if line.strip() == "END PINS")
    name, first = None, None
    for index in range(start + 1, end):
        found = re.match(r"\s*-\s+(\S+)", lines[index])
        if found:
            name, first = found.group(1), index
        if name and lines[index].rstrip().endswith(";"):
            yield name, first, index + 1
            name = None


def pin_shape(lines, first, last):
    """The pin's layer box and the line that places it."""
    box, placed = None, None
    for index in range(first, last):
        if box is None and "+ LAYER" in lines[index]:
            points = [(int(x), int(y)) for x, y in POINT.findall(lines[index])]
            box = (points[0][0], points[0][1], points[1][0], points[1][1])
        if PLACEMENT.search(lines[index]):
            placed = index
    return box, placed


def move(line, x, y):
    return PLACEMENT.sub(lambda found: f"{found.group(1)}{x}{found.group(3)}{y}{found.group(5)}", line, count=1)


def memory_into_keepout(lines, keepout):
    """Slide the memory nearest the southwest corner down until it reaches 20 um into the keep-out."""
    dbu = units(lines)
    die = die_box(lines)
    nearest = None
    for index, line in enumerate(lines):
        found = re.match(r"\s*-\s+(\S+)\s+(RM_IHPSG13\S*)\s", line)
        placed = PLACEMENT.search(line)
        if found and placed:
            x, y = int(placed.group(2)), int(placed.group(4))
            distance = (x - die[0]) ** 2 + (y - die[1]) ** 2
            if nearest is None or distance < nearest[0]:
                nearest = (distance, index, found.group(1), x, y)
    if nearest is None:
        sys.exit("fault: the DEF has no placed memory")
    _, index, name, x, y = nearest
    inside = int((keepout - 20.0) * dbu)
    new_x = min(x, die[0] + inside)
    new_y = die[1] + inside
    lines[index] = move(lines[index], new_x, new_y)
    print(f"fault: memory {name} moved from ({x / dbu:.2f}, {y / dbu:.2f}) to ({new_x / dbu:.2f}, {new_y / dbu:.2f}) um, "
          f"into the {keepout:.0f} um keep-out")


def pin_to_east(lines, pin):
    """Place a west pin on the east edge at the same height."""
    die = die_box(lines)
    for name, first, last in pin_statements(lines):
        if name != pin:
            continue
        box, placed = pin_shape(lines, first, last)
        if box is None or placed is None:
            sys.exit(f"fault: pin {pin} has no shape or placement")
        found = PLACEMENT.search(lines[placed])
        x, y = int(found.group(2)), int(found.group(4))
        new_x = die[2] - box[2]
        lines[placed] = move(lines[placed], new_x, y)
        print(f"fault: pin {pin} moved from x {x} to x {new_x} at y {y}, onto the east edge")
        return
    sys.exit(f"fault: the DEF has no pin {pin}")


def stretch_outline(lines):
    """Raise the die's north edge to a squarer outline and take the north pins along."""
    dbu = units(lines)
    die = die_box(lines)
    top = die[1] + round((die[2] - die[0]) / STRETCHED_ASPECT)
    rise = top - die[3]
    if rise <= 0:
        sys.exit(f"fault: the die is already at an aspect of {(die[2] - die[0]) / (die[3] - die[1]):.3f} or less")
    for index, line in enumerate(lines):
        if line.lstrip().startswith("DIEAREA"):
            lines[index] = POINT.sub(lambda found: f"( {found.group(1)} {top if int(found.group(2)) == die[3] else found.group(2)} )", line)
            break
    moved = 0
    for name, first, last in pin_statements(lines):
        box, placed = pin_shape(lines, first, last)
        if box is None or placed is None:
            continue
        found = PLACEMENT.search(lines[placed])
        x, y = int(found.group(2)), int(found.group(4))
        if y + box[3] >= die[3] and not any("+ USE POWER" in lines[i] or "+ USE GROUND" in lines[i] for i in range(first, last)):
            lines[placed] = move(lines[placed], x, y + rise)
            moved += 1
    print(f"fault: die raised from {(die[3] - die[1]) / dbu:.2f} to {(top - die[1]) / dbu:.2f} um high, "
          f"aspect {(die[2] - die[0]) / (top - die[1]):.3f}, {moved} north pins moved along")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["memory", "pin", "aspect"])
    parser.add_argument("def_file")
    parser.add_argument("--pin", default="dig_valid")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    with open(args.def_file) as text:
        lines = text.readlines()
    if args.kind == "memory":
        memory_into_keepout(lines, read_keepout(args.settings))
    elif args.kind == "pin":
        pin_to_east(lines, args.pin)
    else:
        stretch_outline(lines)
    with open(args.def_file, "w") as text:
        text.writelines(lines)
    print(f"fault: {args.def_file} written")


if __name__ == "__main__":
    main()
