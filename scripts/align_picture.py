#!/usr/bin/env python3
"""Picture of a metal-only change: the used spares and the wires that moved.

Draws the region around the change from the final DEF, with every cell in
grey and the spares of the change in red. Wires of the changed nets that
stayed are thin, added wires bold and removed wires dashed, coloured by
layer. Writes SVG, which the make rule turns into PNG.
"""

import argparse
import re

LAYER_COLOURS = {"M2": "#1f77b4", "M3": "#2ca02c", "M4": "#ff7f0e", "M5": "#9467bd", "M6": "#8c564b",
                 "M7": "#e377c2"}
FILL_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, wanted):
    units = 1000.0
    die = None
    cells = []
    routes = {}
    section = None
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = tuple(number / units for number in numbers[:4])
        elif words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and "(" in words:
            at = words.index("(")
            cells.append((words[1].replace("\\", ""), words[2], float(words[at + 1]) / units,
                          float(words[at + 2]) / units))
        elif section == "NETS":
            if words[0] == "-":
                name = words[1].replace("\\", "")
            if name not in wanted:
                continue
            for part in re.split(r"\+ ROUTED|\bNEW\b", line.strip()):
                part = part.strip().rstrip(";").strip()
                match = re.match(r"^(M\d)\s+(.*)$", part)
                if not match or "RECT" in match.group(2):
                    continue
                points = re.findall(r"\(([^)]*)\)", match.group(2))
                if len(points) < 2:
                    continue
                last = None
                segment = []
                for point in points:
                    values = point.split()[:2]
                    if last:
                        values = [last[i] if value == "*" else value for i, value in enumerate(values)]
                    segment.append((float(values[0]) / units, float(values[1]) / units))
                    last = values
                routes.setdefault(name, []).append((match.group(1), tuple(segment)))
    if die is None:
        raise SystemExit(f"align picture: no DIEAREA in {path}")
    return die, cells, routes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF before the change")
    parser.add_argument("--after", required=True, help="DEF after the change")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--spares", required=True, help="used_spares.txt of the stage")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    spares = {}
    for line in open(options.spares):
        fields = line.split("#")[0].split()
        if len(fields) >= 3:
            spares[fields[0]] = fields[2]
    nets = {line.strip() for line in open(options.nets) if line.strip()}
    if not spares or not nets:
        raise SystemExit("align picture: no spares or no changed nets")
    die, cells, after = read_def(options.after, nets)
    _, _, before = read_def(options.before, nets)

    kept, added, removed = [], [], []
    for net in nets:
        old = before.get(net, [])
        new = after.get(net, [])
        kept += [item for item in new if item in old]
        added += [item for item in new if item not in old]
        removed += [item for item in old if item not in new]

    # region around the added and removed wires and the spares
    xs, ys = [], []
    for _, segment in added + removed:
        xs += [x for x, _ in segment]
        ys += [y for _, y in segment]
    for name, master, x, y in cells:
        if name in spares:
            xs.append(x)
            ys.append(y)
    margin = 3.0
    x0, x1, y0, y1 = min(xs) - margin, max(xs) + margin, min(ys) - margin, max(ys) + margin
    scale = 900.0 / (x1 - x0)
    width = 900
    plot_height = int((y1 - y0) * scale)
    height = plot_height + 90

    def px(x):
        return min(max((x - x0) * scale, 0.0), width)

    def py(y):
        return min(max((y1 - y) * scale, 0.0), plot_height)

    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}" '
           f'font-family="DejaVu Sans" font-size="13">', f'<rect width="{width}" height="{height}" fill="white"/>']
    for name, master, x, y in cells:
        if master not in sizes or FILL_MASTERS.match(master):
            continue
        w, h = sizes[master]
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        colour = "#d62728" if name in spares else ("#f2c4c4" if name.startswith("SPARE_") else "#d9d9d9")
        svg.append(f'<rect x="{px(x):.1f}" y="{py(y + h):.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                   f'fill="{colour}" stroke="white" stroke-width="0.5"/>')
    for items, stroke, dash, opacity in ((kept, 1.0, "", 0.5), (removed, 2.0, "5,4", 0.8), (added, 3.0, "", 1.0)):
        for layer, segment in items:
            points = " ".join(f"{px(x):.1f},{py(y):.1f}" for x, y in segment)
            style = f' stroke-dasharray="{dash}"' if dash else ""
            svg.append(f'<polyline points="{points}" fill="none" stroke="{LAYER_COLOURS.get(layer, "#000000")}" '
                       f'stroke-width="{stroke}" opacity="{opacity}"{style}/>')
    labelled = sorted((x, y, name) for name, master, x, y in cells if name in spares)
    for index, (x, y, name) in enumerate(labelled):
        svg.append(f'<text x="{px(x):.1f}" y="{py(y) + 16 + 15 * index:.1f}" fill="#d62728">'
                   f'{spares[name]} ({name})</text>')

    # key
    key_y = plot_height + 24
    svg.append(f'<text x="10" y="{key_y}">{options.title}</text>')
    entries = [("#d62728", "used spare"), ("#f2c4c4", "other spares"), ("#d9d9d9", "cells")]
    entries += [(colour, layer) for layer, colour in list(LAYER_COLOURS.items())[:4]]
    for index, (colour, text) in enumerate(entries):
        x = 10 + index * 110
        svg.append(f'<rect x="{x}" y="{key_y + 10}" width="14" height="14" fill="{colour}"/>')
        svg.append(f'<text x="{x + 18}" y="{key_y + 22}">{text}</text>')
    svg.append(f'<text x="10" y="{key_y + 46}">bold: added wires, dashed: removed, thin: kept wires of the '
               f'changed nets; x {x0:.0f} to {x1:.0f} um, y {y0:.0f} to {y1:.0f} um of the '
               f'{die[2]:.0f} by {die[3]:.0f} um die</text>')
    svg.append("</svg>")
    with open(options.out, "w") as file:
        file.write("\n".join(svg) + "\n")


if __name__ == "__main__":
    main()
