#!/usr/bin/env python3
"""Timing arcs of a routed layout evaluated outside their Liberty tables."""

import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall", "rise_transition": "rise", "fall_transition": "fall"}
CONSTRAINT_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
CONSTRAINT_TYPE = re.compile(r"^(non_seq_)?(setup|hold|recovery|removal)_(rising|falling)$")

# quantity checked against each table variable, and its unit
VARIABLES = {
    "input_net_transition": ("input slew", "time"),
    "total_output_net_capacitance": ("load", "capacitance"),
    "related_pin_transition": ("related slew", "time"),
    "constrained_pin_transition": ("constrained slew", "time"),
}
RELATED = {"input slew", "related slew"}
UNIT_LABEL = {"time": "ps", "capacitance": "fF"}
TIME_SCALE = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAPACITANCE_SCALE = {"ff": 1.0, "pf": 1e3, "nf": 1e6}

# Statements are matched whole, so table values and quoted strings are never
# split into words. Anything between statements is skipped.
STATEMENT = re.compile(r"""
    /\*.*?\*/
  | (?P<group>\w+)\s*\((?P<group_args>[^()]*)\)\s*\{
  | (?P<complex>\w+)\s*\((?P<complex_args>[^()]*)\)\s*;?
  | (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;
  | (?P<close>\})
""", re.S | re.X)

# The timer disables every arc into or out of a pin held at a constant.
CONSTANT = {"0", "1"}

# Pin-level groups that own timing groups
PIN_GROUPS = {"pin", "bus", "bundle"}


class InputError(Exception):
    pass


def unquote(text):
    return text.strip().strip('"').strip()


def numbers(text):
    text = text.replace("\\", " ").replace('"', " ")
    return [float(item) for item in re.split(r"[\s,]+", text) if item]


class Library:
    """Cells, pins and timing groups of one Liberty file, in ps and fF."""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.time_scale = None
        self.capacitance_scale = None
        self.templates = {}
        self.cells = {}
        self.problems = []
        self.parse(self.read(path))
        self.resolve()

    @staticmethod
    def read(path):
        if not path.is_file():
            raise InputError(f"no Liberty file {path}")
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return path.read_text()

    def parse(self, text):
        # Each stack entry is (group kind, arguments, record).
        stack = []
        for match in STATEMENT.finditer(text):
            if match.group("close"):
                if not stack:
                    raise InputError(f"{self.path}: unbalanced braces")
                stack.pop()
                continue
            kind = stack[-1][0] if stack else None
            record = stack[-1][2] if stack else None
            if match.group("group"):
                name = match.group("group")
                args = match.group("group_args")
                stack.append((name, args, self.open_group(name, args, kind, record, stack)))
            elif match.group("complex"):
                self.complex_attribute(match.group("complex"), match.group("complex_args"), kind, record)
            elif match.group("simple"):
                self.simple_attribute(match.group("simple"), unquote(match.group("value")), kind, record)
        if stack:
            raise InputError(f"{self.path}: {len(stack)} groups left open")

    def open_group(self, name, args, kind, record, stack):
        if name == "library":
            self.name = unquote(args)
            return None
        if kind == "library" and name == "lu_table_template":
            template = {"variables": {}, "index": {}}
            self.templates[unquote(args)] = template
            return template
        if kind == "library" and name == "cell":
            cell = {"pins": {}}
            cell_name = unquote(args)
            if cell_name in self.cells:
                self.problems.append(f"cell {cell_name} defined twice")
            self.cells[cell_name] = cell
            return cell
        if name in PIN_GROUPS and kind in {"cell"} | PIN_GROUPS:
            cell = self.enclosing("cell", stack)
            pin = {"timings": [], "direction": None}
            for pin_name in (unquote(item) for item in args.split(",")):
                cell["pins"][pin_name] = pin
            return pin
        if name == "timing" and kind in PIN_GROUPS:
            timing = {"related": [], "type": "combinational", "sense": None, "tables": [], "when": None}
            record["timings"].append(timing)
            return timing
        if kind == "timing" and (name in DELAY_TABLES or name in CONSTRAINT_TABLES):
            table = {"name": name, "template": unquote(args), "index": {}}
            record["tables"].append(table)
            return table
        return None

    @staticmethod
    def enclosing(kind, stack):
        for entry_kind, _, record in reversed(stack):
            if entry_kind == kind:
                return record
        raise InputError(f"no enclosing {kind} group")

    def complex_attribute(self, name, args, kind, record):
        if kind == "library" and name == "capacitive_load_unit":
            value, unit = [unquote(item) for item in args.split(",")]
            if unit.lower() not in CAPACITANCE_SCALE:
                raise InputError(f"{self.path}: capacitive_load_unit ({args}) not understood")
            self.capacitance_scale = float(value) * CAPACITANCE_SCALE[unit.lower()]
        elif record is not None and kind in {"lu_table_template"} | set(DELAY_TABLES) | set(CONSTRAINT_TABLES):
            found = re.fullmatch(r"index_([123])", name)
            if found:
                record["index"][int(found.group(1))] = numbers(args)

    def simple_attribute(self, name, value, kind, record):
        if kind == "library" and name == "time_unit":
            found = re.fullmatch(r"([\d.]+)\s*([a-z]+)", value)
            if not found or found.group(2) not in TIME_SCALE:
                raise InputError(f"{self.path}: time_unit {value} not understood")
            self.time_scale = float(found.group(1)) * TIME_SCALE[found.group(2)]
        elif kind == "lu_table_template":
            found = re.fullmatch(r"variable_([123])", name)
            if found:
                record["variables"][int(found.group(1))] = value
        elif kind in PIN_GROUPS and name == "direction":
            record["direction"] = value
        elif kind == "timing":
            if name == "related_pin":
                record["related"] = value.split()
            elif name == "timing_type":
                record["type"] = value
            elif name == "timing_sense":
                record["sense"] = value
            elif name == "when":
                record["when"] = value

    def resolve(self):
        """Give every table its variables and index ranges in ps and fF."""
        if self.time_scale is None or self.capacitance_scale is None:
            raise InputError(f"{self.path}: no time_unit or capacitive_load_unit")
        scale = {"time": self.time_scale, "capacitance": self.capacitance_scale}
        for cell_name, cell in self.cells.items():
            for pin_name, pin in cell["pins"].items():
                for timing in pin["timings"]:
                    for table in timing["tables"]:
                        if "ranges" in table:
                            continue
                        table["ranges"] = []
                        if table["template"] == "scalar":
                            continue
                        template = self.templates.get(table["template"])
                        where = f"{cell_name}/{pin_name} {table['name']}({table['template']})"
                        if template is None:
                            self.problems.append(f"{where}: no template")
                            continue
                        for position, variable in sorted(template["variables"].items()):
                            if variable not in VARIABLES:
                                self.problems.append(f"{where}: variable {variable} not understood")
                                continue
                            index = table["index"].get(position, template["index"].get(position))
                            if not index:
                                self.problems.append(f"{where}: no index_{position}")
                                continue
                            quantity, unit = VARIABLES[variable]
                            table["ranges"].append((quantity, unit, min(index) * scale[unit],
                                                    max(index) * scale[unit]))


def read_dump(path):
    """Rows of the session's dump, by instance and pin."""
    if not path.is_file():
        raise InputError(f"no dump {path}")
    instances = collections.OrderedDict()
    columns = None
    units = None
    without_liberty = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# units:"):
            units = line.split()[2:]
            continue
        if line.startswith("# no Liberty cell:"):
            without_liberty.append(line.split(":", 1)[1].strip())
            continue
        if line.startswith("#") or not line:
            continue
        fields = line.split("\t")
        if columns is None:
            columns = fields
            continue
        if len(fields) != len(columns):
            raise InputError(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
        row = dict(zip(columns, fields))
        try:
            for key in ("slew_max_rise", "slew_max_fall", "slew_min_rise", "slew_min_fall"):
                row[key] = float(row[key])
            row["load"] = float(row["load"]) if row["load"] else None
        except ValueError as error:
            raise InputError(f"{path}:{number}: {error}")
        instance = instances.setdefault(row["instance"], {"cell": row["cell"], "pins": {}})
        instance["pins"][row["pin"]] = row
    if units != ["time", "1e-12", "capacitance", "1e-15"]:
        raise InputError(f"{path}: the dump is not in ps and fF ({units})")
    if not instances:
        raise InputError(f"{path}: no pins in the dump")
    if without_liberty:
        raise InputError(f"{path}: {len(without_liberty)} instances with signal pins have no Liberty cell, "
                         f"such as {without_liberty[0]}")
    return instances


def bus_name(pin):
    return pin.split("[", 1)[0]


def input_edges(output_edge, timing):
    """Edges of the related pin that make the given output edge."""
    if timing["type"].endswith("rising_edge") or timing["type"].endswith("_rising"):
        return ("rise",)
    if timing["type"].endswith("falling_edge") or timing["type"].endswith("_falling"):
        return ("fall",)
    if timing["sense"] == "positive_unate":
        return (output_edge,)
    if timing["sense"] == "negative_unate":
        return ("fall",) if output_edge == "rise" else ("rise",)
    return ("rise", "fall")


def slews(row, edges):
    """Largest max slew and smallest min slew of a pin over the given edges."""
    return (max(row[f"slew_max_{edge}"] for edge in edges), min(row[f"slew_min_{edge}"] for edge in edges))


class Checker:

    def __init__(self, cells):
        self.cells = cells
        self.failures = []
        # worst miss of each arc and quantity, by direction
        self.misses = {"above": {}, "below": {}}
        self.arcs = set()
        self.constant_arcs = set()
        self.unchecked_types = collections.Counter()

    def related_rows(self, instance, name):
        pins = instance["pins"]
        if name in pins:
            return [pins[name]]
        return [row for pin, row in pins.items() if bus_name(pin) == name]

    def check_instance(self, instance_name, instance):
        cell = self.cells.get(instance["cell"])
        if cell is None:
            self.failures.append(f"{instance_name}: cell {instance['cell']} is in no Liberty file given")
            return
        for pin_name, row in instance["pins"].items():
            # A bus bit takes the bus's timing groups as well as its own.
            groups = [cell["pins"].get(name) for name in dict.fromkeys((pin_name, bus_name(pin_name)))]
            groups = [group for group in groups if group is not None]
            if not groups:
                self.failures.append(f"{instance_name}/{pin_name}: no pin {pin_name} in {instance['cell']}")
                continue
            for group in groups:
                for timing in group["timings"]:
                    self.check_timing(instance_name, instance, row, timing)

    def check_timing(self, instance_name, instance, row, timing):
        delay = [table for table in timing["tables"] if table["name"] in DELAY_TABLES]
        constraint = [table for table in timing["tables"] if table["name"] in CONSTRAINT_TABLES]
        if constraint and not CONSTRAINT_TYPE.match(timing["type"]):
            self.unchecked_types[timing["type"]] += 1
            return
        if not delay and not constraint:
            self.unchecked_types[timing["type"]] += 1
            return
        related_rows = []
        for related in timing["related"]:
            found = self.related_rows(instance, related)
            if not found:
                self.failures.append(f"{instance_name}: related pin {related} of {row['pin']} not in the dump")
            related_rows.extend(found)
        if not related_rows:
            self.failures.append(f"{instance_name}/{row['pin']}: {timing['type']} arc without a related pin")
            return
        for related in related_rows:
            arc = (instance_name, related["pin"], row["pin"])
            if related["logic"] in CONSTANT or row["logic"] in CONSTANT:
                self.constant_arcs.add(arc)
                continue
            self.arcs.add(arc)
            for table in delay + constraint:
                edge = DELAY_TABLES.get(table["name"]) or CONSTRAINT_TABLES[table["name"]]
                for quantity, unit, bottom, top in table["ranges"]:
                    if quantity == "input slew":
                        value = slews(related, input_edges(edge, timing))
                        net = related["net"]
                    elif quantity == "related slew":
                        value = slews(related, input_edges(edge, timing))
                        net = related["net"]
                    elif quantity == "constrained slew":
                        value = slews(row, (edge,))
                        net = row["net"]
                    else:
                        # An output on no net is timed with no load.
                        load = row["load"] if row["load"] is not None else 0.0
                        value = (load, load)
                        net = row["net"]
                    miss = {"instance": instance_name, "cell": instance["cell"], "arc": arc,
                            "type": timing["type"], "quantity": quantity, "unit": unit, "net": net,
                            "bottom": bottom, "top": top, "table": table["name"]}
                    # A tiny tolerance keeps printed index values from counting as misses.
                    if value[0] > top * (1 + 1e-6):
                        self.keep("above", dict(miss, value=value[0], ratio=value[0] / top))
                    if value[1] < bottom * (1 - 1e-6):
                        ratio = bottom / value[1] if value[1] > 0 else float("inf")
                        self.keep("below", dict(miss, value=value[1], ratio=ratio))

    def keep(self, direction, miss):
        key = (miss["arc"], miss["quantity"])
        kept = self.misses[direction].get(key)
        if kept is None or miss["ratio"] > kept["ratio"]:
            self.misses[direction][key] = miss


def range_text(miss):
    return f"{miss['bottom']:g}..{miss['top']:g} {UNIT_LABEL[miss['unit']]}"


def arc_text(miss):
    return f"{miss['arc'][1]}->{miss['arc'][2]}"


def report(checker, corner, libraries, instances, worst, groups):
    lines = []
    print_line = lines.append
    print_line(f"table-range {corner}: {len(libraries)} Liberty files, {len(instances)} instances, "
               f"{len(checker.arcs)} arcs checked")
    print_line(f"  not checked: {len(checker.constant_arcs)} arcs into or out of a constant pin")
    for kind, count in sorted(checker.unchecked_types.items()):
        print_line(f"  not checked: {count} {kind} timing groups")
    counts = {}
    for direction in ("above", "below"):
        misses = list(checker.misses[direction].values())
        arcs = {miss["arc"] for miss in misses}
        counts[direction] = len(arcs)
        by_quantity = collections.Counter(miss["quantity"] for miss in misses)
        detail = ", ".join(f"{quantity} {count}" for quantity, count in sorted(by_quantity.items()))
        # The pin whose slew or load misses: the related pin for an input
        # slew, the pin of the arc otherwise.
        pins = {(miss["instance"], miss["arc"][1] if miss["quantity"] in RELATED else miss["arc"][2])
                for miss in misses}
        print_line("")
        print_line(f"{corner} arcs {direction} range: {len(arcs)}" + (f" ({detail})" if detail else "")
                   + (f", at {len(pins)} pins" if pins else ""))
        if not misses:
            continue

        # by Liberty cell, arc and quantity
        grouped = collections.defaultdict(list)
        for miss in misses:
            grouped[(miss["cell"], arc_text(miss), miss["quantity"])].append(miss)
        rows = []
        for (cell, arc, quantity), members in grouped.items():
            top = max(members, key=lambda miss: miss["ratio"])
            rows.append((len(members), cell, arc, quantity, top))
        rows.sort(key=lambda item: (-item[0], item[1], item[2]))
        print_line(f"  {'arcs':>6}  {'cell':<26} {'arc':<18} {'quantity':<17} {'worst':>9}  range")
        for count, cell, arc, quantity, top in rows[:groups]:
            print_line(f"  {count:>6}  {cell:<26} {arc:<18} {quantity:<17} {top['value']:>9.2f}  {range_text(top)}")
        if len(rows) > groups:
            rest = sum(row[0] for row in rows[groups:])
            print_line(f"  {rest:>6}  in {len(rows) - groups} more cell, arc and quantity groups")

        # worst by name
        print_line(f"  worst {direction} range:")
        for miss in sorted(misses, key=lambda miss: -miss["ratio"])[:worst]:
            print_line(f"  {direction} {miss['instance']} {miss['cell']} {arc_text(miss)} {miss['quantity']} "
                       f"{miss['value']:.2f} {UNIT_LABEL[miss['unit']]} outside {range_text(miss)} "
                       f"({miss['type']} {miss['table']}, net {miss['net'] or 'none'})")
    return lines, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True, type=Path, help="TSV written by scripts/table_range.tcl")
    parser.add_argument("--lib", required=True, action="append", type=Path, help="Liberty file, plain or .gz")
    parser.add_argument("--corner", default="", help="corner name for the report")
    parser.add_argument("--worst", type=int, default=5, help="arcs listed by name in each direction")
    parser.add_argument("--groups", type=int, default=20, help="cell, arc and quantity groups listed in each direction")
    parser.add_argument("--allow-below", action="store_true",
                        help="report arcs below the bottom of a range without failing on them")
    args = parser.parse_args()
    corner = args.corner or args.dump.stem

    try:
        libraries = [Library(path) for path in args.lib]
        cells = {}
        problems = []
        for library in libraries:
            problems.extend(f"{library.path}: {problem}" for problem in library.problems)
            for name, cell in library.cells.items():
                if name in cells:
                    problems.append(f"{library.path}: cell {name} is also in an earlier file")
                cells[name] = cell
        instances = read_dump(args.dump)
    except InputError as error:
        print(f"table-range {corner}: FAIL, {error}")
        return 1

    checker = Checker(cells)
    for name, instance in instances.items():
        checker.check_instance(name, instance)
    lines, counts = report(checker, corner, libraries, instances, args.worst, args.groups)
    print("\n".join(lines))

    failures = problems + checker.failures
    if failures:
        print("")
        print(f"{corner} input problems: {len(failures)}")
        for failure in failures[:20]:
            print(f"  {failure}")
    failed = bool(failures) or counts["above"] > 0 or (counts["below"] > 0 and not args.allow_below)
    below_note = " (reported only)" if args.allow_below and counts["below"] else ""
    print("")
    print(f"table-range {corner}: {'FAIL' if failed else 'PASS'}, {counts['above']} arcs above range, "
          f"{counts['below']} below{below_note}, {len(failures)} input problems")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
