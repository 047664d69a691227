#!/usr/bin/env python3
"""Farrow placement figures of layouts side by side, at placement and after the clock tree."""

import argparse
import os
import re
import shlex
import subprocess
import sys

LANES = ("xi", "xq", "yi", "yq")
BUSES = (("delay", "delayed data"), ("jitter", "jitter estimate"), ("out", "out_* bus"))


def stage_timing(build, stage):
    if stage == "place":
        text = open(os.path.join(build, "place/reports/placed.summary.rpt")).read()
        wns = re.search(r"^worst slack max (\S+)", text, re.M)
        tns = re.search(r"^tns max (\S+)", text, re.M)
    else:
        text = open(os.path.join(build, "cts/reports/cts.corners.rpt")).read()
        line = re.search(r"^slow\s+setup wns\s+(\S+) tns\s+(\S+)", text, re.M)
        wns, tns = (line, line) if line else (None, None)
    if not wns or not tns:
        return None
    return (float(wns.group(1)), float(tns.group(2 if stage != "place" else 1)))


def session_figures(run, build, stage, route):
    database = os.path.join(build, "place/placed.odb" if stage == "place" else "cts/cts.odb")
    env = dict(os.environ, FIGURES_STAGE=stage, STAGE_INPUT=database, FIGURES_ROUTE="1" if route else "0")
    result = subprocess.run(shlex.split(run) + ["scripts/farrow_figures.tcl"], env=env,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"figures session failed on {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    figures = dict(re.findall(r"^figure (\S+) (\S+)$", result.stdout, re.M))
    total = re.search(r"Final congestion report:.*?^Total\s+\d+\s+\d+\s+(\S+)%\s+(\d+) /\s*(\d+) /\s*(\d+)",
                      result.stdout, re.M | re.S)
    if total:
        figures["route_usage"] = total.group(1)
        figures["route_overflow"] = total.group(4)
    length = re.search(r"Total wirelength: (\d+) um", result.stdout)
    if length:
        figures["route_um"] = length.group(1)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="command that runs a layout script")
    parser.add_argument("--no-route", action="store_true", help="skip the global route of the cts databases")
    parser.add_argument("layouts", nargs="+", help="LABEL=BUILD_DIR, the first one the baseline")
    args = parser.parse_args()

    rows = []
    missing = []
    for layout in args.layouts:
        label, build = layout.split("=", 1)
        for stage in ("place", "cts"):
            timing = stage_timing(build, stage)
            figures = session_figures(args.run, build, stage, stage == "cts" and not args.no_route)
            if timing is None:
                missing.append(f"{label} {stage}: no WNS/TNS in the stage reports")
            for lane in LANES:
                for bus, _ in BUSES:
                    if int(figures.get(f"{bus}_{lane}_nets", 0)) == 0:
                        missing.append(f"{label} {stage}: no nets in the {bus} bus of lane {lane}")
                if f"out_{lane}_slack" not in figures:
                    missing.append(f"{label} {stage}: no timed path to out_{lane}_*")
            if stage == "cts" and not args.no_route and "route_overflow" not in figures:
                missing.append(f"{label} {stage}: no congestion report from the global route")
            rows.append((label, stage, timing, figures))

    header = ["layout", "stage", "WNS", "TNS"] + [f"out_{lane} slack" for lane in LANES] + \
             [f"{bus} {lane}" for bus, _ in BUSES for lane in LANES] + \
             ["GR usage %", "GR overflow", "GR um"]
    print("\t".join(header))
    for label, stage, timing, figures in rows:
        cells = [label, stage]
        cells += [f"{timing[0]:.1f}", f"{timing[1]:.1f}"] if timing else ["missing", "missing"]
        cells += [figures.get(f"out_{lane}_slack", "missing") for lane in LANES]
        for bus, _ in BUSES:
            for lane in LANES:
                nets = int(figures.get(f"{bus}_{lane}_nets", 0))
                cells.append(f"{float(figures[f'{bus}_{lane}_um']):.0f}/{nets}" if nets else "missing")
        cells += [figures.get(key, "-") for key in ("route_usage", "route_overflow", "route_um")]
        print("\t".join(cells))
    print("bus cells are the half-perimeter wire length in um over the number of nets")

    for line in missing:
        print(f"FAIL {line}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
