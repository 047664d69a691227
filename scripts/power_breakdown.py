#!/usr/bin/env python3
"""Power by group and by unit from sign-off's instance power table."""

import argparse
import collections
import csv
import re
import sys

GROUPS = ["clock tree", "clock gates", "flip-flops", "combinational", "repair buffers", "macros"]


def group_of(instance, cell):
    if cell.startswith("fakeregfile"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "flip-flops"
    if re.match(r"(clkbuf|clkload|clk_\w+_(root|balance))", instance):
        return "clock tree"
    if cell.startswith(("TAP", "FILL", "DECAP")):
        return None
    if re.match(r"(BUF|HB)", cell) and re.search(r"(hold|rebuffer|split|input|output|wire|max_cap|max_length)", instance):
        return "repair buffers"
    return "combinational"


def unit_of(instance):
    match = re.match(r"(u_[a-z_]+?)(_xi|_xq|_yi|_yq|_ck)?[./]", instance)
    return match.group(1) if match else None


def read(path):
    groups = collections.defaultdict(float)
    flops = collections.defaultdict(float)
    counts = collections.Counter()
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            group = group_of(row["instance"], row["cell"])
            if group is None:
                continue
            power = float(row["total_w"]) * 1e3
            groups[group] += power
            counts[group] += 1
            if group == "flip-flops":
                flops[unit_of(row["instance"]) or "other"] += power
    return groups, flops, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="label=power/instances.tsv")
    args = parser.parse_args()
    runs = []
    for item in args.tables:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"power_breakdown: give LABEL=PATH, not {item}")
        runs.append((label, *read(path)))

    print("group (mW, cells)".ljust(22) + "".join(f"{label:>18}" for label, *_ in runs))
    for group in GROUPS:
        cells = "".join(f"{groups[group]:10.2f} {counts[group]:7d}" for _, groups, _, counts in runs)
        print(f"{group:22}{cells}")
    totals = "".join(f"{sum(groups.values()):10.2f} {sum(counts.values()):7d}" for _, groups, _, counts in runs)
    print(f"{'total':22}{totals}")
    print()
    units = sorted({unit for _, _, flops, _ in runs for unit in flops}, key=lambda u: -runs[0][2].get(u, 0))
    print("flip-flops by unit (mW)".ljust(22) + "".join(f"{label:>18}" for label, *_ in runs))
    for unit in units:
        print(f"{unit:22}" + "".join(f"{flops.get(unit, 0):18.2f}" for _, _, flops, _ in runs))


if __name__ == "__main__":
    main()
