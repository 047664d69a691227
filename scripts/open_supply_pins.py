#!/usr/bin/env python3
"""Cut a block abstract's blockage away from its supply pins.

The abstract writer blocks every layer in use over the whole outline, the
supply straps too, so a top-level router sees its own supply wiring on the
straps as a short. We keep the blockage, less each supply pin grown by the
clearance that the layer's spacing rule asks of a wide strap.
"""

import argparse
import re
import sys

DBU = 1000


def to_dbu(text):
    return int(round(float(text) * DBU))


def to_um(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def supply_shapes(lines, layer):
    """Rectangles on layer of every pin with USE POWER or USE GROUND."""
    shapes = {}
    pin = None
    use = None
    current_layer = None
    rects = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use, current_layer, rects = words[1], None, None, []
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            current_layer = words[1]
        elif pin and words[0] == "RECT" and current_layer == layer:
            rects.append(tuple(to_dbu(word) for word in words[1:5]))
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            if use in ("POWER", "GROUND") and rects:
                shapes[pin] = rects
            pin = None
    return shapes


def subtract(box, holes):
    """box less the union of holes, as rectangles in vertical slabs."""
    x0, y0, x1, y1 = box
    clipped = [(max(x0, a), max(y0, b), min(x1, c), min(y1, d)) for a, b, c, d in holes]
    clipped = [h for h in clipped if h[0] < h[2] and h[1] < h[3]]
    edges = sorted({x0, x1} | {h[0] for h in clipped} | {h[2] for h in clipped})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        covered = sorted((h[1], h[3]) for h in clipped if h[0] <= left and h[2] >= right)
        bottom = y0
        for low, high in covered:
            if low > bottom:
                pieces.append((left, bottom, right, low))
            bottom = max(bottom, high)
        if bottom < y1:
            pieces.append((left, bottom, right, y1))
    # join slabs with the same vertical extent
    pieces.sort(key=lambda p: (p[1], p[3], p[0]))
    joined = []
    for piece in pieces:
        last = joined[-1] if joined else None
        if last and last[1] == piece[1] and last[3] == piece[3] and last[2] == piece[0]:
            joined[-1] = (last[0], last[1], piece[2], last[3])
        else:
            joined.append(piece)
    return sorted(joined)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", help="abstract written by the router")
    parser.add_argument("out", help="abstract with the supply pins opened")
    parser.add_argument("--layer", default="M9", help="layer of the supply straps")
    parser.add_argument("--clearance", type=float, required=True,
                        help="distance kept between a supply pin and the blockage (um)")
    args = parser.parse_args()

    with open(args.lef) as source:
        lines = source.read().splitlines()

    shapes = supply_shapes(lines, args.layer)
    if not shapes:
        sys.exit(f"{args.lef}: no supply pin on {args.layer}")
    margin = to_dbu(args.clearance)
    holes = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin)
             for rects in shapes.values() for x0, y0, x1, y1 in rects]

    out = []
    in_obs = False
    layer = None
    cut = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and layer == args.layer and words[:1] == ["RECT"]:
            indent = re.match(r"\s*", line).group(0)
            box = tuple(to_dbu(word) for word in words[1:5])
            for piece in subtract(box, holes):
                out.append(indent + "RECT  " + " ".join(to_um(v) for v in piece) + " ;")
            cut += 1
            continue
        out.append(line)

    if cut == 0:
        sys.exit(f"{args.lef}: no blockage on {args.layer}")
    out.insert(1, f"# {args.layer} blockage cut {args.clearance} um clear of the supply pins "
                  f"by scripts/open_supply_pins.py")
    with open(args.out, "w") as sink:
        sink.write("\n".join(out) + "\n")
    count = sum(len(rects) for rects in shapes.values())
    print(f"{args.out}: {args.layer} blockage cut around {count} shapes of {', '.join(sorted(shapes))}")


if __name__ == "__main__":
    main()
