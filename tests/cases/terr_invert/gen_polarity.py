#!/usr/bin/env python3
"""Vectors of the terr_invert run of the bagan_jc testbench, from the ECO's reference model.

Writes tests/cases/terr_invert/polarity*.hex. The model is the ECO's patched copy, so
run `make eco-src` first, then from the project's root:

    python3 tests/cases/terr_invert/gen_polarity.py
"""

import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
OUT = ROOT / "tests" / "cases" / "terr_invert"
STREAMS = ROOT / "tests" / "cases" / "bench"
SCRIPT = "tests/cases/terr_invert/gen_polarity.py"

MAGIC = 0x4A435631
FIGURES_MAGIC = 0x4A435649
START = 16

ADDR_CONTROL = 0x004
ADDR_STATUS = 0x104
ADDR_STATE = 0x108
ADDR_TAP = 0x200
OP_WRITE = 1
OP_READ = 2

LMS_EN = 0x1
LMS_FREEZE = 0x2
TERR_INVERT = 4

# The bench's timing recovery returns the errors of xi and yq with the other sign
RETURNED = 0b1001
TOGGLED_LANE = 0

# Run plan in model cycles. The taps converge from zero in about 2,500 cycles.
BEFORE = (START + 6 + 19 + 16, START + 6 + 19 + 528)
CONVERGED = (3500, 5548)
FIRST_FREEZE = 5600
TOGGLE = 6100
DIVERGED = (7548, 9596)
SECOND_FREEZE = 9650
CYCLES = 10200
SEGMENTS = [(0, 1500), (5400, 6900), (9500, 10000)]

# The tolerance is taken from this many windows of the normal run, each as long
# as CONVERGED and following it
SPREAD_WINDOWS = 8


def load_model(path):
    sys.path.insert(0, str(path))
    import model.jc_model as jc_model
    import model.scenario as scenario
    if "terr_invert" not in jc_model.Config.__dataclass_fields__:
        raise SystemExit(f"the model in {path} has no TERR_INVERT; run make eco-src first")
    return jc_model, scenario


def design_taps():
    header = (ROOT / "rtl" / "bagan_jc.sv").read_text()
    found = re.search(r"parameter\s+int\s+TMF_TAPS\s*=\s*(\d+)", header)
    if not found:
        raise SystemExit("rtl/bagan_jc.sv declares no TMF_TAPS")
    return int(found[1])


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def jitter_stream(scenario):
    """The jitter stream of the release bench, checked against its hex files."""
    stimulus = scenario.generate(scenario.Scenario(cycles=8192, start=0, seed=3))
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


class Case:
    """One closed-loop run: CONTROL script, lanes returned inverted, register reads."""

    def __init__(self, name, invert_bits, returned, cycles=CYCLES, windows=(BEFORE, CONVERGED, DIVERGED)):
        self.name = name
        self.cycles = cycles
        self.returned = returned
        self.control = LMS_EN | invert_bits << TERR_INVERT
        self.windows = list(windows)
        self.ops = []
        self.quiet = []

    def add_script(self):
        """Freeze and read the taps, clear the toggled lane's bit, freeze and read again."""
        invert_bits = self.control >> TERR_INVERT
        toggled = invert_bits & ~(1 << TOGGLED_LANE)
        self.write(FIRST_FREEZE, self.control | LMS_FREEZE)
        self.read_taps(FIRST_FREEZE + 100)
        self.write(FIRST_FREEZE + 400, self.control)
        self.write(TOGGLE, LMS_EN | toggled << TERR_INVERT)
        self.read(TOGGLE + 200, ADDR_STATUS, 0x8FFFFF)
        self.read(TOGGLE + 220, ADDR_STATE, 0x60)
        self.write(SECOND_FREEZE, LMS_EN | LMS_FREEZE | toggled << TERR_INVERT)
        self.read_taps(SECOND_FREEZE + 100)
        return self

    def write(self, cycle, value):
        # The timing error is held invalid from 4 cycles before to 16 after a write,
        # so that the cycle in which the setting reaches the LMS does not matter
        self.ops.append([cycle, OP_WRITE, ADDR_CONTROL, value, 0xFFFFFFFF])
        self.quiet.append((cycle - 4, cycle + 16))

    def read(self, cycle, address, mask):
        self.ops.append([cycle, OP_READ, address, None, mask])

    def read_taps(self, cycle):
        for lane in range(4):
            for k in range(TAPS):
                self.read(cycle + 4 * (TAPS * lane + k), tap_address(lane, k), 0xFFFF)


def simulate(case, stream):
    """Closed loop on the model. Returns outputs, register views and per-lane sums."""
    words, ideal = stream
    config = jc.Config(lms_en=1, settle=1024, loop_latency=12, tmf_taps=TAPS,
                       terr_invert=case.control >> TERR_INVERT & 15)
    core = jc.Core(config)
    writes = {op[0]: op for op in case.ops if op[1] == OP_WRITE}
    pending = [((0, 0, 0, 0), 0)] * 2
    windows = case.windows
    sums = [[[0, 0] for _ in range(4)] for _ in windows]
    outputs, views = [], []
    for cycle in range(case.cycles):
        if cycle in writes:
            value = writes[cycle][3]
            config.lms_en, config.lms_freeze, config.bypass = value & 1, value >> 1 & 1, value >> 2 & 1
            config.terr_invert = value >> TERR_INVERT & 15
        index = cycle - START
        l0 = [(0, 0)] * 5 if index < 0 else [(words[index % 8192][lane], 1) for lane in range(5)]
        terr, terr_valid = pending[0]
        out = core.step(l0, terr, terr_valid)
        outputs.append(out)
        views.append({ADDR_STATUS: int(core.clock.tone_loss) << 23,
                      ADDR_STATE: (int(core.clock.tracker == jc.PRESENT) << 5)
                      | (int(core.clock.tracker == jc.PRESENT and core.clock.settle_count != 0) << 6),
                      "taps": out.taps})

        # Timing error on the port two cycles on, the bench's recovery
        values, any_valid = [0, 0, 0, 0], 0
        if not any(low <= cycle + 2 < high for low, high in case.quiet):
            for lane in range(4):
                index = cycle - 6 - config.delay[lane] - START
                if out.valid[lane] and index >= 1:
                    value = sc.timing_error(out.data[lane], ideal[(index - 1) % 8192][lane],
                                            ideal[index % 8192][lane], ideal[(index + 1) % 8192][lane])
                    values[lane] = jc.sat(-value, 8) if case.returned >> lane & 1 else value
                    any_valid = 1
        pending = [pending[1], (tuple(values), any_valid)]

        for window, (low, high) in enumerate(windows):
            if low <= cycle < high:
                for lane in range(4):
                    index = cycle - 6 - config.delay[lane] - START
                    if out.valid[lane] and index >= 0:
                        reference = jc.unpack_output(ideal[index % 8192][lane])
                        for y, r in zip(jc.unpack_output(out.data[lane]), reference):
                            sums[window][lane][0] += (y - r) ** 2
                            sums[window][lane][1] += 1
    return outputs, views, sums


def removed_db(sums, window):
    return [10 * math.log10((sums[0][lane][0] / sums[0][lane][1]) / (sums[window][lane][0] / sums[window][lane][1]))
            for lane in range(4)]


def settle_reads(case, views):
    for op in case.ops:
        if op[1] != OP_READ:
            continue
        cycle, address, mask = op[0], op[2], op[4]
        seen = set()
        for when in range(cycle - 8, cycle + 24):
            if address >= ADDR_TAP:
                lane, k = (address - ADDR_TAP) // 0x20, (address - ADDR_TAP) % 0x20 // 4
                seen.add(views[when]["taps"][lane][k] & mask)
            else:
                seen.add(views[when][address] & mask)
        if len(seen) != 1:
            raise SystemExit(f"{case.name}: read of {address:#x} at {cycle} sees {sorted(seen)}")
        op[3] = seen.pop()


def write_hex(path, rows, width, note):
    with open(path, "w") as handle:
        handle.write(f"// {note}, written by {SCRIPT}; do not edit\n")
        for row in rows:
            handle.write(f"{row:0{width}x}\n")


def write_case(case, outputs, sums):
    """The bench's parameter and expected-output files, in the layout of the release cases."""
    first_valid = next(cycle for cycle, out in enumerate(outputs) if any(out.valid))
    loop = 10 | 12 << 4 | 4 << 8 | 12 << 12
    words = [MAGIC, 8192, START, case.cycles, first_valid, case.control, 0x13131313, 0, 12, 0,
             loop, 64, 256 | 512 << 16, 1024, 1, TAPS] + [0] * 32
    words.append(len(SEGMENTS))
    for low, high in SEGMENTS:
        words += [low, high - low]
    words.append(len(case.quiet))
    for low, high in case.quiet:
        words += [low, high]
    words.append(len(case.windows))
    for (low, high), lanes in zip(case.windows, sums):
        total = sum(lane[0] for lane in lanes)
        words += [low, high, total & 0xFFFFFFFF, total >> 32, sum(lane[1] for lane in lanes)]
    ops = sorted(case.ops, key=lambda op: op[0])
    words.append(len(ops))
    for op in ops:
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


def write_normal(sums, tolerance):
    """Per-lane error sums of the normal run in the windows of the cases, and the tolerance."""
    words = [FIGURES_MAGIC, round(100 * tolerance), 3]
    for (low, high), lanes in zip([BEFORE, CONVERGED, DIVERGED], sums):
        words += [low, high]
        for total, count in lanes:
            words += [total & 0xFFFFFFFF, total >> 32, count]
    write_hex(OUT / "polarity_normal.hex", words, 8, "per-lane error sums of the normal run and the tolerance in 0.01 dB")


def spread(stream):
    """Largest change of a lane's removed power from one window to the next, normal run."""
    length = CONVERGED[1] - CONVERGED[0]
    windows = [BEFORE] + [(CONVERGED[0] + length * window, CONVERGED[1] + length * window)
                          for window in range(SPREAD_WINDOWS)]
    _, _, sums = simulate(Case("spread", 0, 0, cycles=windows[-1][1], windows=windows), stream)
    figures = [removed_db(sums, window) for window in range(1, len(windows))]
    per_lane = [max(abs(later[lane] - now[lane]) for now, later in zip(figures, figures[1:])) for lane in range(4)]
    print("normal run, removed power by window (dB): "
          + "; ".join(" ".join(f"{value:.2f}" for value in row) for row in figures))
    return max(per_lane)


def main():
    global jc, sc, TAPS
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", default=str(ROOT / "build" / "terr_invert" / "src"),
                        help="folder that holds the ECO's model package (default %(default)s)")
    arguments = parser.parse_args()
    jc, sc = load_model(Path(arguments.model))
    TAPS = design_taps()
    OUT.mkdir(parents=True, exist_ok=True)
    stream = jitter_stream(sc)

    normal = Case("normal", 0, 0).add_script()
    set_bits = Case("polarity", RETURNED, RETURNED).add_script()
    clear_bits = Case("polarity_clear", 0, RETURNED).add_script()
    results = {case.name: simulate(case, stream) for case in (normal, set_bits, clear_bits)}

    # With the bits set the run is the normal run up to the toggle. After it,
    # only the toggled lane leaves the normal run.
    base, _, base_sums = results["normal"]
    outputs, views, sums = results["polarity"]
    for cycle in range(CYCLES):
        for lane in range(4):
            now, normal_now = outputs[cycle], base[cycle]
            same = (now.data[lane] == normal_now.data[lane] and now.valid[lane] == normal_now.valid[lane]
                    and now.taps[lane] == normal_now.taps[lane])
            if not same and (lane != TOGGLED_LANE or cycle <= TOGGLE):
                raise SystemExit(f"polarity: {jc.DATA_LANES[lane]} leaves the normal run in cycle {cycle}")
    if outputs[DIVERGED[0]].taps[TOGGLED_LANE] == base[DIVERGED[0]].taps[TOGGLED_LANE]:
        raise SystemExit("polarity: the toggle leaves the taps as in the normal run")

    tolerance = math.ceil(10 * spread(stream)) / 10
    normal_db = [removed_db(base_sums, window) for window in (1, 2)]
    case_db = [removed_db(sums, window) for window in (1, 2)]
    clear_db = [removed_db(results["polarity_clear"][2], window) for window in (1, 2)]
    print(f"tolerance {tolerance:.1f} dB")
    for name, figures in (("normal", normal_db), ("polarity", case_db), ("polarity_clear", clear_db)):
        print(f"{name:18} removed (dB) converged " + " ".join(f"{value:6.2f}" for value in figures[0])
              + ", after the toggle " + " ".join(f"{value:6.2f}" for value in figures[1]))
    if case_db[1][TOGGLED_LANE] > normal_db[1][TOGGLED_LANE] - 2 * tolerance:
        raise SystemExit("polarity: the toggled lane does not fall clearly below the normal run")
    for lane in range(4):
        if RETURNED >> lane & 1 and clear_db[0][lane] > normal_db[0][lane] - 10 * tolerance:
            raise SystemExit(f"polarity_clear: {jc.DATA_LANES[lane]} converges although its error returns inverted")

    for case in (set_bits, clear_bits):
        outputs, views, sums = results[case.name]
        settle_reads(case, views)
        write_case(case, outputs, sums)
    write_normal(base_sums, tolerance)


if __name__ == "__main__":
    main()
