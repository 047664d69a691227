#!/usr/bin/env python3
"""Pins of an abstract by edge and order, against a reference abstract.

Each pin is put on the edge that its first rectangle touches and ordered
along it (west and east from south to north, north and south from west to
east). With --reference the two abstracts must put the same pins on the
same edges in the same order; positions may differ.
"""
import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text)
    if not size:
        sys.exit(f"pin_edges: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    blocks = []
    name = None
    for line in text.splitlines():
        words = line.split()
        if name is None and len(words) == 2 and words[0] == "PIN":
            name, body = words[1], []
        elif name is not None and words == ["END", name]:
            blocks.append((name, "\n".join(body)))
            name = None
        elif name is not None:
            body.append(line)
    for name, body in blocks:
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        rect = re.search(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", body)
        if not rect:
            sys.exit(f"pin_edges: pin {name} has no rectangle in {path}")
        x0, y0, x1, y1 = map(float, rect.groups())
        if x0 <= 0.001:
            pins[name] = ("west", (y0 + y1) / 2)
        elif x1 >= width - 0.001:
            pins[name] = ("east", (y0 + y1) / 2)
        elif y0 <= 0.001:
            pins[name] = ("south", (x0 + x1) / 2)
        elif y1 >= height - 0.001:
            pins[name] = ("north", (x0 + x1) / 2)
        else:
            sys.exit(f"pin_edges: pin {name} is on no edge in {path}")
    if not pins:
        sys.exit(f"pin_edges: no signal pins in {path}")
    return width, height, pins


def read_pin_file(path, width, height):
    pins = {}
    for line in open(path):
        match = re.match(r"place_pin -pin_name \{(\S+)\} -layer \S+ -location \{(\S+) (\S+)\}", line)
        if not match:
            continue
        name, x, y = match.group(1), float(match.group(2)), float(match.group(3))
        if x < 1.0:
            pins[name] = ("west", y)
        elif x > width - 1.0:
            pins[name] = ("east", y)
        elif y > height - 1.0:
            pins[name] = ("north", x)
        else:
            pins[name] = ("south", x)
    if not pins:
        sys.exit(f"pin_edges: no place_pin lines in {path}")
    return width, height, pins


def order(pins):
    edges = {}
    for name, (edge, position) in pins.items():
        edges.setdefault(edge, []).append((position, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--reference")
    parser.add_argument("--reference-die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    width, height, pins = read_pins(args.lef)
    edges = order(pins)
    print(f"outline {width:.3f} x {height:.3f} um, {len(pins)} signal pins")
    for edge in ("west", "north", "east", "south"):
        names = edges.get(edge, [])
        positions = [pins[name][1] for name in names]
        span = f"{min(positions):.3f} to {max(positions):.3f} um" if names else "none"
        print(f"{edge:5} {len(names):4} pins, {span}")
    if not args.reference:
        return

    if args.reference_die:
        _, _, reference = read_pin_file(args.reference, *args.reference_die)
    else:
        _, _, reference = read_pins(args.reference)
    reference_edges = order(reference)
    faults = 0
    if set(pins) != set(reference):
        print(f"FAIL pins differ: {sorted(set(pins) ^ set(reference))[:10]}")
        faults += 1
    for edge in ("west", "north", "east", "south"):
        if edges.get(edge, []) != reference_edges.get(edge, []):
            mine, theirs = edges.get(edge, []), reference_edges.get(edge, [])
            first = next((i for i, (a, b) in enumerate(zip(mine, theirs)) if a != b), min(len(mine), len(theirs)))
            print(f"FAIL {edge} edge order differs from the reference at position {first}")
            faults += 1
    if faults:
        sys.exit(f"pin order check FAILED: {faults} faults")
    print("pin order check passed: same pins on the same edges in the same order")


if __name__ == "__main__":
    main()
