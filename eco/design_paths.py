#!/usr/bin/env python3
"""Write the sign-off design description of a patched copy of the tree."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Point a copied design.json at its own folder.")
    parser.add_argument("folder", help="the copy, relative to the project's root")
    parser.add_argument("output", help="the description to write")
    args = parser.parse_args()
    folder = args.folder.rstrip("/")

    with open(folder + "/design.json") as handle:
        design = json.load(handle)

    # Paths in a description count from the project's root
    def moved(path):
        return "%s/%s" % (folder, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # The bench opens its cases from the project's root, so each run names the copy's folder
    runs = []
    for plusargs in bench["plusargs"]:
        if "+cases=" in plusargs or "+case=" in plusargs:
            sys.exit("design_paths: the run '%s' names its own case" % plusargs)
        runs.append("%s +cases=%s/tests/cases" % (plusargs, folder))
    bench["plusargs"] = runs

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("design_paths: wrote %s with %d files and %d bench runs" % (args.output, len(design["files"]), len(runs)))


if __name__ == "__main__":
    main()
