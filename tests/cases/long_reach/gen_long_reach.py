#!/usr/bin/env python3
"""Vectors of the bagan_jc_lr runs of the testbench, from the derivative's reference model.

Writes tests/cases/long_reach/*.hex. The model is the derivative's patched copy,
so run `make lr-src` first, then from the project's root:

    python3 tests/cases/long_reach/gen_long_reach.py

With --model pointing at another release's model and --only, it builds the named
cases in memory and writes nothing; the bench's failing run on release 1.5 uses
this to see that release 1.5's model refuses the 160 ns case.
"""

import argparse
import math
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
OUT = ROOT / "tests" / "cases" / "long_reach"
STREAMS = ROOT / "tests" / "cases" / "bench"
SCRIPT = "tests/cases/long_reach/gen_long_reach.py"

MAGIC = 0x4A435631
START = 16
PERIOD = 8192

ADDR_CONTROL = 0x004
ADDR_DELAY = 0x008
ADDR_TAP = 0x200
OP_WRITE = 1
OP_TIMED_WRITE = 5

LMS_EN = 0x1
LMS_FREEZE = 0x2
BYPASS = 0x4
TERR_INVERT = 4

# 160 ns at 1.2 GHz, and the DELAY that covers it
LAG_CYCLES = 192
LAG_DELAY = 19 + LAG_CYCLES

# Delay sweep: each lane a quarter of 4 to 255, one step every SWEEP_STEP cycles
SWEEP_STEP = 120
SWEEP_STEPS = 62
SWEEP_SKIP = 40

# Closed-loop run of the lag cases, in cycles of the nominal one. BYPASS holds the
# outputs uncorrected until BYPASS_OFF; the LMS runs from the release taps after it.
LAG_CYCLES_RUN = 2100
LAG_BYPASS_OFF = 1000
LAG_WINDOWS = [(500, 950), (1100, 2000)]

# Random control runs: timed CONTROL writes on even cycles, error bytes from a
# hash of the model cycle, valid from RANDOM_TERR_FIRST on
RANDOM_SEEDS = (1, 2, 3, 4)
RANDOM_CYCLES = 3000
RANDOM_WRITES = 24
RANDOM_FIRST_WRITE = 300
RANDOM_GAP = 24
RANDOM_TERR_FIRST = 200
RANDOM_SEGMENTS = [(0, RANDOM_CYCLES)]


def load_model(path):
    sys.path.insert(0, str(path))
    import model.jc_model as jc_model
    import model.scenario as scenario
    return jc_model, scenario


def design_taps(source):
    header = (source / "rtl" / "bagan_jc.sv").read_text()
    found = re.search(r"parameter\s+int\s+TMF_TAPS\s*=\s*(\d+)", header)
    if not found:
        raise SystemExit(f"{source}/rtl/bagan_jc.sv declares no TMF_TAPS")
    return int(found[1])


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def release_taps():
    """Converged taps that the workload run starts from."""
    words = read_hex(STREAMS / "workload_param.hex")
    return [[jc.wrap(words[16 + 8 * lane + k], 16) for k in range(TAPS)] for lane in range(4)]


def jitter_stream():
    """The release bench's jitter stream, checked against its hex files."""
    stimulus = sc.generate(sc.Scenario(cycles=PERIOD, start=0, seed=3))
    words = [[int(stimulus.words[index, lane]) for lane in range(5)] for index in range(PERIOD)]
    ideal = [[int(stimulus.ideal[index, lane]) for lane in range(4)] for index in range(PERIOD)]
    stim_rows = read_hex(STREAMS / "jitter_stim.hex")
    ideal_rows = read_hex(STREAMS / "jitter_ideal.hex")
    for index in range(PERIOD):
        if stim_rows[index] != stream_row(words[index], [1] * 5) or ideal_rows[index] != ideal_row(ideal[index]):
            raise SystemExit(f"the model's jitter stream differs from {STREAMS}/jitter_*.hex at word {index}")
    return words, ideal


def stream_row(words, valid):
    row = 0
    for lane in range(5):
        row |= int(words[lane]) << (32 * lane) | int(valid[lane]) << (160 + lane)
    return row


def ideal_row(ideal):
    return 0xF << 160 | sum((ideal[lane] & (1 << 40) - 1) << (40 * lane) for lane in range(4))


def lagged_stream(stream, lag):
    """ck words lag behind the data by lag words; ck is invalid before its word 0."""
    words, ideal = stream
    rows, valid = [], []
    for index in range(PERIOD):
        row = list(words[index][:4]) + [words[index - lag][4] if index >= lag else 0]
        rows.append(row)
        valid.append([1, 1, 1, 1, int(index >= lag)])
    return rows, valid, ideal


def random_terr(seed, cycle):
    """Error bytes of the random runs; the bench computes the same hash."""
    state = (seed * 0x9E3779B9 ^ cycle * 0x85EBCA6B ^ 0x2545F491) & 0xFFFFFFFF
    for _ in range(3):
        state ^= state << 13 & 0xFFFFFFFF
        state ^= state >> 17
        state ^= state << 5 & 0xFFFFFFFF
    return tuple(jc.wrap(state >> (8 * lane) & 0xFF, 8) for lane in range(4))


class Case:
    """One bench run: settings, register script, compared segments and residual windows."""

    def __init__(self, name, cycles, config, taps, closed_loop=True):
        self.name = name
        self.cycles = cycles
        self.config = config
        self.taps = taps
        self.closed_loop = closed_loop
        self.ops = []
        self.quiet = []
        self.segments = [(0, cycles)]
        self.residual_windows = []
        self.terr_seed = 0
        self.nominal_db = 0

    def write(self, cycle, address, value, timed=False, quiet=16):
        self.ops.append([cycle, OP_TIMED_WRITE if timed else OP_WRITE, address, value, 0xFFFFFFFF])
        if quiet and not timed:
            self.quiet.append((cycle - 4, cycle + quiet))

    def skip(self, first, end):
        kept = []
        for low, high in self.segments:
            if end <= low or first >= high:
                kept.append((low, high))
                continue
            if low < first:
                kept.append((low, first))
            if end < high:
                kept.append((end, high))
        self.segments = kept


def simulate(case, words, valid, ideal):
    """Run the model; closed loop, or open loop on the random error bytes."""
    config = case.config
    config.check()
    core = jc.Core(config)
    for lane in range(4):
        core.taps[lane] = list(case.taps[lane])
    writes = {}
    for op in case.ops:
        writes.setdefault(op[0], []).append(op)
    pending = [((0, 0, 0, 0), 0)] * 2
    outputs = []
    sums = [[0, 0] for _ in case.residual_windows]
    for cycle in range(case.cycles):
        for op in writes.get(cycle, []):
            address, value = op[2], op[3]
            if address == ADDR_CONTROL:
                config.lms_en, config.lms_freeze, config.bypass = value & 1, value >> 1 & 1, value >> 2 & 1
                config.terr_invert = value >> TERR_INVERT & 15
            elif address == ADDR_DELAY:
                config.delay = [value >> (8 * lane) & (jc.DELAY_DEPTH - 1) for lane in range(4)]
                config.check()
        index = cycle - START
        if index < 0:
            l0 = [(0, 0)] * 5
        else:
            l0 = [(words[index % PERIOD][lane], valid[index % PERIOD][lane]) for lane in range(5)]
        if case.terr_seed:
            terr_valid = int(cycle >= RANDOM_TERR_FIRST)
            terr = random_terr(case.terr_seed, cycle) if terr_valid else (0, 0, 0, 0)
        else:
            terr, terr_valid = pending[0]
        out = core.step(l0, terr, terr_valid)
        outputs.append(out)

        values, any_valid = [0, 0, 0, 0], 0
        if case.closed_loop and not any(low <= cycle + 2 < high for low, high in case.quiet):
            for lane in range(4):
                source = cycle - 6 - config.delay[lane] - START
                if out.valid[lane] and source >= 1:
                    values[lane] = sc.timing_error(out.data[lane], ideal[(source - 1) % PERIOD][lane],
                                                   ideal[source % PERIOD][lane], ideal[(source + 1) % PERIOD][lane])
                    any_valid = 1
        pending = [pending[1], (tuple(values), any_valid)]

        for window, (low, high) in enumerate(case.residual_windows):
            if low <= cycle < high:
                for lane in range(4):
                    source = cycle - 6 - config.delay[lane] - START
                    if out.valid[lane] and source >= 0:
                        reference = jc.unpack_output(ideal[source % PERIOD][lane])
                        for y, x in zip(jc.unpack_output(out.data[lane]), reference):
                            sums[window][0] += (y - x) ** 2
                            sums[window][1] += 1
    return outputs, sums


def write_hex(path, rows, width, note):
    with open(path, "w") as handle:
        handle.write(f"// {note}, written by {SCRIPT}; do not edit\n")
        for row in rows:
            handle.write(f"{row:0{width}x}\n")


def write_case(case, outputs, sums):
    """Parameter and expected-output files in the layout of the release cases.

    Word 7, unused by the release bench, holds the nominal run's jitter removal
    in thousandths of a dB, and word 17 + 8k the seed of the random error bytes.
    """
    config = case.config
    first_valid = next(cycle for cycle, out in enumerate(outputs) if any(out.valid))
    words = [MAGIC, PERIOD, START, case.cycles, first_valid,
             case.initial_control, sum(value << (8 * lane) for lane, value in enumerate(case.initial_delay)),
             case.nominal_db & 0xFFFFFFFF, config.offset_ck, config.tone_inc & 0xFFFFFF,
             config.kh | config.kf << 4 | config.step << 8 | config.loop_latency << 12,
             config.scale, config.thr_off | config.thr_on << 16, config.settle,
             int(case.closed_loop), config.tmf_taps]
    initial = [0] * 32
    for lane in range(4):
        for k in range(config.tmf_taps):
            initial[8 * lane + k] = case.taps[lane][k] & 0xFFFFFFFF
    initial[7] = case.terr_seed
    words += initial
    words.append(len(case.segments))
    for low, high in case.segments:
        words += [low, high - low]
    words.append(len(case.quiet))
    for low, high in case.quiet:
        words += [low & 0xFFFFFFFF, high]
    words.append(len(case.residual_windows))
    for (low, high), (total, count) in zip(case.residual_windows, sums):
        words += [low, high, total & 0xFFFFFFFF, total >> 32, count]
    ops = sorted(case.ops, key=lambda op: op[0])
    words.append(len(ops))
    for op in ops:
        words += [value & 0xFFFFFFFF for value in op]
    write_hex(OUT / f"{case.name}_param.hex", words, 8, f"settings and register script of the {case.name} run")

    rows = []
    for low, high in case.segments:
        for cycle in range(low, high):
            out = outputs[cycle]
            row = 0
            for lane in range(4):
                row |= (out.data[lane] & ((1 << 40) - 1)) << (40 * lane)
                row |= int(out.valid[lane]) << (160 + lane)
            rows.append(row)
    write_hex(OUT / f"{case.name}_expect.hex", rows, 42, f"expected outputs of the {case.name} run by model cycle")


def set_start(case, delay, control):
    case.initial_delay = list(delay)
    case.initial_control = control
    case.config.delay = list(delay)
    case.config.lms_en, case.config.lms_freeze, case.config.bypass = control & 1, control >> 1 & 1, control >> 2 & 1
    return case


def sweep_case(taps):
    """DELAY from 4 to 255, each lane a quarter, one step up every SWEEP_STEP cycles."""
    delays = [4 + 63 * lane for lane in range(4)]
    case = Case("sweep", SWEEP_STEP * (SWEEP_STEPS + 2), jc.Config(settle=64, tmf_taps=TAPS), taps, closed_loop=False)
    set_start(case, delays, 0)
    for step in range(1, SWEEP_STEPS + 1):
        when = SWEEP_STEP * step
        value = sum((4 + 63 * lane + step) << (8 * lane) for lane in range(4))
        case.write(when, ADDR_DELAY, value, quiet=0)
        case.skip(when, when + SWEEP_SKIP)
    return case


def lag_case(name, lag, taps):
    """Bypass, then the LMS from the release taps, with DELAY covering lag cycles."""
    case = Case(name, LAG_CYCLES_RUN + lag, jc.Config(settle=64, tmf_taps=TAPS), taps)
    set_start(case, [19 + lag] * 4, LMS_EN | BYPASS)
    case.write(LAG_BYPASS_OFF + lag, ADDR_CONTROL, LMS_EN)
    case.skip(LAG_BYPASS_OFF + lag - 8, LAG_BYPASS_OFF + lag + 24)
    case.residual_windows = [(low + lag, high + lag) for low, high in LAG_WINDOWS]
    return case


def removal_db(sums):
    (before, before_count), (after, after_count) = sums
    return 10 * math.log10((before / before_count) / (after / after_count))


def random_cases(seed):
    """A random CONTROL script and its copy one cycle late, for the two parities."""
    rng = random.Random(seed)
    # A timed write takes several configuration cycles, so writes keep RANDOM_GAP apart
    slots = range(RANDOM_FIRST_WRITE // 2, (RANDOM_CYCLES - 200) // 2 - RANDOM_WRITES * RANDOM_GAP // 2)
    cycles = [cycle + index * RANDOM_GAP // 2 for index, cycle in enumerate(sorted(rng.sample(slots, RANDOM_WRITES)))]
    values = []
    for _ in cycles:
        values.append(LMS_EN * (rng.random() < 0.8) | LMS_FREEZE * (rng.random() < 0.25)
                      | BYPASS * (rng.random() < 0.15) | rng.randrange(16) << TERR_INVERT)
    cases = []
    for lateness, suffix in ((0, ""), (1, "_late")):
        config = jc.Config(settle=64, loop_latency=12, tmf_taps=TAPS)
        case = Case(f"control_random{seed}{suffix}", RANDOM_CYCLES, config, release_taps(), closed_loop=False)
        set_start(case, [19] * 4, LMS_EN)
        case.terr_seed = seed
        case.segments = list(RANDOM_SEGMENTS)
        for cycle, value in zip(cycles, values):
            case.write(2 * cycle + lateness, ADDR_CONTROL, value, timed=True)
        cases.append(case)
    return cases


def write_stream(name, rows, valid, ideal):
    write_hex(OUT / f"{name}_stim.hex", [stream_row(rows[index], valid[index]) for index in range(PERIOD)], 42,
              f"converter words of the {name} stream by index")
    write_hex(OUT / f"{name}_ideal.hex", [ideal_row(ideal[index]) for index in range(PERIOD)], 42,
              f"unjittered data words of the {name} stream by index")


def main():
    global jc, sc, TAPS
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", default=str(ROOT / "build" / "long_reach" / "src"),
                        help="folder of the patched sources whose model is used (default %(default)s)")
    parser.add_argument("--only", nargs="*", help="build these cases in memory and write nothing")
    arguments = parser.parse_args()
    source = Path(arguments.model)
    jc, sc = load_model(source)
    TAPS = design_taps(source)
    stream = jitter_stream()
    words, ideal = stream
    valid = [[1] * 5 for _ in range(PERIOD)]
    taps = release_taps()
    lag_words, lag_valid, _ = lagged_stream(stream, LAG_CYCLES)
    only = set(arguments.only) if arguments.only is not None else None

    if only is not None:
        for name in sorted(only):
            if name == "lag160":
                case = lag_case("lag160", LAG_CYCLES, taps)
                simulate(case, lag_words, lag_valid, ideal)
            elif name == "sweep":
                simulate(sweep_case(taps), words, valid, ideal)
            else:
                raise SystemExit(f"no case {name}")
            print(f"{name}: built on the model in {source}")
        return

    OUT.mkdir(parents=True, exist_ok=True)
    case = sweep_case(taps)
    outputs, sums = simulate(case, words, valid, ideal)
    write_case(case, outputs, sums)
    print(f"sweep: {case.cycles} cycles, {sum(high - low for low, high in case.segments)} compared")

    # The 160 ns case must remove exactly what the nominal one does, 192 cycles later
    nominal = lag_case("lag0", 0, taps)
    nominal_outputs, nominal_sums = simulate(nominal, words, valid, ideal)
    case = lag_case("lag160", LAG_CYCLES, taps)
    outputs, sums = simulate(case, lag_words, lag_valid, ideal)
    if sums != nominal_sums:
        raise SystemExit(f"lag160: residual sums {sums} differ from the nominal run's {nominal_sums}")
    for cycle in range(LAG_CYCLES_RUN):
        if outputs[cycle + LAG_CYCLES].data != nominal_outputs[cycle].data:
            raise SystemExit(f"lag160: output {cycle + LAG_CYCLES} differs from the nominal run's {cycle}")
    case.nominal_db = round(1000 * removal_db(nominal_sums))
    write_stream("lag160", lag_words, lag_valid, ideal)
    write_case(case, outputs, sums)
    print(f"lag160: jitter removed {removal_db(sums):.3f} dB, nominal {removal_db(nominal_sums):.3f} dB")

    for seed in RANDOM_SEEDS:
        pair = random_cases(seed)
        runs = [simulate(case, words, valid, ideal) for case in pair]
        first = min(op[0] for op in pair[0].ops)
        if any(runs[0][0][cycle] != runs[1][0][cycle] for cycle in range(first + 1)):
            raise SystemExit(f"{pair[0].name}: the two parities differ before the first timed write")
        if runs[0][0][-1].taps == runs[1][0][-1].taps:
            raise SystemExit(f"{pair[0].name}: the taps do not show a timed write one cycle late")
        for case, (outputs, sums) in zip(pair, runs):
            write_case(case, outputs, sums)
        print(f"{pair[0].name}: {len(pair[0].ops)} timed writes, taps at the end {runs[0][0][-1].taps[0]}")


if __name__ == "__main__":
    main()
