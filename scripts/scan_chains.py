#!/usr/bin/env python3
"""Scan chains of a stitched netlist, for the shift simulation and its report."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCKS = ["clk_core", "clk_cfg", "clk_adc_x", "clk_adc_y", "clk_adc_c"]
EXTRA_SHIFTS = 64
OUTPUTS = {"Y", "QN", "CON", "SN", "H", "L", "rdata_out", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} and assigns as {port net: net}."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    instances = {}
    assigns = {}
    body = text.split("endmodule")[0]
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "input", "output", "inout", "wire"):
            continue
        if words[0] == "assign":
            match = ASSIGN.match(statement)
            if not match:
                raise ValueError(f"unparsed assign: {statement.strip()[:80]}")
            assigns[plain(match.group(1))] = plain(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {statement.strip()[:80]}")
        cell, name, pins = match.groups()
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins)}
        instances[plain(name)] = (cell, connections)
    return instances, assigns


def read_used(path):
    """Instance names in the first column of a list of used spares."""
    names = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if not re.fullmatch(r"[A-Za-z_][\w.$/\\\[\]]*", fields[0]):
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            names.append(fields[0])
    if not names:
        raise ValueError(f"{path} names no spare cells")
    return names


def kind(cell):
    if cell.startswith("SDFH"):
        return "scan"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    return "other"


class Netlist:
    def __init__(self, path):
        self.instances, assigns = read_netlist(path)
        self.loads = defaultdict(list)
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_of = defaultdict(list)
        for port, net in assigns.items():
            self.port_of[net].append(port)

    def next_in_chain(self, net):
        """Scan inputs and scan outputs reached from a net through buffers, with inversions."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                if port.startswith("scan_out["):
                    found.append((None, port, inversions))
            if net.startswith("scan_out["):
                found.append((None, net, inversions))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                if kind(cell) == "scan" and pin == "SI":
                    found.append((name, pin, inversions))
                elif kind(cell) in ("buffer", "inverter") and pin == "A":
                    pending.append((pins["Y"], inversions + (kind(cell) == "inverter")))
        return found

    def clock_port(self, net):
        for _ in range(64):
            if net in CLOCKS:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return "none"
            cell, pins = self.instances[driver[0]]
            if cell.startswith("ICG"):
                net = pins["CLK"]
                continue
            if kind(cell) not in ("buffer", "inverter"):
                return "none"
            net = pins["A"]
        return "none"

    def trace(self, index):
        """Flip-flops of chain index, in shift order, and inverters on the way."""
        flops = []
        inverters = 0
        net = f"scan_in[{index}]"
        while True:
            found = self.next_in_chain(net)
            if len(found) != 1:
                where = flops[-1] if flops else net
                names = ", ".join(f"{name or 'port'}/{pin}" for name, pin, _ in found) or "nothing"
                raise ValueError(f"chain {index} forks or stops after {where}: {names}")
            name, pin, inversions = found[0]
            inverters += inversions
            if name is None:
                if pin != f"scan_out[{index}]":
                    raise ValueError(f"chain {index} ends on {pin}")
                return flops, inverters
            if name in flops:
                raise ValueError(f"chain {index} reaches {name} twice")
            flops.append(name)
            net = self.instances[name][1].get("QN")
            if net is None:
                raise ValueError(f"{name} has no QN net")


def cell_aliases(netlist, model_files, out):
    """Models of the LVT and SLVT cells as wrappers of the RVT ones, which are the only ones the PDK ships."""
    headers = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, ports, body = match.groups()
            ports = ports or ""
            directions = {}
            for direction, names in re.findall(r"\b(input|output)\s+([^;]+);", body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            headers[name] = [(port.strip(), directions.get(port.strip())) for port in ports.split(",") if port.strip()]
    used = {cell for cell, _ in netlist.instances.values()}
    lines = ["// Generated by scripts/scan_chains.py: LVT and SLVT cells as their RVT twins", ""]
    for cell in sorted(used):
        match = re.match(r"(.*_ASAP7_75t_)(L|SL)$", cell)
        if not match:
            continue
        twin = match.group(1) + "R"
        if twin not in headers:
            raise ValueError(f"no model for {cell} or {twin}")
        ports = headers[twin]
        if any(direction is None for _, direction in ports):
            raise ValueError(f"unparsed ports of {twin}")
        lines.append(f"module {cell} ({', '.join(port for port, _ in ports)});" if ports else f"module {cell};")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        lines.append(f"  {twin} twin ({', '.join(f'.{port}({port})' for port, _ in ports)});")
        lines.append("endmodule")
        lines.append("")
    Path(out).write_text("\n".join(lines))


def prepare(options):
    netlist = Netlist(options.netlist)
    chain_clocks = options.chains.split()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    rows = []
    chained = set()
    for index, clock in enumerate(chain_clocks):
        flops, inverters = netlist.trace(index)
        if not flops:
            raise ValueError(f"chain {index} holds no flip-flops")
        domains = sorted({netlist.clock_port(netlist.instances[flop][1].get("CLK")) for flop in flops})
        chained.update(flops)
        inverts = (len(flops) + inverters) % 2
        rows.append((index, clock, len(flops), inverters, inverts, " ".join(domains)))

    scan_flops = {name for name, (cell, _) in netlist.instances.items() if kind(cell) == "scan"}
    with open(out / "chains.tsv", "w") as file:
        file.write(f"# {options.netlist}: {len(scan_flops)} scan flip-flops, {len(chained)} on chains\n")
        for row in rows:
            file.write("\t".join(str(value) for value in row) + "\n")
    spares = set()
    if options.spare_prefix:
        spares = {name for name, (cell, _) in netlist.instances.items()
                  if name.startswith(options.spare_prefix) and cell.startswith(("DFF", "SDF"))} - chained

    # Used spare flip-flops are function flip-flops now, and are named in the
    # report rather than excused with the others.
    used = set()
    if options.spare_used:
        if not options.spare_prefix:
            raise ValueError("a list of used spares needs --spare-prefix")
        for name in read_used(options.spare_used):
            if not name.startswith(options.spare_prefix):
                raise ValueError(f"used spare {name} does not start with {options.spare_prefix}")
            if name not in netlist.instances:
                raise ValueError(f"used spare {name} is not in {options.netlist}")
            if name in spares:
                used.add(name)
        spares -= used
    loose = sorted(scan_flops - chained - spares - used)
    if loose or spares or used:
        with open(out / "chains.tsv", "a") as file:
            for name in loose:
                file.write(f"# loose {name}\n")
            for name in sorted(spares):
                file.write(f"# spare {name}\n")
            for name in sorted(used):
                file.write(f"# used {name} {netlist.instances[name][0]}\n")

    lines = ["// Generated by scripts/scan_chains.py from " + options.netlist, "package scan_chains_pkg;"]
    lines.append(f"localparam int CHAIN_COUNT = {len(rows)};")
    lines.append(f"localparam int EXTRA_SHIFTS = {EXTRA_SHIFTS};")
    lines.append("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(row[2]) for row in rows) + "};")
    lines.append("localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{" + ", ".join(str(row[4]) for row in rows) + "};")
    lines.append("localparam int CHAIN_CLOCK [CHAIN_COUNT] = '{"
                 + ", ".join(str(CLOCKS.index(row[1])) for row in rows) + "};")
    lines.append("endpackage")
    (out / "scan_chains_pkg.sv").write_text("\n".join(lines) + "\n")

    cell_aliases(netlist, options.models, out / "cells_vt.v")
    print(f"read {options.netlist}: {len(netlist.instances)} instances, {len(scan_flops)} scan flip-flops")
    return 0


def report(options):
    out = Path(options.out)
    rows = []
    header = ""
    loose = []
    spares = []
    used = []
    for line in (out / "chains.tsv").read_text().splitlines():
        if line.startswith("# loose "):
            loose.append(line.split()[2])
        elif line.startswith("# spare "):
            spares.append(line.split()[2])
        elif line.startswith("# used "):
            used.append(line.split()[2:4])
        elif line.startswith("#"):
            header = line[2:]
        else:
            index, clock, length, inverters, inverts, domains = line.split("\t")
            rows.append((int(index), clock, int(length), int(inverters), int(inverts), domains))

    results = {}
    finished = False
    for line in Path(options.log).read_text().splitlines():
        match = re.match(r"\s*chain (\d+) first (-?\d+) compared (\d+) mismatches (\d+)\s*$", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
        elif line.strip() == "scan shift done":
            finished = True

    print(header)
    print(f"{'chain':>5} {'clock':<10} {'flops':>6} {'inverters':>9} {'inverts':>7} "
          f"{'first out':>9} {'compared':>8} {'wrong':>6}  result")
    failures = 0
    for index, clock, length, inverters, inverts, domains in rows:
        if index not in results:
            print(f"{index:>5} {clock:<10} {length:>6} {inverters:>9} {inverts:>7} {'-':>9} {'-':>8} {'-':>6}  "
                  "FAIL (no result)")
            failures += 1
            continue
        first, compared, wrong = results[index]
        problems = []
        if first != length:
            problems.append(f"first bit after {first} shifts")
        if compared != EXTRA_SHIFTS + 1 or wrong:
            problems.append(f"{wrong} of {compared} bits wrong")
        if domains != clock:
            problems.append(f"flip-flops on {domains}")
        print(f"{index:>5} {clock:<10} {length:>6} {inverters:>9} {inverts:>7} {first:>9} {compared:>8} "
              f"{wrong:>6}  {'FAIL (' + ', '.join(problems) + ')' if problems else 'pass'}")
        failures += bool(problems)
    for name in loose[:20]:
        print(f"FAIL {name} is on no chain")
    failures += bool(loose)
    if spares:
        print(f"spare flip-flops excused: {len(spares)}, outside the scan chains by design")
    for name, cell in used:
        print(f"used spare {name} ({cell}) is a function flip-flop outside the scan chains")
    if not finished:
        print("FAIL the simulation did not finish")
        failures += 1
    print("scan shift check " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "report"])
    parser.add_argument("--netlist")
    parser.add_argument("--chains", help="clock of each chain, in chain order")
    parser.add_argument("--spare-prefix", default="", help="name prefix of the spare cells, which stay off the chains")
    parser.add_argument("--spare-used", help="list of used spares, instance names in the first column")
    parser.add_argument("--models", nargs="*", default=[], help="RVT cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--log")
    options = parser.parse_args()
    try:
        return prepare(options) if options.step == "prepare" else report(options)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL scan check could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
