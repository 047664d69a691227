#!/usr/bin/env python3
"""Write the pin positions of a DEF as place_pin commands for the floorplan."""

import argparse
import re
import sys

PIN = re.compile(
    r"^\s*-\s+(\S+)\s+\+\s+NET.*?\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    r"\s+\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;",
    re.S | re.M,
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="what the DEF is, for the header")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    text = open(options.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        print("freeze_pins: no PINS section", file=sys.stderr)
        return 1
    blocks = [block for block in section.group(2).split(";") if block.strip()]
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    lines = []
    supplies = 0
    for block in blocks:
        # The power grid stage draws the supply pins of a routed DEF.
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", block):
            supplies += 1
            continue
        match = PIN.match(block + ";")
        if not match:
            print(f"freeze_pins: cannot read pin {block.split()[1]}", file=sys.stderr)
            return 1
        name, layer, x0, y0, x1, y1, status, x, y, orientation = match.groups()
        if orientation != "N":
            print(f"freeze_pins: pin {name} is turned {orientation}", file=sys.stderr)
            return 1
        width = (int(x1) - int(x0)) / units
        height = (int(y1) - int(y0)) / units
        centre_x = (int(x) + (int(x0) + int(x1)) / 2) / units
        centre_y = (int(y) + (int(y0) + int(y1)) / 2) / units
        flag = " -placed_status" if status == "PLACED" else ""
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre_x:g} {centre_y:g}}} "
                     f"-pin_size {{{width:g} {height:g}}}{flag}")
    if len(lines) + supplies != int(section.group(1)):
        print(f"freeze_pins: read {len(lines) + supplies} of {section.group(1)} pins", file=sys.stderr)
        return 1

    with open(options.output, "w") as output:
        output.write(f"# Pin positions of {design}, frozen from {options.source}\n")
        output.write("# Written by scripts/freeze_pins.py; regenerate rather than edit\n\n")
        output.write("\n".join(sorted(lines)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
