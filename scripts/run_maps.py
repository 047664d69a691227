#!/usr/bin/env python3
"""Text maps for the run records, on a grid of square tiles (north at the top):
the worst static drop of each rail from sign-off's ir folder, and the gcells
over capacity from a global route's congestion report."""

import argparse
import csv
import re
import sys
from pathlib import Path


def grid(width, height, tile):
    columns = int(width // tile) + 1
    rows = int(height // tile) + 1
    return columns, rows


def print_map(title, values, columns, rows, tile, fmt, empty):
    print(title)
    print("tile %g um, %d columns x %d rows, row 0 at the south edge" % (tile, columns, rows))
    for row in reversed(range(rows)):
        cells = [fmt(values[(col, row)]) if (col, row) in values else empty for col in range(columns)]
        print("%3d  %s" % (row, " ".join(cells)))
    print("     " + " ".join("%*d" % (len(empty), col) for col in range(columns)))
    print()


def drop_map(args):
    folder = Path(args.ir)
    for rail in ("VDD", "VSS"):
        path = folder / ("%s.voltage.csv" % rail)
        if not path.is_file():
            sys.exit("ERROR no %s" % path)
        worst = {}
        count = 0
        with path.open() as handle:
            for row in csv.DictReader(handle):
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
                drop = (args.supply - volts) if rail == "VDD" else volts
                key = (int(x // args.tile), int(y // args.tile))
                worst[key] = max(worst.get(key, 0.0), 1000.0 * drop)
                count += 1
        if not count:
            sys.exit("ERROR %s has no node" % path)
        columns, rows = grid(args.width, args.height, args.tile)
        print_map("%s: worst static drop in each tile, mV (%d nodes, worst %.1f mV)" % (rail, count, max(worst.values())),
                  worst, columns, rows, args.tile, lambda v: "%4.1f" % v, "   .")


def congestion_map(args):
    path = Path(args.congestion)
    if not path.is_file():
        sys.exit("ERROR no %s" % path)
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", path.read_text())
    counts = {}
    for x0, y0, x1, y1 in boxes:
        key = (int((float(x0) + float(x1)) / 2 // args.tile), int((float(y0) + float(y1)) / 2 // args.tile))
        counts[key] = counts.get(key, 0) + 1
    columns, rows = grid(args.width, args.height, args.tile)
    print_map("gcells over capacity in each tile (%d in all)" % len(boxes),
              counts, columns, rows, args.tile, lambda v: "%2d" % v, " .")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--tile", type=float, default=10.0)
    parser.add_argument("--ir", help="sign-off's ir folder")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--congestion", help="a global route's congestion report")
    args = parser.parse_args()
    if not args.ir and not args.congestion:
        sys.exit("ERROR give --ir or --congestion")
    if args.ir:
        drop_map(args)
    if args.congestion:
        congestion_map(args)


if __name__ == "__main__":
    main()
