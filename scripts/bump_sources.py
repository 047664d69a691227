#!/usr/bin/env python3
"""Sign-off power sources from the bump sites of the floorplan grid check.

Each bump of BUMP_PAD um lands on the M9 straps of its rail at its centre and
at both edges, so it gives three points on each of three straps. Points
outside the core, where no strap runs, are dropped.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="ir.rpt of the floorplan grid check")
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--pad", type=float, default=16.0)
    args = parser.parse_args()

    x0, y0, x1, y1 = args.core
    half = args.pad / 2.0
    sites = {"VDD": [], "VSS": []}
    with open(args.report) as report:
        for line in report:
            match = re.match(r"bump (VDD|VSS) M9 ([0-9.]+) ([0-9.]+)$", line.strip())
            if match:
                sites[match.group(1)].append((float(match.group(2)), float(match.group(3))))
    if not sites["VDD"] or not sites["VSS"]:
        sys.exit(f"bump_sources: no bump lines in {args.report}")

    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for x, y in sites[net]:
            points = [(x + dx, y + dy) for dx in (-half, 0.0, half) for dy in (-half, 0.0, half)]
            points = [(px, py) for px, py in points if x0 <= px <= x1 and y0 <= py <= y1]
            if points:
                print("    " + ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points) + ",")
        print("]")


if __name__ == "__main__":
    main()
