#!/usr/bin/env python3
"""Functional ECO patch: the changed registers' fan-in cones of a new netlist,
written as commands for the layout database of an old one.

Both netlists are simulated on the same random values of their ports,
registers and macro outputs, which are paired by name. An endpoint (register
or macro input, output port) whose function differs, and every register of
the new netlist alone, gets its fan-in cone copied from the new netlist. The
copy stops at nets whose function an old net already has, so that only the
logic that changed is added. The old gates that then drive no endpoint are
listed for removal. The layout session proves nothing: the equivalence check
between the new netlist and the final layout does.
"""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

WORDS = 65536
# probability of a one: 1/2, 1/8, 7/8, 1/32, 31/32, 1/4, 3/4, 1/2
SHAPES = [(0, 0), (2, 0), (0, 2), (4, 0), (0, 4), (1, 0), (0, 1), (0, 0)]


# Liberty: pin directions, combinational functions, sequential cells

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cell = {"in": [], "out": {}, "seq": bool(re.search(r"\n\s*(ff|latch)\s*\(", body))}
            for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "output":
                    cell["out"][pin.group(2)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell["in"].append(pin.group(2))
            cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def compile_function(function):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!'*+^()|&]|[01]", function)
    expression = []
    for token in tokens:
        if token == "!":
            expression.append("~")
        elif token in ("*", "&"):
            expression.append("&")
        elif token in ("+", "|"):
            expression.append("|")
        elif token in ("^", "(", ")"):
            expression.append(token)
        elif token == "0":
            expression.append("0")
        elif token == "1":
            expression.append("-1")
        elif token == "'":
            raise ValueError("postfix negation in " + function)
        else:
            expression.append("v[%r]" % token)
    return eval("lambda v: " + " ".join(expression))


# Verilog netlist of one flat module

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        for direction, width, names in re.findall(r"(?:^|;)\s*(input|output|inout)(?:\s+|(?=\[))(\[[^\]]*\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = (int(x) for x in width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports["%s[%d]" % (name, bit)] = direction
                else:
                    self.ports[name] = direction
        self.insts = {}
        body_start = text.index(";", text.index("module")) + 1
        statement = re.compile(r"\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S)
        for match in statement.finditer(text, body_start):
            master, name, connections = match.groups()
            if master in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
                continue
            if name.startswith("\\"):
                name = name[1:]
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
                nets = nets.strip()
                if nets.startswith("{"):
                    items = [clean_net(item) for item in nets[1:-1].split(",")]
                    for bit, net in enumerate(reversed(items)):
                        pins["%s[%d]" % (pin, bit)] = net
                elif nets:
                    pins[pin] = clean_net(nets)
            self.insts[name] = (master, pins)

    def index(self, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in list(self.insts.items()):
            cell = cells.get(master)
            if cell is None and not pins:
                del self.insts[name]
                continue
            if cell is None:
                raise SystemExit("eco: no Liberty cell for %s (%s)" % (master, name))
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in cell["out"] or base in cell["out"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
            else:
                self.loads[port].append(("<port>", port))


def clean_net(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
        net = re.sub(r"\s+\[", "[", net)
    return net.replace(" ", "")


# Random simulation: ports, register outputs and macro outputs are the cut
# points, each drawn from its name, so both netlists see the same values.

class Simulator:
    def __init__(self, netlist, cells, seed):
        self.netlist = netlist
        self.cells = cells
        self.seed = seed
        self.mask = (1 << WORDS) - 1
        self.values = {}
        self.functions = {}

    def source(self, key):
        # each eighth of the patterns at its own probability of a one, so
        # that wide conditions come true often enough
        generator = random.Random("%d:%s" % (self.seed, key))
        part = WORDS // len(SHAPES)
        value = 0
        for step, (ands, ors) in enumerate(SHAPES):
            bits = generator.getrandbits(part)
            for _ in range(ands):
                bits &= generator.getrandbits(part)
            for _ in range(ors):
                bits |= generator.getrandbits(part)
            value |= bits << (step * part)
        return value

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = self.mask
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            if inst == "<port>":
                self.values[current] = self.source("port:" + current)
                stack.pop()
                continue
            master, pins = self.netlist.insts[inst]
            cell = self.cells[master]
            if cell["seq"] or pin not in cell["out"] or cell["out"][pin] is None:
                key = register_key(inst)
                value = self.source("state:%s:%s" % (key, pin if not cell["seq"] else "QN"))
                if cell["seq"] and pin == "Q":
                    value = ~value & self.mask
                self.values[current] = value
                stack.pop()
                continue
            missing = [pins[p] for p in cell["in"] if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                function = compile_function(cell["out"][pin])
                self.functions[(master, pin)] = function
            inputs = {p: self.values.get(pins.get(p), 0) if p in pins else 0 for p in cell["in"]}
            self.values[current] = function(inputs) & self.mask
            stack.pop()
        return self.values[net]


def register_key(inst):
    return inst


def endpoints(netlist, cells, skipped=()):
    """(key, net) for every register and macro input and every output port."""
    points = {}
    for name, (master, pins) in netlist.insts.items():
        cell = cells[master]
        if not (cell["seq"] or not cell["out"] or any(f is None for f in cell["out"].values())):
            continue
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if pin in cell["out"] or base in cell["out"]:
                continue
            if pin in ("CLK", "SE", "SI") or base in ("clk",):
                continue
            points["%s/%s" % (name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, p) for p in skipped):
            points["<port>/" + port] = port
    return points


def is_register(cells, master):
    return cells[master]["seq"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the layout database")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scan-swap", nargs=2, metavar=("PLAIN", "SCAN"), default=("DFFHQN", "SDFH"))
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_SL", help="cell for pins that keep an inverted old value")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output ports that the layout adds (scan), not compared")
    parser.add_argument("--rewire", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="a new register that may take an old one's place in the changed cones")
    parser.add_argument("--frozen", help="sign-off include with the [frozen] except list of the patch")
    parser.add_argument("--netlist", help="the patched netlist, as Verilog")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    old = Netlist(args.old)
    new = Netlist(args.new)
    old.index(cells)
    new.index(cells)
    old_sim = Simulator(old, cells, args.seed)
    new_sim = Simulator(new, cells, args.seed)

    old_points = endpoints(old, cells, args.inserted_port)
    new_points = endpoints(new, cells, args.inserted_port)
    new_only = sorted(set(new_points) - set(old_points))
    old_only = sorted(set(old_points) - set(new_points))
    new_registers = sorted({key.split("/")[0] for key in new_only if not key.startswith("<port>")})
    old_registers = sorted({key.split("/")[0] for key in old_only if not key.startswith("<port>")})
    for inst in old_registers:
        if not is_register(cells, old.insts[inst][0]):
            raise SystemExit("eco: macro %s is missing from the new netlist" % inst)
    for inst in new_registers:
        if not is_register(cells, new.insts[inst][0]):
            raise SystemExit("eco: new macro %s is not supported" % inst)

    # A net of the new netlist that depends on a new register is always
    # copied, and an endpoint that does so has changed, whatever the
    # patterns show.
    depends = new_dependence(new, cells, set(new_registers))
    changed = []
    structural = 0
    for key in sorted(set(old_points) & set(new_points)):
        if old_sim.value(old_points[key]) != new_sim.value(new_points[key]):
            changed.append(key)
        elif new_points[key] in depends:
            changed.append(key)
            structural += 1

    # old nets by function; a net driven by a logic cell is preferred to a
    # buffered copy, then the net with fewer loads. An input port's own net
    # comes last, since logic must sit behind the port's buffer.
    buffers = re.compile(r"^(BUF|HB)")
    by_value = {}
    for net in list(old.driver):
        if net.startswith("<"):
            continue
        inst, pin = old.driver[net]
        value = old_sim.value(net)
        port = inst == "<port>"
        buffered = not port and bool(buffers.match(old.insts[inst][0]))
        rank = (port, buffered, len(old.loads.get(net, [])))
        best = by_value.get(value)
        if best is None or rank < best[0]:
            by_value[value] = (rank, net)

    # A rewiring is chosen on the patterns and checked, like the rest of the
    # patch, on two other draws. The patterns on which a check fails join
    # those of the next choice.
    pairs = []
    for old_register, new_register in args.rewire:
        old_register = find_inst(old, old_register)
        new_register = find_inst(new, new_register)
        if new_register not in new_registers:
            raise SystemExit("eco: %s is not a new register" % new_register)
        pairs.append((old_register, new_register))
    extra = {pair: [] for pair in pairs}
    no_match = set()
    unresolved = list(changed)
    for attempt in range(1, 9):
        rewired_pins = []
        rectified = []
        changed = list(unresolved)
        for old_register, new_register in pairs:
            moves, resolved = rectify(old, new, cells, [(old_sim, new_sim)] + extra[(old_register, new_register)],
                                      old_points, new_points, old_register, new_register)
            rewired_pins.append((old_register, new_register, moves))
            rectified.append((old_register, new_register, moves, resolved))
            changed = [key for key in changed if key not in resolved]
        affected = sorted(set(changed) | {key for _, _, _, resolved in rectified for key in resolved}
                          | {key for key in new_points if key.split("/")[0] in new_registers})
        added, order, rewires, registers = build_patch(args, new, cells, new_sim, new_points, changed,
                                                       new_registers, by_value, depends | no_match)
        patched = patched_netlist(old, cells, added, rewires, registers, rewired_pins, args)
        seeds = (args.seed + 100 * attempt + 1, args.seed + 100 * attempt + 2)
        failing = verify(patched, new, cells, args, affected, seeds)
        print("eco: patch %d, %d cells copied, %d pins rewired, %d of %d endpoints differ on other patterns" %
              (attempt, len(added), sum(len(moves) for _, _, moves in rewired_pins), len(failing), len(affected)))
        if not failing:
            break
        plain = set(failing)
        for old_register, new_register, moves, resolved in rectified:
            keys = sorted(key for key in failing if key in resolved)
            if keys:
                plain -= set(keys)
                extra[(old_register, new_register)].extend(
                    counterexamples(old, new, cells, args, keys, old_points, new_points, patched, seeds))
        no_match |= fan_in(new, cells, [new_points[key] for key in sorted(plain)])
    else:
        raise SystemExit("eco: the patch still differs at %s" % sorted(failing)[:5])
    for old_register, new_register, moves in rewired_pins:
        print("eco: %s takes the place of %s, %d pins keep the old value" %
              (new_register, old_register, sum(1 for move in moves if move[2] == "old")))

    # old gates that drive no endpoint once the endpoints are rewired; gates
    # that drove none before are left alone
    rewired = {(inst, pin) for inst, pin, _ in rewires}
    used = set(net for _, _, net in rewires)
    for item in added.values():
        used.update(item["pins"].values())
    for register in registers:
        used.update(register["pins"].values())
    live_before = live_cells(old, cells, set(), set(), set())
    live_after = live_cells(old, cells, rewired, used, set(old_registers))
    dead = sorted(name for name in live_before if name not in live_after)

    # A register that synthesis no longer keeps goes too, once nothing that
    # stays reads it.
    # Its output may go on only along the scan chain, which the layout
    # session closes around it.
    functional = live_cells(old, cells, rewired, used, set(old_registers), scan=False)
    for inst in old_registers:
        master, pins = old.insts[inst]
        for pin, net in pins.items():
            if pin not in cells[master]["out"]:
                continue
            for load, load_pin in old.loads.get(net, []):
                if load == "<port>" or load in old_registers:
                    continue
                if load in functional or (not is_logic(cells[old.insts[load][0]]) and load_pin != "SI"):
                    raise SystemExit("eco: %s goes, but %s still reads it" % (inst, load))

    with open(args.tcl, "w") as tcl:
        tcl.write("# generated by scripts/eco_cones.py from %s and %s\n" % (args.old, args.new))
        for item in order:
            connections = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(item["pins"].items()))
            tcl.write("eco_add_cell %s %s {%s}\n" % (item["name"], item["master"], connections))
        for register in registers:
            connections = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(register["pins"].items()))
            tcl.write("eco_add_register {%s} %s %s {%s} {%s}\n" % (escaped(register["name"]), register["master"],
                                                                   register["clock"], register["qn"], connections))
        for old_register, new_register, moves in rewired_pins:
            qn_net = "%s_q_%s" % (args.prefix, re.sub(r"\W", "_", new_register))
            for inst, pin, side, polarity in moves:
                tcl.write("eco_rewire {%s} %s %s %d {%s} {%s}\n" % (inst, pin, side, polarity,
                                                                 old.insts[old_register][1]["QN"], qn_net))
        for inst, pin, net in rewires:
            tcl.write("eco_connect {%s} %s {%s}\n" % (inst, pin, net))
        for inst in dead:
            tcl.write("eco_remove_cell {%s}\n" % inst)
        for inst in old_registers:
            tcl.write("eco_remove_register {%s}\n" % inst.replace("[", "\\[").replace("]", "\\]"))

    if args.frozen:
        with open(args.frozen, "w") as frozen:
            frozen.write("# generated by scripts/eco_cones.py (make eco-patch): what the patch removes and\n")
            frozen.write("# adds, for the [frozen] table of the ECO's sign-off configuration\n")
            frozen.write("[frozen]\nexcept = [\n")
            frozen.write("    # gates of the replaced fan-in cones that drive nothing after the patch\n")
            for inst in dead:
                frozen.write('    "%s",\n' % inst)
            if old_registers:
                frozen.write("    # registers that synthesis no longer keeps\n")
                for inst in old_registers:
                    frozen.write('    "%s",\n' % inst)
            frozen.write("    # new registers, on the clock leaf of their nearest register\n")
            for inst in new_registers:
                frozen.write('    "%s",\n' % inst)
            frozen.write("]\n")

    if args.netlist:
        # registers as synthesis maps them, on the new netlist's clock
        plain = []
        for register in registers:
            master, pins = new.insts[register["name"]]
            copy = dict(register, master=master, pins=dict(register["pins"], CLK=pins["CLK"]))
            plain.append(copy)
        final = patched_netlist(old, cells, dict(enumerate(order)), rewires, plain, rewired_pins, args)
        for inst in dead:
            del final.insts[inst]
        for inst in old_registers:
            del final.insts[inst]
        write_verilog(final, cells, old_module_name(args.old), args.netlist,
                      "generated by scripts/eco_cones.py: %s with the patch from %s" % (args.old, args.new))

    with open(args.report, "w") as report:
        report.write("patterns %d\n" % WORDS)
        report.write("endpoints compared %d\n" % len(set(old_points) & set(new_points)))
        report.write("endpoints changed %d (%d by dependence on a new register alone)\n" % (len(changed), structural))
        report.write("registers added %d\n" % len(registers))
        report.write("cells copied %d\n" % len(added))
        report.write("cells removed %d\n" % len(dead))
        report.write("registers removed %d\n" % len(old_registers))
        for key in changed:
            report.write("changed %s\n" % key)
        for register in registers:
            report.write("register %s %s %s\n" % (register["name"], register["master"], register["clock"]))
        masters = defaultdict(int)
        for item in added.values():
            masters[item["master"]] += 1
        for master, count in sorted(masters.items()):
            report.write("copied %s %d\n" % (master, count))
    with open(args.report) as report:
        print("".join(line for line in report if not line.startswith(("changed ", "copied "))).strip())


def new_dependence(netlist, cells, registers):
    """Nets whose fan-in cone, up to registers and ports, holds one of registers."""
    depends = {}
    for start in list(netlist.driver):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in depends:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "<port>":
                depends[net] = False
                stack.pop()
                continue
            inst = driver[0]
            master, pins = netlist.insts[inst]
            cell = cells[master]
            if not is_logic(cell):
                depends[net] = inst in registers
                stack.pop()
                continue
            inputs = [pins[p] for p in cell["in"] if p in pins]
            pending = [n for n in inputs if n not in depends]
            if pending:
                stack.extend(pending)
                continue
            depends[net] = any(depends[n] for n in inputs)
            stack.pop()
    return {net for net, flag in depends.items() if flag}


def old_module_name(path):
    with open(path) as handle:
        match = re.search(r"\bmodule\s+(\w+)", handle.read())
    return match.group(1)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    bus = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", name)
    if bus:
        return name
    return "\\" + name + " "


def write_verilog(netlist, cells, module, path, header):
    buses = {}
    for port, direction in netlist.ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        buses.setdefault(base, [direction, []])[1].append(bit)
    nets = set()
    for master, pins in netlist.insts.values():
        nets.update(pins.values())
    port_names = set(netlist.ports)
    with open(path, "w") as out:
        out.write("// %s\n" % header)
        out.write("module %s (%s);\n" % (module, ", ".join(sorted(buses))))
        for base, (direction, bits) in sorted(buses.items()):
            if bits == [None]:
                out.write("  %s %s;\n" % (direction, base))
            else:
                out.write("  %s [%d:%d] %s;\n" % (direction, max(bits), min(bits), base))
        for net in sorted(nets):
            if net in port_names or net.startswith("1'") or re.fullmatch(r"\w+\[\d+\]", net) and \
                    net.split("[")[0] in buses:
                continue
            out.write("  wire %s;\n" % verilog_name(net))
        for name, (master, pins) in netlist.insts.items():
            groups = {}
            for pin, net in pins.items():
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if match:
                    groups.setdefault(match.group(1), {})[int(match.group(2))] = net
                else:
                    groups[pin] = net
            connections = []
            for pin, net in groups.items():
                if isinstance(net, dict):
                    bits = [verilog_name(net[bit]) if bit in net else "" for bit in range(max(net), -1, -1)]
                    connections.append(".%s({%s})" % (pin, ", ".join(bits)))
                else:
                    connections.append(".%s(%s)" % (pin, verilog_name(net)))
            out.write("  %s %s (%s);\n" % (master, verilog_name(name), ", ".join(connections)))
        out.write("endmodule\n")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def build_patch(args, new, cells, new_sim, new_points, changed, new_registers, by_value, unmatched):
    """Cells to copy, endpoint pins to reconnect and registers to add. A net
    in unmatched is always copied, never taken from the layout."""
    added = {}
    added_nets = {}
    order = []
    counter = [0]

    def resolve(net):
        if net in added_nets:
            return added_nets[net]
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return net
        value = new_sim.value(net)
        driver = new.driver.get(net)
        if driver and driver[0] != "<port>" and driver[0] in new_registers:
            name = "%s_q_%s" % (args.prefix, re.sub(r"\W", "_", driver[0]))
            added_nets[net] = name
            return name
        if value in by_value and net not in unmatched:
            added_nets[net] = by_value[value][1]
            return added_nets[net]
        if driver is None or driver[0] == "<port>":
            raise SystemExit("eco: net %s has no match in the layout" % net)
        inst, pin = driver
        if not is_logic(cells[new.insts[inst][0]]):
            raise SystemExit("eco: output %s of %s has no match in the layout" % (pin, inst))
        counter[0] += 1
        name = "%s_n%d" % (args.prefix, counter[0])
        added_nets[net] = name
        if inst not in added:
            master, pins = new.insts[inst]
            added[inst] = {"name": "%s_g%d" % (args.prefix, len(added) + 1), "master": master, "pins": {}}
            for input_pin in cells[master]["in"]:
                if input_pin in pins:
                    added[inst]["pins"][input_pin] = resolve(pins[input_pin])
            order.append(inst)
        added[inst]["pins"][pin] = name
        return name

    rewires = []
    for key in changed:
        inst, pin = key.split("/", 1)
        if inst == "<port>":
            raise SystemExit("eco: output port %s changed; not supported" % pin)
        rewires.append((inst, pin, resolve(new_points[key])))

    registers = []
    for inst in new_registers:
        master, pins = new.insts[inst]
        plain, scan = args.scan_swap
        scan_master = master.replace(plain, scan, 1) if master.startswith(plain) else master
        connections = {}
        for pin in cells[master]["in"]:
            if pin in pins and pin != "CLK":
                connections[pin] = resolve(pins[pin])
        clock = clock_port(new, cells, pins.get("CLK"))
        qn_net = "%s_q_%s" % (args.prefix, re.sub(r"\W", "_", inst))
        registers.append({"name": inst, "master": scan_master, "pins": connections, "clock": clock, "qn": qn_net})
    return added, [added[inst] for inst in order], rewires, registers


def patched_netlist(old, cells, added, rewires, registers, rewired_pins, args):
    """The old netlist with the patch applied, for simulation."""
    patched = Netlist.__new__(Netlist)
    patched.ports = old.ports
    patched.insts = {name: (master, dict(pins)) for name, (master, pins) in old.insts.items()}
    for item in added.values():
        patched.insts[item["name"]] = (item["master"], dict(item["pins"]))
    for register in registers:
        pins = dict(register["pins"])
        pins["QN"] = register["qn"]
        patched.insts[register["name"]] = (register["master"], pins)
    for inst, pin, net in rewires:
        patched.insts[inst][1][pin] = net
    for old_register, new_register, moves in rewired_pins:
        root = old.insts[old_register][1]["QN"]
        qn_net = "%s_q_%s" % (args.prefix, re.sub(r"\W", "_", new_register))
        for inst, pin, side, polarity in moves:
            if side == "new":
                patched.insts[inst][1][pin] = qn_net
            elif polarity == 0:
                patched.insts[inst][1][pin] = root
            else:
                keep = "%s_keep_%s" % (args.prefix, re.sub(r"\W", "_", root))
                patched.insts[keep] = (args.inverter, {"A": root, "Y": keep + "_n"})
                patched.insts[inst][1][pin] = keep + "_n"
    patched.index(cells)
    return patched


class Focused(Simulator):
    """A simulator on chosen patterns of another one."""

    def __init__(self, netlist, cells, base, positions):
        super().__init__(netlist, cells, base.seed)
        self.base = base
        self.positions = positions
        self.mask = (1 << len(positions)) - 1

    def source(self, key):
        value = self.base.source(key)
        return sum(((value >> position) & 1) << index for index, position in enumerate(self.positions))


def counterexamples(old, new, cells, args, keys, old_points, new_points, patched, seeds):
    """Simulator pairs on the patterns where the patched netlist differs."""
    points = endpoints(patched, cells, args.inserted_port)
    pairs = []
    for seed in seeds:
        patched_sim = Simulator(patched, cells, seed)
        new_sim = Simulator(new, cells, seed)
        positions = set()
        for key in keys:
            difference = patched_sim.value(points[key]) ^ new_sim.value(new_points[key])
            while difference and len(positions) < 4096:
                low = difference & -difference
                positions.add(low.bit_length() - 1)
                difference ^= low
        if positions:
            positions = sorted(positions)
            pairs.append((Focused(old, cells, Simulator(old, cells, seed), positions),
                          Focused(new, cells, Simulator(new, cells, seed), positions)))
    return pairs


def verify(patched, new, cells, args, keys, seeds):
    """Endpoints among keys where the patched netlist and the new one differ
    on other draws of the patterns."""
    points = endpoints(patched, cells, args.inserted_port)
    new_points = endpoints(new, cells, args.inserted_port)
    failing = set()
    for seed in seeds:
        patched_sim = Simulator(patched, cells, seed)
        new_sim = Simulator(new, cells, seed)
        for key in keys:
            if key not in points:
                raise SystemExit("eco: endpoint %s is missing from the patched netlist" % key)
            if patched_sim.value(points[key]) != new_sim.value(new_points[key]):
                failing.add(key)
    return failing


def fan_in(netlist, cells, nets):
    """Nets of logic cells in the fan-in cones of nets, up to registers."""
    cone = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "<port>":
            continue
        master, pins = netlist.insts[driver[0]]
        if not is_logic(cells[master]):
            continue
        cone.add(net)
        stack.extend(pins[p] for p in cells[master]["in"] if p in pins)
    return cone


def find_inst(netlist, name):
    for candidate in (name, name.replace("\\", "")):
        if candidate in netlist.insts:
            return candidate
    matches = [inst for inst in netlist.insts if inst.split("$")[0] == name]
    if len(matches) != 1:
        raise SystemExit("eco: no single register %s" % name)
    return matches[0]


def single_input(cells, master):
    """'buffer' or 'inverter' for a one-input logic cell, else None."""
    cell = cells[master]
    if not is_logic(cell) or len(cell["in"]) != 1 or len(cell["out"]) != 1:
        return None
    function = compile_function(list(cell["out"].values())[0])
    pin = cell["in"][0]
    low, high = function({pin: 0}) & 1, function({pin: -1}) & 1
    return {(0, 1): "buffer", (1, 0): "inverter"}.get((low, high))


def rectify(old, new, cells, simulators, old_points, new_points, old_register, new_register):
    """Pins of the old register's output tree that the new register takes.

    The tree is the old register's output net and the nets behind its
    buffers and inverters. The whole tree is driven from the new register,
    and the pins that must keep the old value (found from the patterns) go
    back to the old register's output, through an inverter where the tree
    inverts. Returns the moves and the endpoints that then match."""
    root = old.insts[old_register][1]["QN"]
    polarity = {root: 0}
    tree_cells = set()
    order = [root]
    for net in order:
        for inst, pin in old.loads.get(net, []):
            if inst == "<port>":
                continue
            kind = single_input(cells, old.insts[inst][0])
            if kind:
                output = [n for p, n in old.insts[inst][1].items() if p in cells[old.insts[inst][0]]["out"]][0]
                polarity[output] = polarity[net] ^ (kind == "inverter")
                tree_cells.add(inst)
                order.append(output)
    candidates = []
    for net in order:
        for inst, pin in old.loads.get(net, []):
            if inst != "<port>" and inst not in tree_cells:
                candidates.append((inst, pin, net))

    # every cell downstream of the candidates, up to registers, in order
    downstream = []
    seen = set()

    def visit(inst):
        stack = [(inst, False)]
        while stack:
            current, done = stack.pop()
            if done:
                downstream.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            master, pins = old.insts[current]
            for pin, net in pins.items():
                if pin in cells[master]["out"]:
                    for load, _ in old.loads.get(net, []):
                        if load != "<port>" and load not in seen and is_logic(cells[old.insts[load][0]]):
                            stack.append((load, False))

    for inst, pin, net in candidates:
        if is_logic(cells[old.insts[inst][0]]):
            visit(inst)
    downstream.reverse()
    cone_nets = set()
    for inst in downstream:
        master, pins = old.insts[inst]
        cone_nets.update(n for p, n in pins.items() if p in cells[master]["out"])
    checked = [key for key, net in old_points.items() if key in new_points and
               (net in cone_nets or any(key.startswith(inst + "/") for inst, _, _ in candidates))]

    def evaluate(moved, invert):
        return sum(evaluate_on(old_sim, new_sim, moved, invert) for old_sim, new_sim in simulators)

    def evaluate_on(old_sim, new_sim, moved, invert):
        mask = old_sim.mask
        new_value = new_sim.value(new.insts[new_register][1]["QN"])
        source = new_value ^ (mask if invert else 0)
        pin_values = {}
        for inst, pin, net in candidates:
            base = source if (inst, pin) in moved else old_sim.value(root)
            pin_values[(inst, pin)] = base ^ (mask if polarity[net] else 0)
        values = {}
        for inst in downstream:
            master, pins = old.insts[inst]
            cell = cells[master]
            inputs = {}
            for pin in cell["in"]:
                if pin not in pins:
                    inputs[pin] = 0
                elif (inst, pin) in pin_values:
                    inputs[pin] = pin_values[(inst, pin)]
                else:
                    inputs[pin] = values.get(pins[pin], None)
                    if inputs[pin] is None:
                        inputs[pin] = old_sim.value(pins[pin])
            for pin, net in pins.items():
                if pin in cell["out"]:
                    function = old_sim.functions.get((master, pin)) or compile_function(cell["out"][pin])
                    old_sim.functions[(master, pin)] = function
                    values[net] = function(inputs) & mask
        cost = 0
        for key in checked:
            inst, pin = key.split("/", 1)
            if (inst, pin) in pin_values:
                value = pin_values[(inst, pin)]
            else:
                value = values.get(old_points[key], None)
                if value is None:
                    value = old_sim.value(old_points[key])
            cost += bin(value ^ new_sim.value(new_points[key])).count("1")
        return cost

    best = None
    for invert in (False, True):
        moved = {(inst, pin) for inst, pin, _ in candidates if pin not in ("SI", "SE")}
        cost = evaluate(moved, invert)
        improved = True
        while cost and improved:
            improved = False
            for inst, pin, _ in candidates:
                if pin in ("SI", "SE"):
                    continue
                trial = moved ^ {(inst, pin)}
                trial_cost = evaluate(trial, invert)
                if trial_cost < cost:
                    moved, cost, improved = trial, trial_cost, True
        if best is None or cost < best[0]:
            best = (cost, moved, invert)
    cost, moved, invert = best
    if cost:
        raise SystemExit("eco: %s cannot take the place of %s (%d pattern bits differ)" %
                         (new_register, old_register, cost))
    if invert:
        raise SystemExit("eco: %s would need an inverter to take the place of %s" % (new_register, old_register))

    # The tree's own cells on the root move to the new register, and so do
    # the root's other moved pins; kept pins further up the tree return.
    moves = []
    for inst, pin in old.loads.get(root, []):
        if inst in tree_cells:
            moves.append((inst, pin, "new", 0))
    for inst, pin, net in candidates:
        if net == root and (inst, pin) in moved:
            moves.append((inst, pin, "new", 0))
        elif net != root and (inst, pin) not in moved:
            moves.append((inst, pin, "old", polarity[net]))
    return moves, set(checked)


def is_logic(cell):
    return bool(cell["out"]) and not cell["seq"] and all(f is not None for f in cell["out"].values())


def live_cells(netlist, cells, rewired, used, removed, scan=True):
    stack = list(used)
    for name, (master, pins) in netlist.insts.items():
        cell = cells[master]
        if is_logic(cell) or name in removed:
            continue
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if not scan and pin in ("SI", "SE"):
                continue
            if (name, pin) not in rewired and pin not in cell["out"] and base not in cell["out"]:
                stack.append(net)
    stack.extend(port for port, direction in netlist.ports.items()
                 if direction == "output" and (scan or not port.startswith("scan_out")))
    live = set()
    while stack:
        net = stack.pop()
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "<port>" or driver[0] in live:
            continue
        master, pins = netlist.insts[driver[0]]
        if not is_logic(cells[master]):
            continue
        live.add(driver[0])
        for pin in cells[master]["in"]:
            if pin in pins:
                stack.append(pins[pin])
    return live


def clock_port(netlist, cells, net):
    for _ in range(32):
        if net is None:
            return ""
        driver = netlist.driver.get(net)
        if driver is None:
            return ""
        if driver[0] == "<port>":
            return net
        master, pins = netlist.insts[driver[0]]
        inputs = [pins[p] for p in cells[master]["in"] if p in pins]
        if len(inputs) != 1:
            return ""
        net = inputs[0]
    return ""


if __name__ == "__main__":
    main()
