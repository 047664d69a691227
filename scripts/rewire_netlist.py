#!/usr/bin/env python3
"""Apply a metal-only rewiring list to a gate-level netlist.

The layout stage resolves each spare of the list to an instance
(used_spares.txt). A netlist without the spares (the synthesis netlist) gets
those instances added under the same names, clocked from the clock port and
with their set and reset held inactive, so that both netlists carry the same
registers. Pins are then moved as the list says.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("rewiring")
    parser.add_argument("spares", help="used_spares.txt of the layout stage")
    parser.add_argument("output")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--net-prefix", default="control_align")
    parser.add_argument("--high-pins", default="SETN RESETN")
    options = parser.parse_args()

    text = open(options.netlist).read()
    spares = {}
    with open(options.spares) as file:
        for line in file:
            fields = line.split("#")[0].split()
            if fields:
                if len(fields) < 3:
                    sys.exit(f"rewire: unparsed line in {options.spares}: {line.strip()}")
                spares[fields[2]] = (fields[0], fields[1])
    if not spares:
        sys.exit(f"rewire: no spares in {options.spares}")

    instances = {}
    for match in INSTANCE.finditer(text):
        instances[plain(match.group(3))] = match
    new_instances = {}
    for label, (name, cell) in spares.items():
        if name in instances:
            new_instances[label] = None
            continue
        pins = {"CLK": options.clock} if cell.startswith("DFF") else {}
        new_instances[label] = (name, cell, pins)

    new_nets = []
    edits = {}

    def net_on(reference):
        owner, pin = reference.split("/")
        if owner in spares and new_instances[owner] is not None:
            return new_instances[owner][2].get(pin)
        name = spares[owner][0] if owner in spares else owner
        if name not in instances:
            sys.exit(f"rewire: no instance {name} in {options.netlist}")
        pins = dict(PIN.findall(instances[name].group(4)))
        pins.update(edits.get(name, {}))
        return pins.get(pin, "").strip() or None

    def set_pin(reference, net):
        owner, pin = reference.split("/")
        if owner in spares and new_instances[owner] is not None:
            new_instances[owner][2][pin] = net
            return
        name = spares[owner][0] if owner in spares else owner
        if name not in instances:
            sys.exit(f"rewire: no instance {name} in {options.netlist}")
        edits.setdefault(name, {})[pin] = net

    count = 0
    with open(options.rewiring) as file:
        for number, line in enumerate(file, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if fields[0] == "spare" and len(fields) == 4:
                if fields[1] not in spares:
                    sys.exit(f"rewire: {options.rewiring}:{number}: spare {fields[1]} was not resolved")
            elif fields[0] == "input" and len(fields) == 3:
                net = net_on(fields[2])
                if net is None:
                    sys.exit(f"rewire: {options.rewiring}:{number}: {fields[2]} is on no net")
                set_pin(fields[1], net)
                count += 1
            elif fields[0] == "output" and len(fields) == 3:
                net = net_on(fields[2])
                if net is None:
                    net = f"{options.net_prefix}_{fields[2].split('/')[0]}"
                    new_nets.append(net)
                    set_pin(fields[2], net)
                set_pin(fields[1], net)
                count += 1
            else:
                sys.exit(f"rewire: {options.rewiring}:{number}: unparsed: {line.strip()}")

    # pins of existing instances
    pieces = []
    last = 0
    for name, pins in edits.items():
        match = instances[name]
        body = match.group(4)
        for pin, net in pins.items():
            body, found = re.subn(r"\.%s\([^()]*\)" % pin, f".{pin}({net})", body)
            if found != 1:
                sys.exit(f"rewire: {name} has no pin {pin} in {options.netlist}")
        pieces.append((match.start(4), match.end(4), body))
    out = []
    for start, end, body in sorted(pieces):
        out.append(text[last:start])
        out.append(body)
        last = end
    out.append(text[last:])
    text = "".join(out)

    # added spares and their nets
    added = []
    for label, entry in new_instances.items():
        if entry is None:
            continue
        name, cell, pins = entry
        if cell.startswith("DFFASR"):
            for pin in options.high_pins.split():
                pins.setdefault(pin, "1'b1")
        connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        added.append(f"  {cell} {escaped(name)}(\n{connections}\n  );\n")
    # The nets are declared ahead of every instance, after the port list.
    wires = "".join(f"  wire {net};\n" for net in new_nets)
    header = text.index(");", text.index("module")) + 3
    text = text[:header] + wires + text[header:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(added) + text[end:]
    open(options.output, "w").write(text)
    print(f"rewire: {count} pins moved, {len(added)} instances added, {len(new_nets)} nets added")


if __name__ == "__main__":
    main()
