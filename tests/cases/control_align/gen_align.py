#!/usr/bin/env python3
"""Vectors of the control_align run of the bagan_jc testbench, from release 1.5's reference model.

Writes tests/cases/control_align/align*.hex. The model is release 1.5's patched copy, so
run `make align-src` first, then from the project's root:

    python3 tests/cases/control_align/gen_align.py
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
OUT = ROOT / "tests" / "cases" / "control_align"
STREAMS = ROOT / "tests" / "cases" / "bench"
SCRIPT = "tests/cases/control_align/gen_align.py"

MAGIC = 0x4A435631
START = 16

ADDR_CONTROL = 0x004
ADDR_TAP = 0x200
OP_WRITE = 1
OP_READ = 2
OP_TIMED_WRITE = 5
OP_RETURN = 6

LMS_EN = 0x1
LMS_FREEZE = 0x2
BYPASS = 0x4
TERR_INVERT = 4

# Run plan in model cycles. The recovery returns the errors of xi and yq with
# the other sign until it is switched during the second freeze, and from then
# on those of xq and yi. Timed writes happen in traffic, with the timing error
# valid, and all have the same parity. BYPASS is set and cleared by timed
# writes too, so that its timing at the outputs is compared as well.
FIRST_RETURN = 0b1001
SECOND_RETURN = 0b0110
ENABLE = 1600
FIRST_FREEZE = 1800
UNFREEZE = 2200
SECOND_FREEZE = 4000
SWITCH = SECOND_FREEZE + 6
RELEASE = 4400
BYPASS_ON = 4500
BYPASS_OFF = 4540
THIRD_FREEZE = 4600
CYCLES = 4900
SEGMENTS = [(0, 300), (1500, 2300), (3900, 4800)]


def load_model(path):
    sys.path.insert(0, str(path))
    import model.jc_model as jc_model
    import model.scenario as scenario
    if not hasattr(jc_model.Core, "control_fields"):
        raise SystemExit(f"the model in {path} reads CONTROL as release 1.4 does; run make align-src first")
    return jc_model, scenario


def design_taps():
    header = (ROOT / "rtl" / "bagan_jc.sv").read_text()
    found = re.search(r"parameter\s+int\s+TMF_TAPS\s*=\s*(\d+)", header)
    if not found:
        raise SystemExit("rtl/bagan_jc.sv declares no TMF_TAPS")
    return int(found[1])


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def jitter_stream():
    """The jitter stream of the release bench, checked against its hex files."""
    stimulus = sc.generate(sc.Scenario(cycles=8192, start=0, seed=3))
    words = [[int(stimulus.words[index, lane]) for lane in range(5)] for index in range(8192)]
    ideal = [[int(stimulus.ideal[index, lane]) for lane in range(4)] for index in range(8192)]
    stim_rows = read_hex(STREAMS / "jitter_stim.hex")
    ideal_rows = read_hex(STREAMS / "jitter_ideal.hex")
    for index in range(8192):
        row = 0x1F << 160 | sum(words[index][lane] << (32 * lane) for lane in range(5))
        ideal_row = 0xF << 160 | sum((ideal[index][lane] & (1 << 40) - 1) << (40 * lane) for lane in range(4))
        if stim_rows[index] != row or ideal_rows[index] != ideal_row:
            raise SystemExit(f"the model's jitter stream differs from {STREAMS}/jitter_*.hex at word {index}")
    return words, ideal


def tap_address(lane, k):
    return ADDR_TAP + 0x20 * lane + 4 * k


def control(invert_bits, freeze=0, bypass=0):
    return LMS_EN | freeze * LMS_FREEZE | bypass * BYPASS | invert_bits << TERR_INVERT


class Case:
    """Register script of one run.

    Timed writes move by lateness cycles. The bypass write moves by
    bypass_shift cycles and sets BYPASS only with bypass.
    """

    def __init__(self, name, lateness=0, bypass=1, bypass_shift=0):
        self.name = name
        self.ops = []
        self.quiet = []
        self.write(ENABLE + lateness, control(FIRST_RETURN), timed=True)
        self.write(FIRST_FREEZE, control(FIRST_RETURN, freeze=1))
        self.read_taps(FIRST_FREEZE + 100)
        self.write(UNFREEZE, control(FIRST_RETURN))
        self.write(SECOND_FREEZE, control(FIRST_RETURN, freeze=1))
        self.ops.append([SWITCH, OP_RETURN, 0, SECOND_RETURN, 0])
        self.read_taps(SECOND_FREEZE + 100)
        self.write(RELEASE + lateness, control(SECOND_RETURN), timed=True)
        self.write(BYPASS_ON + lateness + bypass_shift, control(SECOND_RETURN, bypass=bypass), timed=True)
        self.write(BYPASS_OFF + lateness, control(SECOND_RETURN), timed=True)
        self.write(THIRD_FREEZE, control(SECOND_RETURN, freeze=1))
        self.read_taps(THIRD_FREEZE + 100)
        self.ops.sort(key=lambda op: op[0])

    def write(self, cycle, value, timed=False):
        # An untimed write lands within a few cycles of its model cycle, so the
        # timing error is held invalid from 4 cycles before to 16 after it
        self.ops.append([cycle, OP_TIMED_WRITE if timed else OP_WRITE, ADDR_CONTROL, value, 0xFFFFFFFF])
        if not timed:
            self.quiet.append((cycle - 4, cycle + 16))

    def read_taps(self, cycle):
        for lane in range(4):
            for k in range(TAPS):
                self.ops.append([cycle + 4 * (TAPS * lane + k), OP_READ, tap_address(lane, k), None, 0xFFFF])

    def returned(self, cycle):
        mask = FIRST_RETURN
        for op in self.ops:
            if op[1] == OP_RETURN and op[0] <= cycle:
                mask = op[3]
        return mask


def simulate(case, stream, old_timing=()):
    """Closed loop on the model. Returns outputs and taps by cycle.

    In the cycles of old_timing the LMS takes LMS_EN, LMS_FREEZE and BYPASS
    in the cycle of the settings and TERR_INVERT a cycle later, as release 1.4 does.
    """
    words, ideal = stream
    config = jc.Config(lms_en=0, settle=1024, loop_latency=12, tmf_taps=TAPS)
    core = jc.Core(config)
    writes = {op[0]: op for op in case.ops if op[1] in (OP_WRITE, OP_TIMED_WRITE)}
    pending = [((0, 0, 0, 0), 0)] * 2
    outputs = []
    for cycle in range(CYCLES):
        if cycle in writes:
            value = writes[cycle][3]
            config.lms_en, config.lms_freeze, config.bypass = value & 1, value >> 1 & 1, value >> 2 & 1
            config.terr_invert = value >> TERR_INVERT & 15
        if cycle in old_timing:
            core.lms_control = core.control_fields()[:3] + core.lms_control[3:]
        index = cycle - START
        l0 = [(0, 0)] * 5 if index < 0 else [(words[index % 8192][lane], 1) for lane in range(5)]
        terr, terr_valid = pending[0]
        outputs.append(core.step(l0, terr, terr_valid))

        # Timing error on the port two cycles on, the bench's recovery
        values, any_valid = [0, 0, 0, 0], 0
        out = outputs[-1]
        if not any(low <= cycle + 2 < high for low, high in case.quiet):
            for lane in range(4):
                index = cycle - 6 - config.delay[lane] - START
                if out.valid[lane] and index >= 1:
                    value = sc.timing_error(out.data[lane], ideal[(index - 1) % 8192][lane],
                                            ideal[index % 8192][lane], ideal[(index + 1) % 8192][lane])
                    values[lane] = jc.sat(-value, 8) if case.returned(cycle) >> lane & 1 else value
                    any_valid = 1
        pending = [pending[1], (tuple(values), any_valid)]
    return outputs


def settle_reads(case, outputs):
    for op in case.ops:
        if op[1] != OP_READ:
            continue
        cycle, address = op[0], op[2]
        lane, k = (address - ADDR_TAP) // 0x20, (address - ADDR_TAP) % 0x20 // 4
        seen = {outputs[when].taps[lane][k] & 0xFFFF for when in range(cycle - 8, cycle + 24)}
        if len(seen) != 1:
            raise SystemExit(f"{case.name}: read of {address:#x} at {cycle} sees {sorted(seen)}")
        op[3] = seen.pop()


def tap_reads(outputs, cycle):
    return [outputs[cycle].taps[lane] for lane in range(4)]


def first_output_change(first, second):
    return next(cycle for cycle, (one, other) in enumerate(zip(first, second)) if one.data != other.data)


def check_bypass_outputs(stream, outputs):
    """BYPASS set before cycle w must first show at the outputs in w + 5, and a cycle either way must show."""
    plain = simulate(Case("plain", bypass=0), stream)
    early = simulate(Case("early", bypass_shift=-1), stream)
    if first_output_change(plain, outputs) != BYPASS_ON + 5 or first_output_change(plain, early) != BYPASS_ON + 4:
        raise SystemExit("the outputs do not show in which cycle BYPASS reaches the Farrow stage")


def check_case(case, outputs, stream):
    """Release 1.4's timing around any timed write must change the taps of every lane."""
    for when, read in ((ENABLE, FIRST_FREEZE + 100), (RELEASE, THIRD_FREEZE + 100),
                       (BYPASS_ON, THIRD_FREEZE + 100), (BYPASS_OFF, THIRD_FREEZE + 100)):
        if not all(outputs[cycle].estimate_ok for cycle in range(when - 4, when + 4)):
            raise SystemExit(f"{case.name}: the estimate is not usable around {when}")
        other = simulate(case, stream, old_timing=range(when - 8, when + 8))
        for lane in range(4):
            if other[read].taps[lane] == outputs[read].taps[lane]:
                raise SystemExit(f"{case.name}: release 1.4's timing at {when} leaves lane {lane}'s taps as they are")
    for cycle in (SWITCH - 2, SWITCH + 3):
        if not any(low <= cycle + 2 < high for low, high in case.quiet):
            raise SystemExit(f"{case.name}: the return switch at {SWITCH} is not inside a quiet window")


def write_hex(path, rows, width, note):
    with open(path, "w") as handle:
        handle.write(f"// {note}, written by {SCRIPT}; do not edit\n")
        for row in rows:
            handle.write(f"{row:0{width}x}\n")


def write_case(case, outputs):
    """The bench's parameter and expected-output files, in the layout of the release cases."""
    first_valid = next(cycle for cycle, out in enumerate(outputs) if any(out.valid))
    loop = 10 | 12 << 4 | 4 << 8 | 12 << 12
    words = [MAGIC, 8192, START, CYCLES, first_valid, 0, 0x13131313, 0, 12, 0,
             loop, 64, 256 | 512 << 16, 1024, 1, TAPS] + [0] * 32
    words.append(len(SEGMENTS))
    for low, high in SEGMENTS:
        words += [low, high - low]
    words.append(len(case.quiet))
    for low, high in case.quiet:
        words += [low, high]
    words.append(0)
    words.append(len(case.ops))
    for op in case.ops:
        words += [value & 0xFFFFFFFF for value in op]
    write_hex(OUT / f"{case.name}_param.hex", words, 8, f"settings and register script of the {case.name} run")

    rows = []
    for low, high in SEGMENTS:
        for cycle in range(low, high):
            out = outputs[cycle]
            row = 0
            for lane in range(4):
                row |= (out.data[lane] & ((1 << 40) - 1)) << (40 * lane)
                row |= int(out.valid[lane]) << (160 + lane)
            rows.append(row)
    write_hex(OUT / f"{case.name}_expect.hex", rows, 42, f"expected outputs of the {case.name} run by model cycle")


def main():
    global jc, sc, TAPS
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", default=str(ROOT / "build" / "align" / "src"),
                        help="folder that holds release 1.5's model package (default %(default)s)")
    arguments = parser.parse_args()
    jc, sc = load_model(Path(arguments.model))
    TAPS = design_taps()
    stream = jitter_stream()

    # The bench can place a timed write only on a configuration edge, which
    # falls on every other core cycle. It takes the late case when the edges
    # fall on the other parity. The two cases agree up to the first timed write.
    cases = [Case("align"), Case("align_late", lateness=1)]
    if [op[1:3] for op in cases[0].ops] != [op[1:3] for op in cases[1].ops]:
        raise SystemExit("the two cases do not hold the same script")
    runs = [simulate(case, stream) for case in cases]
    check_bypass_outputs(stream, runs[0])
    for cycle in range(ENABLE + 1):
        if runs[0][cycle] != runs[1][cycle]:
            raise SystemExit(f"the cases differ in cycle {cycle}, before the first timed write")
    for read in (FIRST_FREEZE + 100, SECOND_FREEZE + 100, THIRD_FREEZE + 100):
        if tap_reads(runs[0], read) == tap_reads(runs[1], read):
            raise SystemExit(f"the taps read at {read} do not show a timed write one cycle late")

    for case, outputs in zip(cases, runs):
        check_case(case, outputs, stream)
        settle_reads(case, outputs)
        write_case(case, outputs)
        print(f"{case.name}: taps after the release {tap_reads(outputs, THIRD_FREEZE + 100)}")


if __name__ == "__main__":
    main()
