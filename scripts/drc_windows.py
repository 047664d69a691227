#!/usr/bin/env python3
"""Which of the die's DRC windows each sign-off drc run checked.

A run leaves one clipped GDS a window in its drc folder, and the window is
found from the extent of the clip on the grid that sign-off lays over the
die: windows of about 10 um, as many columns and rows as the die's width
and height in 10 um steps, rounded up (18 by 9 on bagan_jc's die, 18 by 10
on bagan_jc_lr's). A clip that fits no window or two, as on a wrong die or
grid, stops the script. The die is given, or read from the DIEAREA of the
first run's copy of the final DEF. Prints the windows of each run, the
union and the map of the die, and fails unless every window was checked.
"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW = 10.0
COLUMNS = ROWS = None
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


def window_content(path, width, height):
    # Row cells, row area and placement blockage of each window, from the
    # first run's copy of the final DEF, to tell an empty window from one
    # that the draw missed.
    step_x = width / COLUMNS
    step_y = height / ROWS
    units = 1000.0
    rows = {}
    components = []
    blocked = db.Region()
    section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                y = int(words[4])
                rows.setdefault(y, []).append((int(words[3]), int(words[3]) + int(words[7]) * int(words[11])))
            elif words[0] in ("COMPONENTS", "BLOCKAGES") and section is None:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and "(" in words:
                at = words.index("(")
                components.append((int(words[at + 1]), int(words[at + 2])))
            elif section == "BLOCKAGES" and "PLACEMENT" in words and "RECT" in words:
                at = words.index("RECT")
                corners = [int(words[at + n]) for n in (2, 3, 6, 7)]
                blocked.insert(db.Box(*corners))
    blocked.merge()
    heights = sorted(set(b - a for a, b in zip(sorted(rows), sorted(rows)[1:]) if b > a))
    row_height = heights[0] if heights else 0
    row_area = db.Region()
    for y, spans in rows.items():
        for x0, x1 in spans:
            row_area.insert(db.Box(x0, y, x1, y + row_height))
    row_area.merge()

    content = {}
    for column in range(COLUMNS):
        for row in range(ROWS):
            box = db.Box(round(column * step_x * units), round(row * step_y * units),
                         round((column + 1) * step_x * units), round((row + 1) * step_y * units))
            window = db.Region(box)
            content[(column, row)] = [0, (row_area & window).area() / box.area(), (blocked & window).area() / box.area()]

    # a row cell has its origin on a row; the macros sit where rows were cut
    for x, y in components:
        for x0, x1 in rows.get(y, ()):
            if x0 <= x < x1:
                window = (min(COLUMNS - 1, int(x / units / step_x)), min(ROWS - 1, int(y / units / step_y)))
                content[window][0] += 1
                break
    return content


def die_of(path):
    # DIEAREA ( 0 0 ) ( x y ) in database units
    units = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                if len(numbers) != 4 or numbers[:2] != [0, 0]:
                    raise SystemExit("drc windows: unread DIEAREA in %s: %s" % (path, line.strip()))
                return numbers[2] / units, numbers[3] / units
    raise SystemExit("drc windows: no DIEAREA in %s" % path)


def main():
    global COLUMNS, ROWS
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, help="die width in um (default: the first run's DEF)")
    parser.add_argument("--height", type=float, help="die height in um (default: the first run's DEF)")
    parser.add_argument("--by-window", action="store_true", help="list the runs that checked each window")
    parser.add_argument("runs", nargs="+", help="sign-off output folders with a drc folder")
    args = parser.parse_args()
    if args.width is None or args.height is None:
        args.width, args.height = die_of(os.path.join(args.runs[0], "layout", "final.def"))
    COLUMNS = math.ceil(args.width / WINDOW - 1e-9)
    ROWS = math.ceil(args.height / WINDOW - 1e-9)
    print("die %.3f x %.3f um, %d by %d windows" % (args.width, args.height, COLUMNS, ROWS))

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

    if args.by_window:
        print()
        for window in sorted(covered, key=lambda w: (len(covered[w]), w)):
            print("%2d,%d %3d  %s" % (window + (len(covered[window]),)
                                     + (" ".join(os.path.basename(os.path.normpath(run)) for run in covered[window]),)))

    # Greedy cover, then without the runs that the others make redundant.
    # The default draw is left out, so the list can be given to DRC_SEEDS.
    seeded = [run for run in args.runs if re.search(r"seed\d+$", os.path.normpath(run))]
    left = {window for window, runs in covered.items() if any(run in seeded for run in runs)}
    cover = []
    while left:
        best = max(seeded, key=lambda run: len([w for w in left if run in covered[w]]))
        gained = {w for w in left if best in covered[w]}
        if not gained:
            break
        cover.append(best)
        left -= gained
    for run in list(cover):
        rest = [other for other in cover if other != run]
        if all(any(other in covered[w] for other in rest) for w in covered if run in covered[w]):
            cover = rest
    if seeded:
        print()
        print("seeds covering the same windows: " + " ".join(
            sorted((re.search(r"seed(\d+)$", os.path.normpath(run)).group(1) for run in cover), key=int)))

    if missing:
        print()
        print("not checked: " + " ".join("%d,%d" % window for window in missing))
        layout = os.path.join(args.runs[0], "layout", "final.def")
        if os.path.exists(layout):
            content = window_content(layout, args.width, args.height)
            print("window  row cells  rows  blocked   (%s)" % layout)
            for window in missing:
                cells, rows, blocked = content[window]
                print("%2d,%d  %9d  %3.0f %%  %5.0f %%" % (window + (cells, 100 * rows, 100 * blocked)))
        sys.exit(1)


if __name__ == "__main__":
    main()
