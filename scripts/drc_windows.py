#!/usr/bin/env python3
"""Which of the die's DRC windows each sign-off drc run checked.

A run leaves one clipped GDS a window in its drc folder, and the window is
found from the extent of the clip on the grid of 18 by 9 windows that
sign-off lays over this die. Prints the windows of each run, the union
and the map of the die, and fails unless every window was checked.
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

COLUMNS = 18
ROWS = 9
# via layers: the clip keeps those within 0.6 um of the window, and whole
# vias that cross that margin
CLIPPED_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}
MARGIN = 1.0


def window_of(path, width, height):
    # Shapes on the clipped layers end at the window's edges plus a margin,
    # so the window is the one whose margin holds all of them.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    extent = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in CLIPPED_LAYERS:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                extent += region.bbox().to_dtype(layout.dbu)
    if extent.empty():
        raise SystemExit("drc windows: no clipped layer in %s" % path)
    step_x = width / COLUMNS
    step_y = height / ROWS
    fits = [(column, row) for column in range(COLUMNS) for row in range(ROWS)
            if extent.left >= column * step_x - MARGIN and extent.right <= (column + 1) * step_x + MARGIN
            and extent.bottom >= row * step_y - MARGIN and extent.top <= (row + 1) * step_y + MARGIN]
    if len(fits) != 1:
        raise SystemExit("drc windows: %s (%s) fits %d windows" % (path, extent, len(fits)))
    return fits[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("runs", nargs="+", help="sign-off output folders with a drc folder")
    args = parser.parse_args()

    covered = {}
    for run in args.runs:
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                       key=lambda p: int(re.search(r"window(\d+)", p).group(1)))
        if not clips:
            raise SystemExit("drc windows: no window in %s" % run)
        windows = sorted(window_of(path, args.width, args.height) for path in clips)
        if len(set(windows)) != len(windows):
            raise SystemExit("drc windows: %s holds two clips of one window" % run)
        for window in windows:
            covered.setdefault(window, []).append(run)
        new = sum(1 for window in windows if covered[window] == [run])
        print("%-40s %3d windows, %3d not checked before" % (run, len(windows), new))

    print()
    for row in reversed(range(ROWS)):
        print("  " + "".join("%3d" % len(covered.get((column, row), [])) for column in range(COLUMNS)))
    total = COLUMNS * ROWS
    print()
    print("windows checked %d of %d" % (len(covered), total))
    missing = [(c, r) for r in range(ROWS) for c in range(COLUMNS) if (c, r) not in covered]
    if missing:
        print("not checked: " + " ".join("%d,%d" % window for window in missing))
        sys.exit(1)


if __name__ == "__main__":
    main()
