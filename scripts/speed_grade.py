#!/usr/bin/env python3
"""Failing setup endpoints of a layout timed at other periods, by unit and
kind of path, from the table of scripts/speed_grade.tcl."""

import argparse
import re
import sys

# (kind, test on startpoint and endpoint), first match wins
KINDS = [
    ("clock-gate enables", lambda start, end: re.search(r"clockgate|/ENA$", end)),
    ("macro pins", lambda start, end: ".u_ram/" in end or ".u_ram/" in start),
    ("ports", lambda start, end: "/" not in start or "/" not in end),
    ("Gray pointers and crossings", lambda start, end: "stage1_q" in end),
    ("core reset fan-out", lambda start, end: start.startswith("u_reset_")),
    ("configuration to datapath", lambda start, end: start.startswith("u_regs.") and not end.startswith("u_regs.")),
    ("configuration read", lambda start, end: end.startswith("u_regs.")),
    ("LMS update", lambda start, end: re.match(r"u_tmf_\w+\.tap\[", end)),
    ("tap filters", lambda start, end: end.startswith("u_tmf_")),
    ("regressor", lambda start, end: end.startswith("u_regressor.")),
    ("CORDIC and unwrap", lambda start, end: end.startswith("u_phase.")),
    ("Farrow multiply", lambda start, end: end.startswith("u_farrow_")),
    ("lane readers", lambda start, end: end.startswith("u_lane_rd_")),
    ("lane writers", lambda start, end: end.startswith("u_lane_wr_")),
]


def kind_of(start, end):
    for name, test in KINDS:
        if test(start, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--limit", type=float, default=0.0, help="failing below this slack (ps)")
    args = parser.parse_args()

    groups = {}
    rows = 0
    with open(args.table) as table:
        header = None
        for line in table:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            if len(fields) < len(header) - 1:
                sys.exit("speed grade: unparsed line: %s" % line.strip())
            rows += 1
            kind = kind_of(row["startpoint"], row["endpoint"])
            group = groups.setdefault(kind, {"count": 0, "worst": None, "endpoints": 0})
            group["endpoints"] += 1
            slack = float(row["slack"])
            if slack < args.limit:
                group["count"] += 1
            if group["worst"] is None or slack < float(group["worst"]["slack"]):
                group["worst"] = row
    if rows == 0:
        sys.exit("speed grade: no endpoint in %s" % args.table)

    print("%-28s %8s %9s %6s %8s %6s  %s" % ("kind", "failing", "worst ps", "cells", "cell ps", "wire", "worst path"))
    total = 0
    for kind, group in sorted(groups.items(), key=lambda item: float(item[1]["worst"]["slack"])):
        worst = group["worst"]
        cell = float(worst["cell_ps"])
        wire = float(worst["wire_ps"])
        share = 100.0 * wire / (cell + wire) if cell + wire > 0 else 0.0
        total += group["count"]
        print("%-28s %8d %9.1f %6s %8.1f %5.1f%%  %s -> %s" % (
            kind, group["count"], float(worst["slack"]), worst["cells"], cell, share,
            worst["startpoint"], worst["endpoint"]))
    print("%d of %d endpoints below %.1f ps" % (total, rows, args.limit))


if __name__ == "__main__":
    main()
