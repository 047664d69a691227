#!/usr/bin/env python3
"""Compare two abstracts' outline and signal pins: names, directions, layers and shapes."""

import argparse
import re
import sys


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        sys.exit(f"compare_lef: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, sorted(shapes))
    return (size.group(1), size.group(2)) if size else None, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    ref_size, ref_pins = read_lef(args.reference)
    new_size, new_pins = read_lef(args.candidate)
    problems = []
    if ref_size != new_size:
        problems.append(f"outline {new_size} against {ref_size}")
    for name in sorted(set(ref_pins) | set(new_pins)):
        if name not in new_pins:
            problems.append(f"pin {name} missing")
        elif name not in ref_pins:
            problems.append(f"pin {name} added")
        elif ref_pins[name] != new_pins[name]:
            problems.append(f"pin {name} differs")
    print(f"outline {new_size[0]} x {new_size[1]} um, {len(new_pins)} signal pins against {len(ref_pins)}")
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    print("abstracts equal in outline and pins" if not problems else f"abstracts differ: {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
