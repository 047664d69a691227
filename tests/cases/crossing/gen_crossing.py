#!/usr/bin/env python3
"""Vectors of the crossing runs of the bagan_jc testbench, from release 1.6's reference model.

Writes tests/cases/crossing/*_param.hex and *_expect.hex. The model is release
1.6's patched copy, so run `make crossing-src` first, then from the project's root:

    python3 tests/cases/crossing/gen_crossing.py

The same vectors serve bagan_jc_lr 1.1; --check-model names its patched copy,
whose model must give the same outputs and reads.
"""

import argparse
import importlib
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
OUT = ROOT / "tests" / "cases" / "crossing"
STREAMS = ROOT / "tests" / "cases" / "bench"
SCRIPT = "tests/cases/crossing/gen_crossing.py"

MAGIC = 0x4A435631
START = 16
STREAM_WORDS = 8192

ADDR_CONTROL = 0x004
ADDR_DELAY = 0x008
ADDR_OFFSET = 0x00C
ADDR_OFFSET_CK = 0x010
ADDR_TONE_INC = 0x014
ADDR_LOOP = 0x018
ADDR_SCALE = 0x01C
ADDR_TONE_THR = 0x020
ADDR_SETTLE = 0x024
ADDR_ESTIMATE = 0x11C
ADDR_TAP = 0x200

# Script entries of the bench. A timed write is taken at the clk_cfg edge that
# starts its model cycle, and a timed read has its address registered there.
OP_WRITE_AT = 7
OP_READ_AT = 8

# core cycles from the master's first valid to the write's take, and to the read's address
WRITE_LEAD = 4
READ_LEAD = 2

LMS_EN = 0x1
LMS_FREEZE = 0x2
BYPASS = 0x4

KH, KF, STEP, LATENCY = 10, 12, 4, 12
SETTLE = 64
THR_NORMAL = 256 | 512 << 16
THR_LOST = 8191 | 8191 << 16
THR_FLICKER = 8191 | 512 << 16


def loop_word(kh=KH, kf=KF, step=STEP, latency=LATENCY):
    return kh | kf << 4 | step << 8 | latency << 12


def delay_word(value):
    return value * 0x01010101


def tap_address(lane, k):
    return ADDR_TAP + 0x20 * lane + 4 * k


def load_model(path):
    sys.path.insert(0, str(path))
    for name in [name for name in sys.modules if name == "model" or name.startswith("model.")]:
        del sys.modules[name]
    jc_model = importlib.import_module("model.jc_model")
    scenario = importlib.import_module("model.scenario")
    sys.path.remove(str(path))
    if not hasattr(jc_model.Core, "read_snapshot"):
        raise SystemExit(f"the model in {path} has no core copies; run make crossing-src first")
    return jc_model, scenario


def design_taps():
    header = (ROOT / "rtl" / "bagan_jc.sv").read_text()
    found = re.search(r"parameter\s+int\s+TMF_TAPS\s*=\s*(\d+)", header)
    if not found:
        raise SystemExit("rtl/bagan_jc.sv declares no TMF_TAPS")
    return int(found[1])


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def jitter_stream(sc):
    """The jitter stream of the release bench, checked against its hex files."""
    stimulus = sc.generate(sc.Scenario(cycles=STREAM_WORDS, start=0, seed=3))
    words = [[int(stimulus.words[index, lane]) for lane in range(5)] for index in range(STREAM_WORDS)]
    ideal = [[int(stimulus.ideal[index, lane]) for lane in range(4)] for index in range(STREAM_WORDS)]
    stim_rows = read_hex(STREAMS / "jitter_stim.hex")
    ideal_rows = read_hex(STREAMS / "jitter_ideal.hex")
    for index in range(STREAM_WORDS):
        row = 0x1F << 160 | sum(words[index][lane] << (32 * lane) for lane in range(5))
        ideal_row = 0xF << 160 | sum((ideal[index][lane] & (1 << 40) - 1) << (40 * lane) for lane in range(4))
        if stim_rows[index] != row or ideal_rows[index] != ideal_row:
            raise SystemExit(f"the model's jitter stream differs from {STREAMS}/jitter_*.hex at word {index}")
    return words, ideal


class Case:
    """Timed register script of one run, in model cycles."""

    def __init__(self, name, cycles):
        self.name = name
        self.cycles = cycles
        self.ops = []
        self.quiet = []
        self.pins = {}

    def write(self, cycle, address, value, quiet=None, pins=(-1, 1)):
        """pins are the one-cycle moves that must change what the bench sees."""
        self.pins[len(self.ops)] = pins
        self.ops.append([cycle, OP_WRITE_AT, address, value & 0xFFFFFFFF, 0xFFFFFFFF])
        if quiet:
            self.quiet.append((cycle - 4, cycle + quiet))

    def read(self, cycle, address, mask=0xFFFFFFFF):
        # The expected value is filled in from the model's state of the cycle
        self.pins[len(self.ops)] = (-1, 1)
        self.ops.append([cycle, OP_READ_AT, address, None, mask])

    def shifted(self, name, shift):
        other = Case(name, self.cycles)
        other.ops = [[op[0] + shift] + op[1:] for op in self.ops]
        other.quiet = [(low + shift, high + shift) for low, high in self.quiet]
        other.pins = dict(self.pins)
        return other

    def without(self, index, shift):
        """The same script with one timed access moved by shift cycles."""
        other = self.shifted(self.name, 0)
        other.ops[index][0] += shift
        return other

    def sorted_ops(self):
        """In the order the bench starts them: a write WRITE_LEAD and a read READ_LEAD cycles ahead."""
        return sorted(self.ops, key=lambda op: (op[0] - (WRITE_LEAD if op[1] == OP_WRITE_AT else READ_LEAD), op[1]))


def apply_write(config, address, value, tmf_taps):
    """Settings change of a configuration write, or the tap write it carries."""
    if address == ADDR_CONTROL:
        config.lms_en, config.lms_freeze, config.bypass = value & 1, value >> 1 & 1, value >> 2 & 1
        config.terr_invert = value >> 4 & 15
    elif address == ADDR_DELAY:
        config.delay = [value >> (8 * lane) & 0x7F for lane in range(4)]
    elif address == ADDR_OFFSET:
        config.offset = [value >> (8 * lane) & 0x1F for lane in range(4)]
    elif address == ADDR_OFFSET_CK:
        config.offset_ck = value & 0x1F
    elif address == ADDR_TONE_INC:
        config.tone_inc = jc.wrap(value, 24)
    elif address == ADDR_LOOP:
        config.kh, config.kf, config.step = value & 15, value >> 4 & 15, value >> 8 & 15
        config.loop_latency = value >> 12 & 63
    elif address == ADDR_SCALE:
        config.scale = value & 0xFF
    elif address == ADDR_TONE_THR:
        config.thr_off, config.thr_on = value & 0x1FFF, value >> 16 & 0x1FFF
    elif address == ADDR_SETTLE:
        config.settle = value & 0xFFFF
    elif address >= ADDR_TAP:
        lane, k = (address - ADDR_TAP) // 0x20, (address - ADDR_TAP) % 0x20 // 4
        if k >= tmf_taps:
            raise SystemExit(f"tap write to {address:#x} beyond TMF_TAPS")
        return lane, k, jc.wrap(value, 16)
    else:
        raise SystemExit(f"no model of a write to {address:#x}")
    config.check()
    return None


def base_config():
    return jc.Config(lms_en=1, kh=KH, kf=KF, step=STEP, loop_latency=LATENCY, settle=SETTLE, tmf_taps=TAPS)


def simulate(case, stream, taps, model=None):
    """Closed loop on the model; returns the Outputs of every cycle.

    A write taken at the edge that starts cycle w changes the settings of
    cycle w. Its tap write reaches the core's command register in cycle w + 1.
    """
    model = model or jc
    words, ideal = stream
    config = base_config()
    config = model.Config(**{name: getattr(config, name) for name in config.__dataclass_fields__})
    core = model.Core(config)
    core.taps = [list(lane) for lane in taps]
    writes = {}
    for op in case.ops:
        if op[1] == OP_WRITE_AT:
            writes.setdefault(op[0], []).append(op)
    commands = {}
    pending = [((0, 0, 0, 0), 0)] * 2
    outputs = []
    for cycle in range(case.cycles):
        for op in writes.get(cycle, []):
            command = apply_write(config, op[2], op[3], TAPS)
            if command is not None:
                commands[cycle + 1] = command
        index = cycle - START
        l0 = [(0, 0)] * 5 if index < 0 else [(words[index % STREAM_WORDS][lane], 1) for lane in range(5)]
        terr, terr_valid = pending[0]
        outputs.append(core.step(l0, terr, terr_valid, commands.get(cycle)))

        # Timing error on the port two cycles on, the bench's recovery
        values, any_valid = [0, 0, 0, 0], 0
        out = outputs[-1]
        if not any(low <= cycle + 2 < high for low, high in case.quiet):
            for lane in range(4):
                index = cycle - 6 - config.delay[lane] - START
                if out.valid[lane] and index >= 1:
                    values[lane] = sc.timing_error(out.data[lane], ideal[(index - 1) % STREAM_WORDS][lane],
                                                   ideal[index % STREAM_WORDS][lane],
                                                   ideal[(index + 1) % STREAM_WORDS][lane])
                    any_valid = 1
        pending = [pending[1], (tuple(values), any_valid)]
    return core, outputs


def reads(case, core, outputs, model=None):
    """Values of the case's timed reads from the model's state of their cycles."""
    model = model or jc
    values = []
    for op in case.ops:
        if op[1] == OP_READ_AT:
            value = model.read_word(outputs[op[0] + core.read_snapshot], op[2], TAPS)
            if value is None:
                raise SystemExit(f"{case.name}: the model holds no register at {op[2]:#x}")
            values.append(value & op[4])
    return values


def fill_reads(case, core, outputs):
    for op, value in zip([op for op in case.ops if op[1] == OP_READ_AT], reads(case, core, outputs)):
        op[3] = value


def observed(case, outputs, core):
    """What the bench compares: every output from the first valid one, and the reads."""
    first_valid = next(cycle for cycle, out in enumerate(outputs) if any(out.valid))
    rows = [(out.data, out.valid) for out in outputs[first_valid:]]
    return rows, reads(case, core, outputs)


def check_pinned(case, stream, taps, reference):
    """Moving any one timed access by a cycle either way must change what the bench sees."""
    loose = []
    for index, op in enumerate(case.ops):
        if op[2] in (ADDR_OFFSET, ADDR_OFFSET_CK):
            continue
        for shift in case.pins[index]:
            moved = case.without(index, shift)
            moved_core, outputs = simulate(moved, stream, taps)
            if observed(moved, outputs, moved_core) == reference:
                loose.append(f"{op[0]}{shift:+d} ({op[2]:#x})")
    if loose:
        raise SystemExit(f"{case.name}: a one-cycle move of these accesses shows nowhere: {', '.join(loose)}")


def check_offsets_have_no_effect(case, stream, taps, reference):
    plain = Case(case.name, case.cycles)
    plain.ops = [op for op in case.ops if op[2] not in (ADDR_OFFSET, ADDR_OFFSET_CK)]
    plain.quiet = case.quiet
    plain_core, outputs = simulate(plain, stream, taps)
    if observed(plain, outputs, plain_core)[0] != reference[0]:
        raise SystemExit(f"{case.name}: an OFFSET write in traffic changes the outputs")


def converged_taps(stream):
    """Taps after 3000 cycles of closed loop from zero, the start of every case."""
    case = Case("converge", 3000)
    core, outputs = simulate(case, stream, [[0] * TAPS for _ in range(4)])
    return [list(lane) for lane in core.taps]


def latency_case(stream, taps):
    """Every field and the tap write alone, at exact cycles, then read snapshots."""
    case = Case("latency", 2400)
    case.write(400, ADDR_CONTROL, LMS_EN | 0b0101 << 4)
    case.write(430, ADDR_CONTROL, LMS_EN)
    case.write(460, ADDR_CONTROL, LMS_EN | LMS_FREEZE)
    case.write(490, ADDR_CONTROL, LMS_EN)
    case.write(520, ADDR_CONTROL, LMS_EN | BYPASS)
    case.write(550, ADDR_CONTROL, LMS_EN)
    case.write(580, ADDR_CONTROL, 0)
    case.write(610, ADDR_CONTROL, LMS_EN)
    case.write(640, ADDR_TONE_INC, 20000)
    case.write(680, ADDR_TONE_INC, 0)
    case.write(720, ADDR_LOOP, loop_word(kh=4))
    case.write(760, ADDR_LOOP, loop_word())
    case.write(800, ADDR_LOOP, loop_word(kf=6))
    case.write(840, ADDR_LOOP, loop_word())
    case.write(880, ADDR_LOOP, loop_word(step=2))
    case.write(920, ADDR_LOOP, loop_word())
    case.write(950, ADDR_LOOP, loop_word(latency=63))
    case.write(980, ADDR_LOOP, loop_word())
    case.write(1040, ADDR_SCALE, 200)
    case.write(1080, ADDR_SCALE, 64)

    # THR_OFF loses the tone, THR_ON brings it back
    case.write(1120, ADDR_TONE_THR, THR_LOST)
    case.write(1160, ADDR_TONE_THR, THR_NORMAL)

    # With THR_OFF above THR_ON the tracker restarts on every other sample,
    # and each restart loads SETTLE. Writes come on one parity of those
    # restarts, so each of these two shows a move in one direction only.
    case.write(1300, ADDR_TONE_THR, THR_FLICKER)
    case.write(1306, ADDR_SETTLE, 0, pins=(-1,))
    case.write(1314, ADDR_TONE_THR, THR_NORMAL, pins=(1,))

    # Even steps only: an odd step also gives one wrong word in bagan_jc
    case.write(1420, ADDR_DELAY, delay_word(21), quiet=40)
    case.write(1500, ADDR_DELAY, delay_word(19), quiet=40)

    # The offsets act only at the next align
    case.write(1560, ADDR_OFFSET, 0x0D0D0D0D)
    case.write(1590, ADDR_OFFSET, 0x0C0C0C0C)
    case.write(1620, ADDR_OFFSET_CK, 13)
    case.write(1650, ADDR_OFFSET_CK, 12)

    # A tap write while the LMS updates that tap
    case.write(1700, tap_address(1, 2), 0x0800)
    case.write(1740, tap_address(3, 0), -0x0400)

    # Read snapshots while the taps and the estimate move, each of a register
    # that differs from the cycle before and after, in both parities
    core, outputs = simulate(case, stream, taps)
    addresses = [ADDR_ESTIMATE] + [tap_address(lane, k) for k in range(TAPS) for lane in range(4)]
    for number, cycle in enumerate(range(1800, 2100, 6)):
        for address in addresses[number % len(addresses):] + addresses[:number % len(addresses)]:
            seen = [jc.read_word(outputs[when + core.read_snapshot], address, TAPS) for when in range(cycle - 1, cycle + 3)]
            if all(one != other for one, other in zip(seen, seen[1:])):
                case.read(cycle, address)
                break
    return case


def back_to_back_case():
    """Writes as fast as the handshake takes them, and reads right after a response."""
    case = Case("back_to_back", 1600)

    # Configuration writes one take every 6 core cycles
    for number, cycle in enumerate(range(400, 424, 6)):
        case.write(cycle, ADDR_CONTROL, LMS_EN | BYPASS * (number % 2 == 0))
    case.write(500, ADDR_TONE_INC, 30000)
    case.write(506, ADDR_SCALE, 180)
    case.write(512, ADDR_LOOP, loop_word(step=3))
    case.write(518, ADDR_TONE_INC, 0)
    case.write(524, ADDR_SCALE, 64)
    case.write(530, ADDR_LOOP, loop_word())
    case.write(600, ADDR_CONTROL, LMS_EN | 0b1111 << 4)
    case.write(606, ADDR_CONTROL, LMS_EN | LMS_FREEZE | 0b1111 << 4)
    case.write(612, ADDR_CONTROL, LMS_EN)

    # Core-domain writes one take every 8 core cycles, and a read whose
    # address is registered in the cycle after the last response is seen
    case.write(700, tap_address(0, 0), 0x7000)
    case.write(708, tap_address(0, 0), -0x7000)
    case.write(716, tap_address(0, 1), -0x0800)
    case.read(720, tap_address(0, 1))
    case.read(726, tap_address(0, 0))

    # A read right after the response: the address edge is 4 core cycles after the take
    for number, cycle in enumerate(range(800, 900, 20)):
        lane, k = number % 4, (number + 1) % TAPS
        case.write(cycle, tap_address(lane, k), 0x0400 * (number + 1))
        case.read(cycle + 4, tap_address(lane, k))

    # Configuration and core writes mixed
    case.write(1000, ADDR_CONTROL, LMS_EN | 0b0010 << 4)
    case.write(1006, tap_address(2, 1), 0x0C00)
    case.write(1014, ADDR_CONTROL, LMS_EN)
    case.write(1020, tap_address(2, 1), -0x0C00)
    case.read(1010, tap_address(2, 1))
    case.read(1024, tap_address(2, 1))
    return case


def write_hex(path, rows, width, note):
    with open(path, "w") as handle:
        handle.write(f"// {note}, written by {SCRIPT}; do not edit\n")
        for row in rows:
            handle.write(f"{row:0{width}x}\n")


def write_case(case, outputs, taps):
    """The bench's parameter and expected-output files, in the layout of the release cases."""
    first_valid = next(cycle for cycle, out in enumerate(outputs) if any(out.valid))
    words = [MAGIC, STREAM_WORDS, START, case.cycles, first_valid, LMS_EN, delay_word(19), 0, 12, 0,
             loop_word(), 64, THR_NORMAL, SETTLE, 1, TAPS]
    initial = [0] * 32
    for lane in range(4):
        for k in range(TAPS):
            initial[8 * lane + k] = taps[lane][k] & 0xFFFFFFFF
    words += initial
    words += [1, 0, case.cycles]
    words.append(len(case.quiet))
    for low, high in case.quiet:
        words += [low, high]
    words.append(0)
    ops = case.sorted_ops()
    words.append(len(ops))
    for op in ops:
        words += [value & 0xFFFFFFFF for value in op]
    if len(words) > 1024:
        raise SystemExit(f"{case.name}: {len(words)} parameter words, the bench holds 1024")
    write_hex(OUT / f"{case.name}_param.hex", words, 8, f"settings and timed script of the {case.name} run")

    rows = []
    for out in outputs:
        row = 0
        for lane in range(4):
            row |= (out.data[lane] & ((1 << 40) - 1)) << (40 * lane)
            row |= int(out.valid[lane]) << (160 + lane)
        rows.append(row)
    write_hex(OUT / f"{case.name}_expect.hex", rows, 42, f"expected outputs of the {case.name} run by model cycle")


def main():
    global jc, sc, TAPS, OUT
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", default=str(ROOT / "build" / "crossing" / "src"),
                        help="folder that holds release 1.6's model package (default %(default)s)")
    parser.add_argument("--check-model", action="append", default=[],
                        help="another patched copy whose model must give the same vectors")
    parser.add_argument("--out", default=str(OUT), help="folder for the hex files (default %(default)s)")
    arguments = parser.parse_args()
    OUT = Path(arguments.out)
    OUT.mkdir(parents=True, exist_ok=True)
    others = [load_model(Path(path))[0] for path in arguments.check_model]
    jc, sc = load_model(Path(arguments.model))
    TAPS = design_taps()
    stream = jitter_stream(sc)
    taps = converged_taps(stream)
    print(f"converged taps {taps}")

    for case in (latency_case(stream, taps), back_to_back_case()):
        # The bench takes the late case when the clk_cfg edges fall on odd model cycles
        late = case.shifted(f"{case.name}_late", 1)
        for one in (case, late):
            core, outputs = simulate(one, stream, taps)
            fill_reads(one, core, outputs)
            reference = observed(one, outputs, core)
            check_pinned(one, stream, taps, reference)
            check_offsets_have_no_effect(one, stream, taps, reference)
            for other in others:
                other_core, other_outputs = simulate(one, stream, taps, other)
                if observed(one, other_outputs, other_core) != reference:
                    raise SystemExit(f"{one.name}: the model of {other.__file__} gives other vectors")
            write_case(one, outputs, taps)
            print(f"{one.name}: {len(one.ops)} timed accesses, first valid output in cycle "
                  f"{next(c for c, out in enumerate(outputs) if any(out.valid))}")
        first = min(op[0] for op in case.ops)
        plain_outputs = simulate(case, stream, taps)[1]
        late_outputs = simulate(late, stream, taps)[1]
        if plain_outputs[:first + 1] != late_outputs[:first + 1]:
            raise SystemExit(f"{case.name}: the late case differs before the first timed access")


if __name__ == "__main__":
    main()
