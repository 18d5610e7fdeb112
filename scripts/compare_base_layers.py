#!/usr/bin/env python3
"""Compare the base layers of two GDS files of the block: every layer but the metals and vias must be equal."""

import argparse
import os
import re
import sys

import klayout.db as db

# Layers that a metal-only change may alter, by their names in the kit's layer properties
ROUTING = re.compile(r"^(Metal\d|Via\d|TopMetal\d|TopVia\d)\.")


def routing_layers(properties):
    """Layer numbers of the metals and vias, every datatype of them."""
    with open(properties) as text:
        content = text.read()
    numbers = set()
    for block in re.findall(r"<properties>(.*?)</properties>", content, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/\d+", block)
        if name and source and ROUTING.match(name.group(1)):
            numbers.add(int(source.group(1)))
    if not numbers:
        sys.exit(f"base layers: FAIL no metal or via layer found in {properties}")
    return numbers


def layer_names(properties):
    """Names of the layers by number and datatype."""
    with open(properties) as text:
        content = text.read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", content, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the start layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--top", default="nozzle_sensor")
    parser.add_argument("--metals", action="store_true",
                        help="also list which metal and via layers differ, for the masks a change needs")
    parser.add_argument("--properties", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/ihp-sg13g2/sg13g2.lyp"),
                        help="the kit's layer properties, which name the layers")
    args = parser.parse_args()

    skipped = routing_layers(args.properties)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"base layers: FAIL {path} has no cell {args.top}")
        layouts.append((layout, top))
        print(f"base layers: read {path}")

    # Every layer that either file holds, but the metals and vias
    pairs = set()
    for layout, top in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    compared = sorted(pair for pair in pairs if pair[0] not in skipped)
    if not compared:
        sys.exit("base layers: FAIL no base layer to compare")

    store = db.DeepShapeStore()
    differing = 0
    for layer, datatype in compared:
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()
            regions.append(region)
        difference = regions[0] ^ regions[1]
        count = difference.count()
        if count:
            differing += 1
            box = difference.bbox()
            print(f"base layers: FAIL {layer}/{datatype}: {count} differing shapes, "
                  f"{difference.area() / 1e6:.2f} um2, within ({box.left / 1000:.2f}, {box.bottom / 1000:.2f}) to "
                  f"({box.right / 1000:.2f}, {box.top / 1000:.2f}) um")
        else:
            print(f"base layers: {layer}/{datatype} equal")
    # List the metal and via layers that the change alters, which decide its new masks
    if args.metals:
        names = layer_names(args.properties)
        for layer, datatype in sorted(pair for pair in pairs if pair[0] in skipped):
            regions = []
            for layout, top in layouts:
                index = layout.find_layer(layer, datatype)
                regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
            count = (regions[0] ^ regions[1]).count()
            name = names.get((layer, datatype), f"{layer}/{datatype}")
            print(f"metal layers: {name} ({layer}/{datatype}) " + (f"differs in {count} shapes" if count else "equal"))

    if differing:
        print(f"base layers: FAIL, {differing} of {len(compared)} base layers differ")
        sys.exit(1)
    print(f"base layers: PASS, {len(compared)} base layers equal, metals and vias left out")


if __name__ == "__main__":
    main()
