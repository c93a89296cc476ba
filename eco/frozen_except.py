#!/usr/bin/env python3
"""Write the [frozen] exceptions of the ECO's sign-off configuration from the ECO stage's reports."""

import argparse
import json
import re
import sys

BEGIN = "# begin: written by eco/frozen_except.py"
END = "# end: written by eco/frozen_except.py"


def names(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip()]


def plain(name):
    """Database names escape brackets; sign-off prints them plain."""
    return name.replace("\\", "")


def toml_list(items):
    return "".join('    "%s",\n' % item for item in items)


def main():
    parser = argparse.ArgumentParser(description="Update the except list of a [frozen] table.")
    parser.add_argument("--reports", required=True, help="the ECO stage's report folder")
    parser.add_argument("--region", required=True, help="the region file that the stage copied in")
    parser.add_argument("--config", required=True, help="the sign-off configuration to update")
    args = parser.parse_args()

    swept = sorted(plain(name) for name in names(args.reports + "/swept.txt"))
    added = {}
    with open(args.reports + "/added.txt") as handle:
        for line in handle:
            name, master = line.split()[:2]
            added[plain(name)] = master

    # Clock-tree changes: the new flops and clock gate, and the buffers of the gate's small tree
    clock = sorted(name for name, master in added.items()
                   if master.startswith("sg13g2_sdf") or "lgcp" in master or "_clock_buffer_" in name)

    # The region's own count of dead released cells must agree with what the stage swept
    with open(args.region) as handle:
        region = json.load(handle)
    expected = sorted(plain(cell["name"]) for cell in region["dead_db_cells"])
    unexpected = sorted(set(swept) - set(expected))
    dead_left = sorted(set(expected) - set(swept))
    print("frozen_except: %d swept cells, %d dead by the region, %d clock-tree changes" % (
        len(swept), len(expected), len(clock)))
    if dead_left:
        sys.exit("frozen_except: %d dead cells were not swept, for example %s" % (len(dead_left), dead_left[0]))
    diodes = [name for name in unexpected if not re.match(r"(ANTENNA|partition_diode|guard)", name)]
    if diodes:
        sys.exit("frozen_except: %d swept cells are neither dead by the region nor diodes, for example %s" % (
            len(diodes), diodes[0]))

    block = (BEGIN + " from " + args.reports + "; do not edit by hand\n"
             + "except = [\n"
             + "    # Clock tree: the new register flops, count flops and clock gate, and the buffers under the gate\n"
             + toml_list(clock)
             + "    # Placement: released cells that drive nothing once the change is in, with their antenna diodes\n"
             + toml_list(swept)
             + "]\n" + END + "\n")

    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(text):
        sys.exit("frozen_except: %s has no block between the markers" % args.config)
    text = pattern.sub(lambda match: block, text)
    with open(args.config, "w") as handle:
        handle.write(text)
    print("frozen_except: wrote %d exceptions into %s" % (len(clock) + len(swept), args.config))


if __name__ == "__main__":
    main()
