#!/usr/bin/env python3
"""Wires and vias that differ between two DEFs of one layout, by net and layer."""

import argparse
import collections
import hashlib
import re
import sys


def sections(path):
    """Routing elements of each regular net, and a digest of the special nets."""
    nets = {}
    special = hashlib.sha256()
    section = None
    name = None
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if stripped.startswith("SPECIALNETS"):
                section = "special"
                continue
            if stripped.startswith("NETS"):
                section = "nets"
                continue
            if stripped.startswith("END SPECIALNETS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "special":
                special.update(stripped.encode())
            elif section == "nets":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    nets[name] = []
                    stripped = stripped[stripped.find(")"):] if "+ ROUTED" in stripped else ""
                for part in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", stripped):
                    part = part.strip().rstrip(";").strip()
                    if re.match(r"^[A-Za-z]+\d*\s*\(", part):
                        nets[name].append(normalise(part))
    if not nets:
        sys.exit(f"route diff: no NETS section in {path}")
    return nets, special.hexdigest()


def normalise(element):
    """Expand the DEF's '*' (same coordinate as before) so equal wires compare equal."""
    fields = element.split()
    layer = fields[0]
    points = re.findall(r"\(([^)]*)\)", element)
    last = None
    expanded = []
    for point in points:
        values = point.split()
        if last is not None:
            values = [last[i] if value == "*" else value for i, value in enumerate(values[:2])] + values[2:]
        expanded.append(" ".join(values))
        last = values
    rest = re.sub(r"\([^)]*\)", "", element).split()[1:]
    return (layer, tuple(expanded), tuple(rest))


def layers_of(element):
    """Masks that an element draws on: a via lands on the metal below and
    above its cut, so VIA12 counts on M1, V1 and M2."""
    layer, points, rest = element
    via = [word for word in rest if re.match(r"^VIA(\d)(\d)", word.upper())]
    if via and len(points) == 1:
        bottom, top = re.match(r"^VIA(\d)(\d)", via[0].upper()).groups()
        return [f"M{bottom}", f"V{bottom}", f"M{top}"]
    return [layer]


def points_of(element, units):
    """Corner points of a wire, via or patch in um."""
    layer, points, rest = element
    if "RECT" in rest:
        x, y = (float(value) / units for value in points[0].split()[:2])
        offsets = [float(value) / units for value in points[1].split()]
        return [(x + offsets[0], y + offsets[1]), (x + offsets[2], y + offsets[3])]
    return [tuple(float(value) / units for value in point.split()[:2]) for point in points]


def windows_of(elements, units, grid):
    columns, rows, width, height = grid
    step_x = width / columns
    step_y = height / rows
    found = set()
    for element in elements:
        xs, ys = zip(*points_of(element, units))
        for column in range(int(min(xs) // step_x), int(max(xs) // step_x) + 1):
            for row in range(int(min(ys) // step_y), int(max(ys) // step_y) + 1):
                found.add((min(column, columns - 1), min(row, rows - 1)))
    return found


def def_units(path):
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return float(line.split()[3])
    sys.exit(f"route diff: no UNITS in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", help="write the changed nets here, one a line")
    parser.add_argument("--touched", help="nets that may change, name in the first column; any other fails")
    parser.add_argument("--windows", nargs=4, type=float, metavar=("COLUMNS", "ROWS", "WIDTH", "HEIGHT"),
                        help="list the DRC windows of this grid (um) that the changed wires cross")
    options = parser.parse_args()

    before, special_before = sections(options.before)
    after, special_after = sections(options.after)
    added = collections.Counter()
    removed = collections.Counter()
    changed = []
    elements = []
    for name in sorted(set(before) | set(after)):
        old = collections.Counter(before.get(name, []))
        new = collections.Counter(after.get(name, []))
        if old == new:
            continue
        changed.append(name)
        for element in (new - old).elements():
            elements.append(element)
            for layer in layers_of(element):
                added[layer] += 1
        for element in (old - new).elements():
            elements.append(element)
            for layer in layers_of(element):
                removed[layer] += 1

    print(f"nets: {len(before)} before, {len(after)} after, {len(changed)} with changed wires")
    print(f"special nets: {'unchanged' if special_before == special_after else 'CHANGED'}")
    print(f"{'layer':<14} {'added':>6} {'removed':>8}")
    for layer in sorted(set(added) | set(removed)):
        print(f"{layer:<14} {added[layer]:>6} {removed[layer]:>8}")
    print("changed layers: " + " ".join(sorted(set(added) | set(removed))))
    if options.windows:
        grid = (int(options.windows[0]), int(options.windows[1]), options.windows[2], options.windows[3])
        found = windows_of(elements, def_units(options.after), grid)
        print("windows crossed: " + " ".join("%d,%d" % window for window in sorted(found)))
    if options.nets:
        with open(options.nets, "w") as file:
            file.write("".join(f"{name}\n" for name in changed))
    failed = special_before != special_after
    if options.touched:
        with open(options.touched) as file:
            allowed = {line.split()[0] for line in file if line.split() and not line.startswith("#")}
        others = [name for name in changed if name not in allowed]
        for name in others:
            print(f"FAIL net {name} changed, and the change does not touch it")
        failed = failed or bool(others)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
