#!/usr/bin/env python3
# Supply tap currents of the top

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path


def tap_box(x, y, width, height, size):
    # Take the tap as sign-off does: a square of the given size centred on the point, moved inside the die
    half = size / 2.0
    x0 = min(max(x - half, 0.0), width - size)
    y0 = min(max(y - half, 0.0), height - size)
    return x0, y0, x0 + size, y0 + size


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser(description="Current drawn through each supply tap in the sign-off IR analysis.")
    parser.add_argument("--config", default="signoff/fbd_top.toml")
    parser.add_argument("--signoff", default="build/signoff/fbd_top", help="folder of the top's sign-off run")
    parser.add_argument("--scale", type=float, default=1.25, help="power against the analysed full load")
    parser.add_argument("--tap-size", type=float, default=10.0, help="side of a tap square in um")
    parser.add_argument("--volts", type=float, default=1.2)
    args = parser.parse_args()

    signoff = Path(args.signoff)
    with open(args.config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    with open(signoff / "report.json") as handle:
        figures = json.load(handle)["figures"]
    width = figures["die_width_um"]
    height = figures["die_height_um"]
    power = figures["power_mw"]
    expected = power / args.volts
    print(f"[taps] {signoff}: {power:.2f} mW at full load, {expected:.2f} mA a rail, die {width} x {height} um")

    status = 0
    for net, points in sources.items():
        path = signoff / "ir" / f"{net}.current.csv"
        if not path.exists():
            print(f"[taps] FAIL: {path} is missing")
            status = 1
            continue

        # Sum the current in every grid resistor that leaves a tap
        boxes = [tap_box(x, y, width, height, args.tap_size) for _, x, y in points]
        currents = [0.0] * len(points)
        with open(path) as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                for index, box in enumerate(boxes):
                    if inside(box, x0, y0) != inside(box, x1, y1):
                        currents[index] += float(row[6])

        # Check the taps together carry the rail's whole current
        total = sum(currents) * 1e3
        print(f"[taps] {net}: {total:.2f} mA through {len(points)} taps at full load")
        if abs(total - expected) > 0.01 * expected:
            print(f"[taps] FAIL: {net} taps carry {total:.2f} mA, not the {expected:.2f} mA of the run's power")
            status = 1
        for (layer, x, y), current in zip(points, currents):
            edge = "north" if y > height / 2 else "south"
            print(f"[taps] {net} {edge:5} {layer} x {x:8.2f} y {y:8.2f}: {current * 1e3:6.2f} mA at full load, "
                  f"{current * 1e3 * args.scale:6.2f} mA at {args.scale:g} times")

    print("[taps] PASS" if status == 0 else "[taps] FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
