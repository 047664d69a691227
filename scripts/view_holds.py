#!/usr/bin/env python3
"""Largest hold requirement of each input group, as a Liberty view states it,
at one clock and data slew."""

import argparse
import re
import sys
from bisect import bisect_right

GROUPS = [
    ("converter lanes x", r"rx_x[iq]_.*"),
    ("converter lanes y", r"rx_y[iq]_.*"),
    ("converter lane ck", r"rx_ck_.*"),
    ("timing error", r"terr_.*"),
    ("AXI4-Lite", r"s_axi_.*"),
    ("scan", r"scan_(in|en).*"),
    ("resets", r"rst_.*"),
]


def tokens(text):
    return re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|-?\d[\d.eE+-]*|[{}();:,]', text)


def parse(path):
    """Templates and, for every input pin, its hold tables by related pin."""
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S).replace("\\\n", " ")
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*{([^}]*)}", text):
        indices = {}
        for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', body):
            indices[number] = [float(v) for v in values.split(",")]
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)", body))
        templates[name] = (variables, indices)

    holds = {}
    inputs = set()
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*{', text):
        pin = match.group(1)
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        body = text[match.end():position]
        if not re.search(r"direction\s*:\s*input\s*;", body):
            continue
        inputs.add(pin)
        for timing in re.finditer(r"timing\(\)\s*{", body):
            start = timing.end()
            depth, position = 1, start
            while depth:
                brace = re.compile(r"[{}]").search(body, position)
                depth += 1 if brace.group(0) == "{" else -1
                position = brace.end()
            group = body[start:position]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not kind or not kind.group(1).startswith("hold"):
                continue
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group).group(1)
            for edge, template, values in re.findall(
                    r'(rise|fall)_constraint\((\w+)\)\s*{\s*values\(([^)]*)\)', group):
                rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
                holds.setdefault(pin, []).append((related, kind.group(1), edge, template, rows))
    return templates, holds, inputs


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    i = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    fraction = (point - axis[i]) / (axis[i + 1] - axis[i])
    return values[i] + fraction * (values[i + 1] - values[i])


def lookup(template, rows, clock_slew, data_slew):
    variables, indices = template
    slews = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
    if "2" not in indices:
        return interpolate(indices["1"], rows[0], slews[variables["1"]])
    by_row = [interpolate(indices["2"], row, slews[variables["2"]]) for row in rows]
    return interpolate(indices["1"], by_row, slews[variables["1"]])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view")
    parser.add_argument("--slew", type=float, required=True, help="clock and data slew (ps)")
    args = parser.parse_args()

    templates, holds, inputs = parse(args.view)
    if not inputs:
        sys.exit(f"{args.view}: no input pins")
    worst = {}
    for pin in inputs:
        group = next((name for name, pattern in GROUPS if re.fullmatch(pattern, pin)), None)
        if group is None:
            continue
        if pin not in holds:
            worst.setdefault((group, "none"), None)
            continue
        for related, kind, edge, template, rows in holds[pin]:
            value = lookup(templates[template], rows, args.slew, args.slew)
            key = (group, f"{related} ({kind.split('_')[1]})")
            if worst.get(key) is None or value > worst[key][0]:
                worst[key] = (value, pin, edge)

    print(f"{'group':<20} {'clock':<22} {'hold (ps)':>9}  pin")
    order = [name for name, _ in GROUPS]
    for (group, clock), found in sorted(worst.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        if clock == "none" and any(g == group and c != "none" for g, c in worst):
            continue
        if found is None:
            print(f"{group:<20} {'none':<22} {'':>9}  no hold check")
        else:
            value, pin, edge = found
            print(f"{group:<20} {clock:<22} {value:9.2f}  {pin} ({edge})")


if __name__ == "__main__":
    main()
