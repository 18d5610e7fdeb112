#!/usr/bin/env python3
"""Choose the sites of the spare cell clusters from the placed cells of the units that they serve."""

import argparse
import collections
import sys


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_cells(path):
    cells = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"spare sites: line {number} of {path} is not 'unit x y'")
            cells.append((fields[0], float(fields[1]), float(fields[2])))
    if not cells:
        sys.exit(f"spare sites: {path} holds no cells")
    return cells


def cover(points, candidates, reach, grid):
    """Greedy cover: each new site takes the most points that no site reaches yet."""
    # Bucket the points, then list the points that each candidate reaches
    buckets = collections.defaultdict(list)
    for index, (x, y) in enumerate(points):
        buckets[(int(x // grid), int(y // grid))].append(index)
    span = int(reach // grid) + 1
    reached = []
    for x, y in candidates:
        column, row = int(x // grid), int(y // grid)
        found = []
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                for index in buckets.get((column + dx, row + dy), ()):
                    if distance(points[index], (x, y)) <= reach:
                        found.append(index)
        reached.append(found)

    # Keep each candidate's count of open points as points are taken
    reaching = collections.defaultdict(list)
    for candidate, found in enumerate(reached):
        for index in found:
            reaching[index].append(candidate)
    counts = [len(found) for found in reached]
    open_points = set(range(len(points)))
    sites = []
    while open_points:
        best = max(range(len(candidates)), key=lambda c: (counts[c], -c))
        taken = [i for i in reached[best] if i in open_points]
        if not taken:
            sys.exit("spare sites: a cell is out of reach of every candidate site")
        sites.append((best, taken))
        open_points.difference_update(taken)
        for index in taken:
            for candidate in reaching[index]:
                counts[candidate] -= 1
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="lines of 'unit x y' (um), one a placed cell")
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a cell to a cluster (um)")
    parser.add_argument("--least", nargs="*", default=[], help="UNIT=N: a unit that takes at least N clusters")
    parser.add_argument("--band", nargs="*", default=[], help="NAME=X,Y: a spine band and the site of its cluster")
    parser.add_argument("--grid", type=float, default=10.0, help="snap of the candidate sites (um)")
    args = parser.parse_args()

    cells = read_cells(args.cells)
    points = [(x, y) for unit, x, y in cells]
    units = [unit for unit, x, y in cells]

    # Candidate sites stand where the units' own cells stand, so each is a free part of the rows
    candidates = sorted({(round(x / args.grid) * args.grid, round(y / args.grid) * args.grid) for x, y in points})
    sites = []
    for candidate, taken in cover(points, candidates, args.reach, 2 * args.grid):
        counts = collections.Counter(units[i] for i in taken)
        unit = min(counts, key=lambda name: (-counts[name], name))
        sites.append((unit, candidates[candidate], len(taken)))
    print(f"spare sites: {len(sites)} clusters reach all {len(points)} cells within {args.reach:.0f} um", file=sys.stderr)

    # Give a unit that the cover left short more clusters, each where it reaches most of that unit's cells away
    # from the clusters that it already has
    for entry in args.least:
        unit, least = entry.split("=")
        while sum(1 for site in sites if site[0] == unit) < int(least):
            own = [points[i] for i in range(len(points)) if units[i] == unit]
            if not own:
                sys.exit(f"spare sites: no cell of {unit}")
            taken_sites = [site[1] for site in sites if site[0] == unit]
            spots = [c for c in candidates if all(distance(c, s) > args.reach / 2 for s in taken_sites)]
            if not spots:
                sys.exit(f"spare sites: no room for another cluster of {unit}")
            best = max(spots, key=lambda c: (sum(1 for p in own if distance(p, c) <= args.reach / 2), -c[1], -c[0]))
            sites.append((unit, best, 0))
            print(f"spare sites: one more cluster of {unit} at {best[0]:.0f} {best[1]:.0f}", file=sys.stderr)

    for entry in args.band:
        name, place = entry.split("=")
        x, y = (float(value) for value in place.split(","))
        sites.append((name, (x, y), 0))

    # Number each unit's clusters from north to south, then west to east
    by_region = collections.defaultdict(list)
    for unit, site, count in sites:
        by_region[unit.removeprefix("u_")].append(site)
    for region in sorted(by_region):
        for index, (x, y) in enumerate(sorted(by_region[region], key=lambda site: (-site[1], site[0]))):
            print(f"{region} {index} {x:.2f} {y:.2f}")


if __name__ == "__main__":
    main()
