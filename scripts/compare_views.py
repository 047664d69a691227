#!/usr/bin/env python3
"""Liberty views against the routed block, port by port, from the tables of
scripts/compare_views.tcl."""

import argparse
import csv
import os
import sys


def read_table(path):
    if not os.path.exists(path):
        sys.exit(f"no table {path}")
    with open(path) as source:
        rows = list(csv.DictReader(source))
    if not rows or set(rows[0]) != {"port", "clock", "figure", "ps"}:
        sys.exit(f"{path}: not a table of port figures")
    return {(row["port"], row["clock"], row["figure"]): row["ps"] for row in rows}


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference (ps)")
    args = parser.parse_args()

    print(f"{'port':<18} {'clock':<10} {'corner':<6} {'figure':<6} {'block':>8} {'view':>8} {'diff':>6}  result")
    failed = 0
    rows = 0
    for corner in args.corner:
        flat = read_table(os.path.join(args.folder, f"flat_{corner}.csv"))
        view = read_table(os.path.join(args.folder, f"view_{corner}.csv"))
        if set(flat) != set(view):
            print(f"{corner}: the two tables list different figures")
            failed += 1
        for key in flat:
            port, clock, figure = key
            block_ps = number(flat[key])
            view_ps = number(view.get(key, "none"))
            rows += 1
            if block_ps is None or view_ps is None:
                failed += 1
                print(f"{port:<18} {clock:<10} {corner:<6} {figure:<6} {flat[key]:>8} "
                      f"{view.get(key, 'none'):>8} {'':>6}  FAIL no path")
                continue
            diff = view_ps - block_ps
            result = "pass" if abs(diff) <= args.tolerance else "FAIL"
            if result == "FAIL":
                failed += 1
            print(f"{port:<18} {clock:<10} {corner:<6} {figure:<6} {block_ps:8.2f} {view_ps:8.2f} {diff:6.2f}  {result}")

    print(f"tolerance {args.tolerance} ps")
    if failed or rows == 0:
        print(f"view comparison FAILED: {failed} of {rows} figures")
        sys.exit(1)
    print(f"view comparison passed: {rows} figures")


if __name__ == "__main__":
    main()
