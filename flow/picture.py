#!/usr/bin/env python3
"""Floorplan and clock-tree pictures of a placed and routed DEF."""

import argparse
import re
from collections import deque
from pathlib import Path

import numpy as np

# unit colours, by instance-name prefix
UNITS = [
    ("lane writers", "#4e79a7", ("u_lane_wr_",)),
    ("lane readers", "#76b7b2", ("u_lane_rd_",)),
    ("clock-lane path", "#f28e2b", ("u_phase.", "estimate_")),
    ("regressor", "#e15759", ("u_regressor.",)),
    ("filters", "#59a14f", ("u_tmf_",)),
    ("delay buffers", "#edc948", ("u_delay_",)),
    ("Farrow stages", "#b07aa1", ("u_farrow_",)),
    ("registers, status", "#9c755f", ("u_regs.", "u_status.")),
]
OTHER = ("other cells", "#a9a9a9")
FILL = ("fill, taps", "#e2e2e2")
EMPTY = "#ffffff"
MACRO_FILL = "#f7f7f2"
SPARE = ("spare group", "#000000")
SPARE_GROUP = re.compile(r"^(SPARE_g\d+_\d+)_")

CLOCKS = [
    ("clk_core", "#d62728"),
    ("clk_cfg", "#9467bd"),
    ("clk_adc_x", "#1f77b4"),
    ("clk_adc_y", "#2ca02c"),
    ("clk_adc_c", "#ff7f0e"),
]

# Clock, repair and port buffers, reset and flag synchronizers and tie cells
# are drawn neutral. The tie cells beside a macro carry its unit's prefix,
# because each is named after the macro it drives.
NEUTRAL_NAMES = re.compile(r"^(clkbuf|clk_cfg_balance|hold|rebuffer|input|output|u_reset_|u_flag_)"
                           r"|\.u_ram_\d+$")
FILL_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_NET = re.compile(r"^(?:clknet_.*_)?(clk_core|clk_cfg|clk_adc_[xyc])(?:_balance\d+)?$")
FONT = "DejaVu-Sans"


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"size": (0, 0), "out": set(), "clock": set()})
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                master["out"].add(pin)
            elif words[0] == "USE" and words[1] == "CLOCK":
                master["clock"].add(pin)
    return masters


def read_def(path):
    design = {"cells": {}, "pins": [], "nets": {}, "wires": {}}
    section = None
    net = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                design["die"] = tuple(numbers[:4])
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None

            elif section == "COMPONENTS":
                if words[0] == "-":
                    name, master = words[1], words[2]
                    where = words.index("(")
                    design["cells"][name] = [master, int(words[where + 1]), int(words[where + 2]),
                                             words[where + 4]]

            elif section == "PINS":
                if words[0] == "-":
                    supply = "POWER" in words or "GROUND" in words
                    pin = [words[1], None, None]
                elif words[1] in ("PLACED", "FIXED") and not supply:
                    pin[1:] = int(words[3]), int(words[4])
                    design["pins"].append(pin)

            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    pins = design["nets"][net] = []
                    wires = None
                    if CLOCK_NET.match(net):
                        wires = design["wires"][net] = []
                    connecting = True
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if connecting:
                    head, plus, _ = line.partition("+")
                    pins += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    connecting = not plus and ";" not in head
                if wires is not None and (words[:2] == ["+", "ROUTED"] or words[0] == "NEW"):
                    layer = words[2] if words[0] == "+" else words[1]
                    previous = None
                    for x, y in point.findall(line):
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        if previous is not None and (x, y) != previous:
                            wires.append((layer, previous, (x, y)))
                        previous = (x, y)
    return design


def cell_box(cell, masters):
    master, x, y, orient = cell
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


def assign_units(design, masters):
    """Give every logic cell the unit of the registers its output reaches."""
    cells = design["cells"]
    driver = {}
    loads = {}
    inputs = {}
    outputs = {}
    for net, pins in design["nets"].items():
        if CLOCK_NET.match(net) or len(pins) > 64:
            continue
        for inst, pin in pins:
            if inst == "PIN" or inst not in cells:
                continue
            master = masters[cells[inst][0]]
            if pin in master["out"]:
                driver[net] = inst
                outputs.setdefault(inst, []).append(net)
            elif pin not in master["clock"] and pin not in ("SI", "SE", "SETN", "RESETN"):
                loads.setdefault(net, []).append(inst)
                inputs.setdefault(inst, []).append(net)

    unit = {}
    for name in cells:
        index = unit_of(name)
        if index is not None and not NEUTRAL_NAMES.search(name):
            unit[name] = index
    seeds = list(unit)

    # Backward from each register to the cells that drive it, then forward
    # from everything assigned for logic that only reaches ports or macros.
    queue = deque(seeds)
    while queue:
        inst = queue.popleft()
        for net in inputs.get(inst, ()):
            source = driver.get(net)
            if source is not None and source not in unit:
                unit[source] = unit[inst]
                queue.append(source)
    queue = deque(unit)
    while queue:
        inst = queue.popleft()
        for net in outputs.get(inst, ()):
            for sink in loads.get(net, ()):
                if sink not in unit:
                    unit[sink] = unit[inst]
                    queue.append(sink)
    return unit


class Canvas:
    def __init__(self, die, width, margins):
        self.left, self.top, self.right, self.bottom = margins
        self.die = die
        self.scale = (width - self.left - self.right) / (die[2] - die[0])
        self.width = width
        self.die_height = round((die[3] - die[1]) * self.scale)
        self.height = self.top + self.die_height + self.bottom
        self.mvg = [f"viewbox 0 0 {self.width} {self.height}", f"font {FONT}"]

    def x(self, x):
        return self.left + (x - self.die[0]) * self.scale

    def y(self, y):
        return self.top + (self.die[3] - y) * self.scale

    def shade(self, boxes, colours):
        """Area-weighted colour of the cells under each pixel, 54 nm grid."""
        step = 54
        columns = -(-(self.die[2] - self.die[0]) // step)
        rows = -(-(self.die[3] - self.die[1]) // step)
        grid = np.zeros((rows, columns), np.uint8)
        for (x0, y0, x1, y1), index in boxes:
            grid[(y0 - self.die[1]) // step:-(-(y1 - self.die[1]) // step),
                 (x0 - self.die[0]) // step:-(-(x1 - self.die[0]) // step)] = index
        palette = np.array([rgb(c) for c in colours], np.float32)
        image = np.zeros((self.height, self.width, 3), np.float32) + 255
        area = image[self.top:self.top + self.die_height, self.left:self.width - self.right]
        for index in np.unique(grid):
            share = box_filter(box_filter((grid[::-1] == index).astype(np.float32),
                                          step * self.scale, area.shape[1]).T,
                               step * self.scale, area.shape[0]).T
            area += share[:, :, None] * (palette[index] - 255)
        return image

    def draw(self, text):
        self.mvg.append(text)

    def label(self, x, y, text, size, colour="black", anchor="start", angle=0, weight=None, backing=None):
        self.draw("push graphic-context")
        self.draw(f"translate {x:.1f},{y:.1f}")
        if angle:
            self.draw(f"rotate {angle}")
        if weight:
            self.draw(f"font {FONT}-{weight}")
        self.draw(f"font-size {size} text-anchor {anchor}")
        if backing:
            width = 0.62 * size * len(text) + 4
            start = {"start": -2, "middle": -width / 2, "end": 2 - width}[anchor]
            self.draw(f"stroke none fill {backing} rectangle {start:.1f},{-0.85 * size - 1:.1f} "
                      f"{start + width:.1f},{0.25 * size + 1:.1f}")
        self.draw(f"stroke none fill {colour} text 0,0 {quote(text)}")
        self.draw("pop graphic-context")

    def rectangle(self, box, stroke, fill="none", width=1.0):
        x0, y0, x1, y1 = box
        self.draw(f"stroke {stroke} stroke-width {width} fill {fill} "
                  f"rectangle {self.x(x0):.1f},{self.y(y1):.1f} {self.x(x1):.1f},{self.y(y0):.1f}")

    def legend(self, entries, top, columns, swatch=10, size=11, column_width=None):
        column_width = column_width or (self.width - 2 * 8) // columns
        for number, (text, colour, outline) in enumerate(entries):
            x = 8 + (number % columns) * column_width
            y = top + (number // columns) * (swatch + 7)
            self.draw(f"stroke {outline or colour} stroke-width 1 fill {colour} "
                      f"rectangle {x + 0.5},{y + 0.5} {x + swatch - 0.5},{y + swatch - 0.5}")
            self.label(x + swatch + 5, y + swatch - 1, text, size)

    def save(self, image, stem):
        image = np.clip(image, 0, 255).astype(np.uint8)
        with open(f"{stem}.ppm", "wb") as ppm:
            ppm.write(f"P6 {self.width} {self.height} 255\n".encode())
            ppm.write(image.tobytes())
        Path(f"{stem}.mvg").write_text("\n".join(self.mvg) + "\n")


def box_filter(values, size, pixels):
    """Mean of values over each pixel along axis 1, one grid step being size pixels."""
    total = np.zeros((values.shape[0], values.shape[1] + 1), np.float64)
    np.cumsum(values, axis=1, out=total[:, 1:])
    edges = np.minimum(np.arange(pixels + 1) / size, values.shape[1])
    whole = np.minimum(edges.astype(int), values.shape[1] - 1)
    level = total[:, whole] + (edges - whole) * (total[:, whole + 1] - total[:, whole])
    return (np.diff(level, axis=1) * size).astype(np.float32)


def rgb(colour):
    return [int(colour[i:i + 2], 16) for i in (1, 3, 5)]


def quote(text):
    return "'" + text.replace("'", "") + "'"


def macro_name(name):
    return name.split(".")[0]


def pin_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, group in (
            (r"^rx_(\w\w)_", r"rx_\1"), (r"^out_(\w\w)_", r"out_\1"), (r"^terr", "terr"),
            (r"^s_axi_", "AXI4-Lite"), (r"^(clk_\w+)$", r"\1"), (r"^rst_", "resets"),
            (r"^scan_(in|out)$", r"scan_\1"), (r"^(scan_en|test_mode)$", "scan_en, test_mode")):
        if re.match(pattern, base):
            return re.sub(pattern + r".*", group, base)
    return base


def draw_pins(canvas, design, length, size, labels):
    """Ticks on the die edge and a label beside each group named in labels."""
    die = canvas.die
    spans = {}
    for name, x, y in design["pins"]:
        if x <= die[0] + 200:
            edge = "west"
        elif x >= die[2] - 200:
            edge = "east"
        elif y <= die[1] + 200:
            edge = "south"
        else:
            edge = "north"
        px, py = canvas.x(x), canvas.y(y)
        tick = {"west": (px - length, py, px, py), "east": (px, py, px + length, py),
                "south": (px, py, px, py + length), "north": (px, py - length, px, py)}[edge]
        canvas.draw("stroke #303030 stroke-width 1 line {:.1f},{:.1f} {:.1f},{:.1f}".format(*tick))
        spans.setdefault(pin_group(name), (edge, []))[1].append(py if edge in ("west", "east") else px)

    for group, (edge, places) in sorted(spans.items()):
        if group not in labels:
            continue
        colour, anchor = labels[group]
        weight = "Bold" if colour != "black" else None
        if edge in ("west", "east"):
            middle = (min(places) + max(places)) / 2 + size / 3
            if edge == "west":
                canvas.label(canvas.x(die[0]) - length - 3, middle, group, size, colour, "end", weight=weight)
            else:
                canvas.label(canvas.x(die[2]) + length + 3, middle, group, size, colour, weight=weight)
            continue
        place = {"start": min(places), "end": max(places)}.get(anchor, (min(places) + max(places)) / 2)
        shift = {"start": -4, "end": 4}.get(anchor, 0)
        if edge == "north":
            canvas.label(place + shift, canvas.y(die[3]) - length - 3, group, size, colour, anchor,
                         weight=weight)
        else:
            canvas.label(place + shift, canvas.y(die[1]) + length + size + 1, group, size, colour, anchor,
                         weight=weight)


def floorplan_picture(design, masters, unit, width, stem):
    canvas = Canvas(design["die"], width, (44, 20, 44, 80))
    colours = [EMPTY, FILL[1], OTHER[1]] + [colour for _, colour, _ in UNITS]
    boxes = []
    macros = []
    spares = {}
    for name, cell in design["cells"].items():
        box = cell_box(cell, masters)
        spare = SPARE_GROUP.match(name)
        if spare:
            group = spares.setdefault(spare.group(1), list(box))
            group[:] = [min(group[0], box[0]), min(group[1], box[1]), max(group[2], box[2]), max(group[3], box[3])]
        if cell[0].startswith("fakeregfile"):
            macros.append((name, box))
        elif FILL_MASTERS.match(cell[0]):
            boxes.append((box, 1))
        elif NEUTRAL_NAMES.search(name) or name not in unit:
            boxes.append((box, 2))
        else:
            boxes.append((box, 3 + unit[name]))
    image = canvas.shade(boxes, colours)

    canvas.rectangle(design["die"], "#404040", width=1)
    for name, box in macros:
        canvas.rectangle(box, "black", MACRO_FILL, 1.5)
        middle_x = (canvas.x(box[0]) + canvas.x(box[2])) / 2
        middle_y = (canvas.y(box[1]) + canvas.y(box[3])) / 2
        canvas.label(middle_x + 4, middle_y, macro_name(name), 11, anchor="middle", angle=-90)
    for box in spares.values():
        canvas.rectangle(box, SPARE[1], "none", 1.5)

    groups = ["rx_xi", "rx_xq", "rx_ck", "rx_yi", "rx_yq", "out_xi", "out_xq", "out_yi", "out_yq", "terr",
              "AXI4-Lite"]
    labels = {group: ("black", "middle") for group in groups}
    labels.update({"scan_in": ("black", "end"), "scan_out": ("black", "start")})
    draw_pins(canvas, design, 4, 10, labels)

    entries = [(text, colour, None) for text, colour, _ in UNITS]
    entries += [(OTHER[0], OTHER[1], None), (FILL[0], FILL[1], "#b0b0b0"), ("macro", MACRO_FILL, "black")]
    if spares:
        entries.append((SPARE[0], "none", SPARE[1]))
    canvas.legend(entries, canvas.top + canvas.die_height + 26, 4, column_width=157)
    canvas.save(image, stem)


def clock_of(net):
    match = CLOCK_NET.match(net)
    return match.group(1) if match else None


def clock_picture(design, masters, width, stem):
    canvas = Canvas(design["die"], width, (80, 28, 64, 86))
    clock_index = {name: number for number, (name, _) in enumerate(CLOCKS)}
    sink_colours = [lighten(colour, 0.5) for _, colour in CLOCKS]
    colours = [EMPTY, "#f0f0f0", "#d4d4d4"] + sink_colours

    # Nets behind clock gates carry no clock's name, so each clock is
    # followed through the buffers and gates it drives.
    output_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin in ("Y", "GCLK"):
                output_net[inst] = net
    net_clock = {}
    pending = []
    for net in design["nets"]:
        clock = clock_of(net)
        if clock is not None:
            net_clock[net] = clock_index[clock]
            pending.append(net)
    while pending:
        net = pending.pop()
        for inst, pin in design["nets"][net]:
            if pin in ("A", "CLK") and inst.startswith(("clkbuf", "clockgate")) and inst in output_net:
                following = output_net[inst]
                if following not in net_clock:
                    net_clock[following] = net_clock[net]
                    pending.append(following)

    sink_clock = {}
    for net, clock in net_clock.items():
        for inst, pin in design["nets"][net]:
            if inst not in sink_clock or pin not in ("Y", "GCLK"):
                sink_clock[inst] = clock

    boxes = []
    macros = []
    buffers = []
    for name, cell in design["cells"].items():
        box = cell_box(cell, masters)
        if cell[0].startswith("fakeregfile"):
            macros.append((name, box))
        elif FILL_MASTERS.match(cell[0]):
            boxes.append((box, 1))
        elif name.startswith(("clkbuf", "clk_cfg_balance")):
            buffers.append((box, CLOCKS[sink_clock[name]][1]))
            boxes.append((box, 2))
        elif name in sink_clock:
            boxes.append((box, 3 + sink_clock[name]))
        else:
            boxes.append((box, 2))
    image = canvas.shade(boxes, colours)

    canvas.rectangle(design["die"], "#404040", width=1)
    for name, box in macros:
        canvas.rectangle(box, "black", MACRO_FILL, 1.5)

    # The core tree is drawn first, so the small converter trees stay on top.
    wires = []
    for net, segments in design["wires"].items():
        number = clock_index[clock_of(net)]
        wires += [(number, layer, start, end) for layer, start, end in segments]
    wires.sort(key=lambda wire: wire[:2])
    for number, layer, (x0, y0), (x1, y1) in wires:
        stroke = 2.0 if layer in ("M6", "M7") else 1.2
        canvas.draw(f"stroke {CLOCKS[number][1]} stroke-width {stroke} line "
                    f"{canvas.x(x0):.1f},{canvas.y(y0):.1f} {canvas.x(x1):.1f},{canvas.y(y1):.1f}")
    for box, colour in buffers:
        canvas.rectangle(box, "black", colour, 0.8)
    for name, box in macros:
        middle_x = (canvas.x(box[0]) + canvas.x(box[2])) / 2
        middle_y = (canvas.y(box[1]) + canvas.y(box[3])) / 2
        canvas.label(middle_x + 5, middle_y, name, 12, anchor="middle", angle=-90, backing=MACRO_FILL)

    labels = {group: ("black", "middle") for group in
              ["rx_xi", "rx_xq", "rx_ck", "rx_yi", "rx_yq", "out_xi", "out_xq", "out_yi", "out_yq", "terr"]}
    labels.update({"AXI4-Lite": ("black", "start"), "scan_in": ("black", "end"),
                   "scan_out": ("black", "start"), "scan_en, test_mode": ("black", "middle")})
    labels.update({name: (colour, "middle") for name, colour in CLOCKS})
    labels["clk_core"] = (CLOCKS[0][1], "end")
    labels["clk_cfg"] = (CLOCKS[1][1], "start")
    draw_pins(canvas, design, 5, 12, labels)

    top = canvas.top + canvas.die_height + 30
    canvas.legend([(name, colour, None) for name, colour in CLOCKS], top, 5, swatch=12, size=13)
    canvas.legend([("clock buffer", CLOCKS[0][1], "black"), ("clocked cell", sink_colours[0], None),
                   ("other cells", "#d4d4d4", None), ("fill, taps", "#f0f0f0", "#b0b0b0"),
                   ("macro", MACRO_FILL, "black")], top + 22, 5, swatch=12, size=13)
    canvas.save(image, stem)


def lighten(colour, factor):
    return "#" + "".join(f"{round(c + (255 - c) * factor):02x}" for c in rgb(colour))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for the base images and overlays")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    unit = assign_units(design, masters)
    Path(args.out).mkdir(parents=True, exist_ok=True)
    floorplan_picture(design, masters, unit, 640, f"{args.out}/floorplan")
    clock_picture(design, masters, 1400, f"{args.out}/clock_trees")


if __name__ == "__main__":
    main()
