#!/usr/bin/env python3
"""Distance from every function cell to the nearest spare of each kind."""

import argparse
import sys

import numpy as np


def read_positions(path):
    kinds = []
    spares = {}
    cells = []
    cell_names = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "kind" and len(fields) == 2:
                kinds.append(fields[1])
            elif fields[0] == "spare" and len(fields) == 5:
                spares.setdefault(fields[1], []).append((float(fields[2]), float(fields[3]), fields[4]))
            elif fields[0] == "cell" and len(fields) == 4:
                cells.append((float(fields[1]), float(fields[2])))
                cell_names.append(fields[3])
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    return kinds, spares, np.array(cells, dtype=float).reshape(-1, 2), cell_names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("positions")
    parser.add_argument("--limit", type=float, required=True, help="largest distance in um")
    options = parser.parse_args()
    try:
        kinds, spares, cells, cell_names = read_positions(options.positions)
    except (OSError, ValueError) as error:
        print(f"FAIL spacing could not run: {error}")
        return 1

    failures = 0
    if not kinds:
        print("FAIL spacing no spare kinds listed")
        failures += 1
    if len(cells) == 0:
        print("FAIL spacing no function cells")
        failures += 1
    for kind in kinds:
        if kind not in spares:
            print(f"FAIL spacing {kind} has no spare instances")
            failures += 1
            continue
        if len(cells) == 0:
            continue
        points = np.array([(x, y) for x, y, _ in spares[kind]])
        nearest = np.empty(len(cells))
        which = np.empty(len(cells), dtype=int)
        for start in range(0, len(cells), 4096):
            block = cells[start:start + 4096]
            distance = np.abs(block[:, None, 0] - points[None, :, 0]) + np.abs(block[:, None, 1] - points[None, :, 1])
            which[start:start + len(block)] = distance.argmin(axis=1)
            nearest[start:start + len(block)] = distance.min(axis=1)
        worst = int(nearest.argmax())
        spare = spares[kind][which[worst]][2]
        over = int((nearest > options.limit).sum())
        line = (f"{kind} worst {nearest[worst]:.2f} um at {cell_names[worst]} (nearest {spare}), "
                f"{over} cells over {options.limit:g} um")
        if over:
            print(f"FAIL spacing {line}")
            failures += 1
        else:
            print(f"spacing {line}, pass")
    print(f"spacing checked {len(cells)} function cells against {len(kinds)} kinds")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
