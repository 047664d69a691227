#!/usr/bin/env python3
"""Hand-off SDC read back on the final layout, against sign-off's figures."""

import argparse
import collections
import hashlib
import json
import math
import re
import sys
from pathlib import Path

# Sign-off writes its constraints in ns, the hand-off SDC is in ps. Only the
# time values of these commands are scaled; loads are in fF on both sides.
SIGNOFF_TIME_SCALE = 1000.0
TIMED_COMMANDS = {"create_clock", "set_clock_uncertainty", "set_input_delay", "set_output_delay",
                  "set_max_delay", "set_min_delay", "set_driving_cell"}
OTHER_COMMANDS = {"current_design", "set_propagated_clock", "set_false_path", "set_load",
                  "set_timing_derate", "set_case_analysis"}

NUMBER = re.compile(r"^-?\d+(\.\d*)?$")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]*)\}\]")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


class InputError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise InputError(f"no file {path}")
    return path.read_text()


def sdc_statements(path):
    statements = []
    current = ""
    start = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not current and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not current:
            start = number
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        statements.append((start, " ".join((current + line).split())))
        current = ""
    if current:
        raise InputError(f"{path}: statement from line {start} never ends")
    return statements


def normalized(path, scale):
    """Statements with their numbers in ps and without reference pins, and
    the reference register of each clock's port delays."""
    found = collections.Counter()
    references = collections.defaultdict(set)
    for line, text in sdc_statements(path):
        command = text.split()[0]
        if command not in TIMED_COMMANDS | OTHER_COMMANDS:
            raise InputError(f"{path}:{line}: unparsed statement '{text[:80]}'")
        if command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", text)
            reference = REFERENCE.search(text)
            if clock and reference:
                references[clock.group(1)].add(reference.group(1))
        text = REFERENCE.sub("", text)
        words = []
        for word in text.split():
            value = word.strip("{}")
            if NUMBER.match(value):
                factor = scale if command in TIMED_COMMANDS else 1.0
                word = word.replace(value, f"{float(value) * factor:.3f}")
            words.append(word)
        found[" ".join(words)] += 1
    return found, references


def signoff_worst(path):
    """Worst slack of each path group in a sign-off path report, in ps."""
    worst = {}
    group = None
    starts = 0
    slacks = 0
    for line in read_text(path).splitlines():
        if line.startswith("Startpoint:"):
            starts += 1
            group = None
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        elif "slack (" in line:
            match = SLACK_LINE.match(line)
            if not match or group is None:
                raise InputError(f"{path}: unparsed line '{line.strip()}'")
            slacks += 1
            value = float(match.group(1)) * 1000.0
            worst[group] = min(worst.get(group, math.inf), value)
    if starts == 0 or starts != slacks:
        raise InputError(f"{path}: {starts} paths but {slacks} slacks")
    return worst


def signoff_summary(path):
    """Worst slacks, clock periods (ps) and reference registers of a sign-off run."""
    worst = {}
    clocks = {}
    references = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        try:
            if fields[0] == "worst":
                worst["setup" if fields[1] == "max" else "hold"] = float(fields[2]) * 1000.0
            elif fields[0] == "clock":
                clocks[fields[1]] = float(fields[2]) * 1000.0
            elif fields[0] == "reference":
                references[fields[1]] = fields[2]
        except (IndexError, ValueError):
            raise InputError(f"{path}: unparsed line '{line[:80]}'")
    if set(worst) != {"setup", "hold"} or not clocks:
        raise InputError(f"{path}: no worst setup and hold slack, or no clocks")
    return worst, clocks, references


def same_layout(final, design, signoff):
    """The sign-off run must have read the DEF of the layout that is read back."""
    definition = final / f"{design}.def"
    if not definition.is_file():
        raise InputError(f"no file {definition}")
    digest = hashlib.sha256(definition.read_bytes()).hexdigest()
    report = signoff / "report.json"
    try:
        inputs = json.loads(read_text(report))["inputs"]
    except (KeyError, ValueError):
        raise InputError(f"{report}: no list of inputs")
    read = [name for name, value in inputs.items() if name.endswith(".def")]
    if not any(inputs[name] == digest for name in read):
        raise InputError(f"{report}: the DEF that sign-off read ({', '.join(read) or 'none'}) differs from "
                         f"{definition} as it is now")


def session(table_path, log_path, warning):
    """Worst slack of each path group, clock periods and clock arrivals from
    one timer session, after its log shows a clean SDC read."""
    log = read_text(log_path).splitlines()
    begin = [n for n, line in enumerate(log) if line.startswith("sdc_readback: reading ")]
    end = [n for n, line in enumerate(log) if line.startswith("sdc_readback: done reading ")]
    if len(begin) != 1 or len(end) != 1 or not any(line.startswith("sdc_readback: wrote ") for line in log):
        raise InputError(f"{log_path}: the session did not finish")
    warnings = [line for line in log[begin[0]:end[0]] if re.search(warning, line)]
    if warnings:
        raise InputError(f"{log_path}: {len(warnings)} warnings reading the SDC, first '{warnings[0]}'")

    figures = {"setup": {}, "hold": {}}
    lengths = {"setup": {}, "hold": {}}
    clocks = {}
    arrivals = {}
    for line in read_text(table_path).splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] in figures and len(fields) == 6:
                figures[fields[0]][fields[1]] = float(fields[2])
                lengths[fields[0]][fields[1]] = float(fields[5])
            elif fields[0] == "clock" and len(fields) == 3:
                clocks[fields[1]] = float(fields[2])
            elif fields[0] == "arrival" and len(fields) == 4:
                arrivals[fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"{table_path}: unparsed line '{line[:80]}'")
    if not clocks or not figures["setup"]:
        raise InputError(f"{table_path}: no clocks or no setup paths")
    figures["arrival"] = lengths
    return figures, clocks, arrivals


def show(value):
    return "none" if value is None else f"{value:.1f}"


def compare_groups(mode, corner, signoff, sides, arguments, problems):
    """Print a row for each check and path group, and return the number of rows."""
    rows = 0
    groups = set(signoff["setup"]) | set(signoff["hold"])
    for figures, _, _ in sides.values():
        groups |= set(figures["setup"]) | set(figures["hold"])
    for check in ("setup", "hold"):
        tolerance = arguments.setup_tolerance if check == "setup" else arguments.hold_tolerance
        for group in sorted(groups, key=lambda name: (not name.startswith("clk_"), name)):
            signed_off = signoff[check].get(group)
            handoff = sides["handoff"][0][check].get(group)
            control = sides["control"][0][check].get(group)
            handoff_difference = control_difference = ""
            if signed_off is None and handoff is None and control is None:
                result = "pass (no paths on any side)"
            elif signed_off is None or handoff is None or control is None:
                result = "FAIL (group missing on a side)"
                problems.append(f"{mode} {corner} {check} {group}: group missing on a side")
            else:
                signed_off = round(signed_off, 1)
                handoff_difference = f"{handoff - signed_off:+.1f}"
                control_difference = f"{control - signed_off:+.1f}"
                # the extraction's share grows with the path
                allowed = tolerance + arguments.extraction_percent / 100.0 * sides["handoff"][0]["arrival"][check][group]
                if abs(handoff - signed_off) > allowed or abs(control - signed_off) > arguments.control_tolerance:
                    result = "FAIL"
                    problems.append(f"{mode} {corner} {check} {group}: outside the tolerance")
                else:
                    result = "pass"
            print(f"{mode:<6}{corner:<7}{check:<6}{group:<14}{show(signed_off):>9}{show(handoff):>10}"
                  f"{handoff_difference:>7}{show(control):>10}{control_difference:>7}  {result}")
            rows += 1
    return rows


def compare_statements(mode, corner, handoff, signoff, problems):
    only_handoff = handoff - signoff
    only_signoff = signoff - handoff
    if not only_handoff and not only_signoff:
        return [f"{mode:<6}{corner:<7}pass  {sum(handoff.values())} statements, all as sign-off read them"]
    problems.append(f"{mode} {corner}: constraints differ from sign-off's")
    lines = [f"{mode:<6}{corner:<7}FAIL  {sum(only_handoff.values())} only in the hand-off SDC, "
             f"{sum(only_signoff.values())} only in sign-off's"]
    for side, statements in (("hand-off", only_handoff), ("sign-off", only_signoff)):
        for text in list(statements)[:3]:
            lines.append(f"{'':<13}{side}: {text[:110]}")
    return lines


def compare_references(mode, corner, handoff, signoff, arrivals, problems):
    lines = []
    for clock, pin in sorted(signoff.items()):
        pins = handoff.get(clock, set())
        if len(pins) != 1:
            problems.append(f"{mode} {corner}: {len(pins)} reference registers for {clock}")
            lines.append(f"{mode:<6}{corner:<7}{clock:<11}FAIL  {len(pins)} reference registers in the hand-off SDC")
            continue
        handoff_pin = next(iter(pins))
        if handoff_pin == pin:
            continue
        if handoff_pin not in arrivals or pin not in arrivals:
            problems.append(f"{mode} {corner}: no clock arrival at the reference of {clock}")
            lines.append(f"{mode:<6}{corner:<7}{clock:<11}FAIL  no clock arrival at {handoff_pin} or {pin}")
            continue
        late = arrivals[handoff_pin][0] - arrivals[pin][0]
        early = arrivals[handoff_pin][1] - arrivals[pin][1]
        lines.append(f"{mode:<6}{corner:<7}{clock:<11}{late:>+6.1f}{early:>+7.1f}  {handoff_pin}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, required=True, help="session tables and logs")
    parser.add_argument("--final", type=Path, required=True, help="folder of the netlist and its SPEF")
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--setup-tolerance", type=float, required=True, help="ps, hand-off parasitics")
    parser.add_argument("--hold-tolerance", type=float, required=True, help="ps, hand-off parasitics")
    parser.add_argument("--control-tolerance", type=float, required=True, help="ps, sign-off's parasitics")
    parser.add_argument("--extraction-percent", type=float, required=True,
                        help="share of the path's arrival added to the hand-off tolerance")
    parser.add_argument("--warning", required=True, help="pattern of the timer's warning lines")
    arguments = parser.parse_args()

    problems = []
    rows = 0
    print(f"hand-off SDC of {arguments.handoff} read back on {arguments.final}, against {arguments.signoff} "
          f"(slack in ps)")
    print(f"tolerance with the hand-off SPEF: setup {arguments.setup_tolerance:g}, "
          f"hold {arguments.hold_tolerance:g}, each plus {arguments.extraction_percent:g} % of the path's arrival; "
          f"with sign-off's SPEF (control): {arguments.control_tolerance:g}")
    print()
    print(f"{'mode':<6}{'corner':<7}{'check':<6}{'group':<14}{'sign-off':>9}{'hand-off':>10}{'diff':>7}"
          f"{'control':>10}{'diff':>7}  result")

    try:
        same_layout(arguments.final, arguments.design, arguments.signoff)
    except InputError as error:
        problems.append(str(error))
        print(f"FAIL  {error}")

    clock_lines = []
    constraint_lines = []
    reference_lines = []
    for mode in arguments.mode:
        try:
            handoff_statements, handoff_references = normalized(
                arguments.handoff / f"{arguments.design}_{mode}.sdc", 1.0)
        except InputError as error:
            problems.append(str(error))
            print(f"{mode:<6}{'':<7}FAIL  {error}")
            continue

        for corner in arguments.corner:
            timing = arguments.signoff / "timing" / mode / corner
            errors = []
            signoff = None
            try:
                signoff = {"setup": signoff_worst(timing / "setup.rpt"),
                           "hold": signoff_worst(timing / "hold.rpt")}
                signoff_figures, signoff_clocks, signoff_references = signoff_summary(timing / "sta.tsv")
                for check in ("setup", "hold"):
                    listed = min(signoff[check].values())
                    if abs(listed - signoff_figures[check]) > 0.1:
                        raise InputError(f"{timing}: worst {check} {signoff_figures[check]:.1f} is in no "
                                         f"group of the report ({listed:.1f})")
            except InputError as error:
                errors.append(str(error))
                signoff = None
            sides = {}
            for side in ("handoff", "control"):
                stem = arguments.folder / f"{mode}_{corner}_{side}"
                try:
                    sides[side] = session(stem.with_suffix(".tsv"), stem.with_suffix(".log"), arguments.warning)
                except InputError as error:
                    errors.append(str(error))
            for error in errors:
                problems.append(error)
                print(f"{mode:<6}{corner:<7}FAIL  {error}")

            # worst slack of each group
            if signoff is not None and len(sides) == 2:
                rows += compare_groups(mode, corner, signoff, sides, arguments, problems)

            # clocks as the timer created them
            if signoff is not None and "handoff" in sides:
                clocks = sides["handoff"][1]
                differing = sorted(name for name in set(clocks) | set(signoff_clocks)
                                   if abs(clocks.get(name, -1.0) - signoff_clocks.get(name, -1.0)) > 0.01)
                if differing:
                    problems.append(f"{mode} {corner}: clocks differ from sign-off's")
                    clock_lines.append(f"{mode:<6}{corner:<7}FAIL  " + ", ".join(
                        f"{name} {show(clocks.get(name))} against {show(signoff_clocks.get(name))}"
                        for name in differing))
                else:
                    clock_lines.append(f"{mode:<6}{corner:<7}pass  " + ", ".join(
                        f"{name} {clocks[name]:g}" for name in sorted(clocks)))

            # constraints as sign-off read them
            try:
                signoff_statements, _ = normalized(timing / "effective.sdc", SIGNOFF_TIME_SCALE)
            except InputError as error:
                problems.append(str(error))
                constraint_lines.append(f"{mode:<6}{corner:<7}FAIL  {error}")
            else:
                constraint_lines += compare_statements(mode, corner, handoff_statements, signoff_statements, problems)

            # reference registers of the port delays
            if signoff is not None and "control" in sides:
                reference_lines += compare_references(mode, corner, handoff_references, signoff_references,
                                                      sides["control"][2], problems)

    print()
    print("clock periods in the timer against sign-off's (ps)")
    print("\n".join(clock_lines))
    print()
    print("constraints against sign-off's effective.sdc, reference pins aside")
    print("\n".join(constraint_lines))
    print()
    print("reference registers of the port delays that differ from sign-off's, with the")
    print("clock arrival at the hand-off's less that at sign-off's (late, early; control session)")
    print("\n".join(reference_lines) if reference_lines else "none")
    print()
    if problems:
        print(f"sdc-readback: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''} "
              f"({rows} figures compared)")
        return 1
    print(f"sdc-readback: PASS, {rows} figures of {len(arguments.mode)} modes at {len(arguments.corner)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
