#!/usr/bin/env python3
"""Relocate a design description so that its sources are read from a copy of the project."""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the copy")
    parser.add_argument("folder", help="the copy, relative to the project's root")
    parser.add_argument("output", help="design.json to write, read from the project's root")
    args = parser.parse_args()

    with open(args.design) as text:
        design = json.load(text)

    # Point the sources, the bench and the model into the copy, and leave the constraints and the flow, which the
    # change does not touch
    def moved(path):
        return os.path.join(args.folder, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    design["model"] = moved(design["model"])

    for path in design["files"] + bench["files"] + [design["model"]]:
        if not os.path.exists(path):
            raise SystemExit(f"relocate: {path} is missing")
    with open(args.output, "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")
    print(f"relocate: {args.output} reads {len(design['files'])} sources and {len(bench['files'])} bench files from {args.folder}")


if __name__ == "__main__":
    main()
