import argparse
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cpnc_model as model

CASES = model.REPOSITORY / "tests" / "cases"
TONE_AMPLITUDE = 40.0
TONE_PHASE = 0.7


# reference tone amplitude (LSB) and phase (rad) in each cycle
def steady_tone(amplitude, phase):
    def tone(cycle):
        return amplitude, phase
    return tone


# one turn of phase over the run, with the amplitude stepping through small and large values;
# the largest clips to a near-square wave, which takes the estimator's sums and the
# CORDIC's x close to their full range
def turning_tone(cycle):
    return (10.0, 25.0, 60.0, 100.0, 200.0)[(cycle // 1000) % 5], TONE_PHASE + 2 * math.pi * cycle / 40000


@dataclass
class Stimulus:
    lines: int
    skews: tuple
    training: tuple
    window: int = 6
    timing: object = None
    seed: int = 1
    dark: tuple = ()
    lit_from: int = None
    drops: tuple = ()
    fake_training: tuple = ()
    bursts: int = 0
    samples: object = None
    tone: object = steady_tone(TONE_AMPLITUDE, TONE_PHASE)
    window_writes: tuple = ()
    notes: list = field(default_factory=list)


def signal_tones(rng):
    tones = []
    for amplitude in (18.0, 12.0, 9.0, 6.0):
        while True:
            frequency = rng.uniform(0.01, 0.45)
            alias = (4 * frequency) % 1.0
            if min(abs(alias - 0.25), abs(alias - 0.75)) > 0.03:
                break
        tones.append((amplitude, frequency, rng.uniform(0, 2 * math.pi)))
    return tones


def analog_samples(stimulus, rng):
    tones = signal_tones(rng)
    burst_starts = sorted(rng.randrange(0, stimulus.lines) for _ in range(stimulus.bursts))

    def gain(cycle):
        return 3.0 if any(start <= cycle < start + 24 for start in burst_starts) else 1.0

    def samples(cycle, bank):
        tau = stimulus.timing(bank, cycle)
        boost = gain(cycle)
        amplitude, phase = stimulus.tone(cycle)
        values = []
        for lane in range(model.LANES):
            t = 32 * cycle + 4 * lane + bank + tau
            value = amplitude * math.cos(2 * math.pi * t / 16 + phase)
            value += boost * sum(a * math.cos(2 * math.pi * f * t + phi) for a, f, phi in tones)
            value += rng.gauss(0.0, 2.0)
            values.append(max(-128, min(127, round(value))))
        return values

    return samples


def build_streams(stimulus):
    rng = random.Random(stimulus.seed)
    samples = stimulus.samples or analog_samples(stimulus, rng)
    first = -max(stimulus.skews)
    reference = {}
    for cycle in range(first, stimulus.lines):
        row = []
        for bank in range(model.BANKS):
            valid = True
            if stimulus.lit_from is not None and cycle < stimulus.lit_from:
                valid = False
            if any(start <= cycle < end for start, end in stimulus.dark):
                valid = False
            if (bank, cycle) in stimulus.drops:
                valid = False
            values = samples(cycle, bank)
            if not valid:
                word = rng.getrandbits(64)
                if (bank, cycle) in stimulus.fake_training:
                    word = model.TRAIN_WORD
            elif cycle in stimulus.training:
                word = model.TRAIN_WORD
            else:
                word = model.pack(values)
                # a word that happens to equal the training word loses one code in lane 0
                if word == model.TRAIN_WORD:
                    word ^= 1
            row.append((valid, word))
        reference[cycle] = row
    streams = []
    for bank, skew in enumerate(stimulus.skews):
        streams.append([reference[index - skew][bank] for index in range(stimulus.lines)])
    return streams


def check_streams(streams, stimulus):
    if len({len(stream) for stream in streams}) != 1:
        raise ValueError(f"stream lengths differ: {[len(stream) for stream in streams]}")
    for bank, stream in enumerate(streams):
        expected = [cycle + stimulus.skews[bank] for cycle in stimulus.training]
        found = model.training_marks(stream)
        if found != expected:
            extra = sorted(set(found) - set(expected))
            missing = sorted(set(expected) - set(found))
            raise ValueError(f"bank {bank}: training words at lines {found}, expected {expected} "
                             f"(unexpected {extra}, missing {missing})")


# a WINDOW write started at line L reaches every estimator at line L and the ramp
# starts of bank b at line L - 11 - D_b. Both move by a cycle with the bank clock
# phases, so no window or ramp may start within WRITE_MARGIN lines of them.
WRITE_TO_ESTIMATOR = 0
WRITE_TO_RAMP = -11
WRITE_MARGIN = 20
WRITE_SPACING = 200


def window_plan(stimulus):
    latest = max(stimulus.skews)
    estimator = [[(0, stimulus.window)] for _ in range(model.BANKS)]
    ramp = [[(0, stimulus.window)] for _ in range(model.BANKS)]
    for line, value in stimulus.window_writes:
        for bank, skew in enumerate(stimulus.skews):
            estimator[bank].append((line + WRITE_TO_ESTIMATOR, value))
            ramp[bank].append((line + WRITE_TO_RAMP - (latest - skew), value))
    return model.WindowPlan(tuple(estimator), tuple(ramp))


def check_window_writes(streams, stimulus, plan):
    lines = [line for line, _ in stimulus.window_writes]
    if any(later - earlier < WRITE_SPACING for earlier, later in zip(lines, lines[1:])):
        raise ValueError(f"WINDOW writes at lines {lines} are less than {WRITE_SPACING} lines apart")
    for bank, stream in enumerate(streams):
        found = model.windows(stream, plan.estimator[bank])
        for kind, schedule, starts in (
                ("window", plan.estimator[bank], [window.first for window in found]),
                ("ramp", plan.ramp[bank], [window.last + 1 for window in found])):
            for line, _ in schedule[1:]:
                near = [start for start in starts if abs(start - line) < WRITE_MARGIN]
                if near:
                    raise ValueError(f"bank {bank}: a {kind} starts at line {near[0]}, less than "
                                     f"{WRITE_MARGIN} lines from line {line}, where a WINDOW write lands")


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_stream_case(directory, stimulus, taps):
    streams = build_streams(stimulus)
    check_streams(streams, stimulus)
    plan = window_plan(stimulus)
    check_window_writes(streams, stimulus, plan)
    segments = model.Datapath(taps, plan).run(streams)
    words = [word for segment in segments for word in segment]
    if any(not segment for segment in segments):
        raise ValueError(f"{directory.name}: a segment has no valid output word")

    directory.mkdir(parents=True, exist_ok=True)
    for bank, stream in enumerate(streams):
        write_hex(directory / f"bank{bank}.hex", ((valid << 64) | word for valid, word in stream), 17)
    write_hex(directory / "expect.hex", words, 64)
    starts = [sum(len(earlier) for earlier in segments[:number]) for number in range(len(segments))]
    write_hex(directory / "segments.hex", starts, 1)
    params = [stimulus.lines, *stimulus.skews, stimulus.window, taps, len(segments), len(words)]
    write_hex(directory / "params.hex", params, 1)
    if stimulus.window_writes:
        writes = []
        for number, (line, value) in enumerate(stimulus.window_writes):
            writes += [line, value]
            writes += [plan.estimator[bank][number + 1][0] for bank in range(model.BANKS)]
            writes += [plan.ramp[bank][number + 1][0] for bank in range(model.BANKS)]
        write_hex(directory / "writes.hex", writes, 1)
    return f"{stimulus.lines} lines, {len(segments)} segments, {len(words)} words"


# timing errors in T

def static_drift(static, drift, span):
    def timing(bank, cycle):
        return static[bank] + drift[bank] * cycle / span
    return timing


def changing_timing(bank, cycle):
    tau = (-0.2, 0.35, -0.25, 0.1)[bank]
    if bank == 0:
        tau -= 0.3 * min(max(cycle - 22000, 0), 8000) / 8000
    if bank == 1:
        tau += 0.1 * math.sin(2 * math.pi * cycle / 9000)
    if bank == 2 and cycle >= 12000:
        tau += 0.2
    if bank == 3 and cycle >= 33000:
        tau -= 0.15
    return tau


# pattern code 32 * (cycle mod 4) + 8 * bank + lane - 64 on a fixed tone per bank and lane
def wrap_samples(cycle, bank):
    tau = (0.3, -0.25, 0.1, -0.15)[bank]
    values = []
    for lane in range(model.LANES):
        pattern = 32 * (cycle % 4) + 8 * bank + lane - 64
        tone = round(TONE_AMPLITUDE * math.cos(2 * math.pi * (4 * lane + bank + tau) / 16 + TONE_PHASE))
        values.append(pattern + tone)
    return values


STREAM_CASES = {
    "workload": Stimulus(
        lines=6003, skews=(2, 0, 3, 1), training=(40,), seed=11, bursts=4,
        timing=static_drift((0.25, -0.3, 0.15, -0.1), (0.06, -0.04, 0.05, 0.08), 6000)),
    "deskew": Stimulus(
        lines=40032, skews=(32, 0, 17, 5), training=(64, 20000), seed=12, bursts=20,
        timing=changing_timing, tone=turning_tone),
    "resets": Stimulus(
        lines=8032, skews=(12, 32, 0, 25), training=(200, 1600, 3000, 4400, 5800, 7200), seed=13,
        bursts=4, timing=static_drift((0.1, -0.2, 0.3, -0.15), (-0.05, 0.05, 0.03, -0.07), 8000),
        tone=steady_tone(25.0, 2.6)),
    "dark": Stimulus(
        lines=6027, skews=(3, 12, 27, 0), training=(100,), window=7, seed=14, bursts=3,
        dark=((1500, 1540), (3300, 3700)), drops=((1, 900), (3, 2301), (0, 4800), (2, 4801)),
        fake_training=((2, 3500),),
        timing=static_drift((-0.3, 0.1, 0.2, -0.05), (0.04, 0.06, -0.05, 0.03), 6000),
        tone=steady_tone(60.0, -2.0)),
    "dark_train": Stimulus(
        lines=3031, skews=(20, 0, 9, 31), training=(1000,), lit_from=1000, seed=15, bursts=1,
        timing=static_drift((0.2, -0.1, -0.3, 0.15), (0.0, 0.02, 0.0, -0.02), 3000),
        tone=steady_tone(15.0, -0.9)),
    "wrap": Stimulus(
        lines=607, skews=(0, 5, 2, 7), training=(16,), seed=16, samples=wrap_samples),
    "spread": Stimulus(
        lines=12061, skews=(50, 61, 45, 0), training=(100, 4000, 8000), seed=17, bursts=6,
        timing=static_drift((-0.2, 0.25, -0.1, 0.3), (0.05, -0.03, 0.04, -0.06), 12000),
        tone=steady_tone(12.0, 2.4)),
    "window": Stimulus(
        lines=1400, skews=(57, 62, 60, 0), training=(100,), window=7, seed=18, bursts=2,
        timing=static_drift((0.15, -0.2, 0.1, -0.25), (-0.03, 0.02, 0.01, 0.3), 1400),
        tone=steady_tone(30.0, 1.2), window_writes=((513, 6), (775, 7))),
}


# configuration packets

def read_request(address, length, crc_error=False, op=model.OP_READ):
    header = model.make_header(op, address, length)
    return [header, model.crc32_words([header]) ^ (1 if crc_error else 0)]


def write_request(address, values, crc_error=False, length=None):
    header = model.make_header(model.OP_WRITE, address, len(values) if length is None else length)
    return [header, *values, model.crc32_words([header, *values]) ^ (0x100 if crc_error else 0)]


def garbage(rng, count):
    words = []
    while len(words) < count:
        word = rng.getrandbits(32)
        if not model.is_good_header(word):
            words.append(word)
    return words


# request words, and the status of every response that they must produce
def config_requests():
    rng = random.Random(21)
    words = []
    statuses = []

    def send(request, *expected):
        words.extend(request)
        statuses.extend(expected)

    # reset values and good accesses
    send(read_request(0, 3), model.OK)
    send(read_request(4, 4), model.OK)
    send(write_request(1, [0x1]), model.OK)
    send(read_request(1, 1), model.OK)
    send(write_request(2, [10]), model.OK)
    send(write_request(4, [5, 17, 63, 0]), model.OK)
    send(read_request(0, 3), model.OK)
    send(read_request(4, 4), model.OK)
    send(write_request(1, [0xFFFF_FFFF, 8]), model.OK)
    send(write_request(7, [42]), model.OK)
    send(read_request(1, 2), model.OK)
    send(read_request(7, 1), model.OK)

    # bad crc
    send(write_request(5, [9], crc_error=True), model.BAD_CRC)
    send(read_request(2, 1, crc_error=True), model.BAD_CRC)
    send(read_request(4, 4), model.OK)

    # truncated write: the next read's two words and the first word of the one after complete it
    send(write_request(4, [1, 2, 3])[:2])
    send(read_request(0, 1))
    send(read_request(2, 1)[:1], model.BAD_CRC)
    words.append(read_request(2, 1)[1])
    send(read_request(0, 1), model.OK)
    send(write_request(6, [33]), model.OK)
    send(read_request(4, 4), model.OK)

    # corrupted length fails the header check
    corrupted = write_request(4, [7, 7])
    corrupted[0] ^= 0x0100
    send(corrupted)
    send(read_request(4, 4), model.OK)
    send(write_request(5, [12]), model.OK)

    # garbage between packets, one word with the marker but a bad check
    words.extend(garbage(rng, 5))
    words.append(model.make_header(model.OP_READ, 0, 1, check=0x00))
    send(read_request(0, 1), model.OK)
    words.extend(garbage(rng, 3))

    # length outside 1 to 16
    send(read_request(0, 0), model.BAD_LENGTH)
    send(write_request(0, [0x11] * 17), model.BAD_LENGTH)
    send(read_request(1, 2), model.OK)

    # refused op, address range, read-only, values
    send(read_request(1, 1, op=0b00), model.BAD_OP)
    send(read_request(1, 1, op=0b11), model.BAD_OP)
    send(read_request(63, 16, op=0b00), model.BAD_OP)
    send(read_request(10, 8), model.BAD_ADDRESS)
    send(read_request(63, 1), model.BAD_ADDRESS)
    send(write_request(15, [0, 0]), model.BAD_ADDRESS)
    send(write_request(0, [0]), model.READ_ONLY)
    send(write_request(3, [0]), model.READ_ONLY)
    send(write_request(6, [1, 2, 3, 4]), model.READ_ONLY)
    send(write_request(7, [100, 0]), model.READ_ONLY)
    send(write_request(15, [0]), model.READ_ONLY)
    send(write_request(0, [0] * 16), model.READ_ONLY)
    send(write_request(4, [64]), model.BAD_VALUE)
    send(write_request(4, [1, 2, 64, 3]), model.BAD_VALUE)
    send(write_request(2, [5]), model.BAD_VALUE)
    send(write_request(2, [11]), model.BAD_VALUE)
    send(write_request(1, [0, 0]), model.BAD_VALUE)
    send(read_request(0, 3), model.OK)
    send(read_request(4, 4), model.OK)

    # check order
    send(read_request(63, 16, op=0b11, crc_error=True), model.BAD_CRC)
    send(write_request(15, [99, 99], crc_error=True), model.BAD_CRC)

    # back to back writes and reads, then the reset values again
    send(write_request(2, [6]), model.OK)
    send(write_request(4, [0, 0, 0, 0]), model.OK)
    send(write_request(1, [0x3]), model.OK)
    send(read_request(0, 3), model.OK)
    send(read_request(4, 4), model.OK)
    return words, statuses


def response_statuses(words):
    statuses = []
    index = 0
    while index < len(words):
        header = words[index]
        count = (header >> 8) & 0xFF
        packet = words[index:index + count + 2]
        if len(packet) != count + 2 or model.crc32_words(packet[:-1]) != packet[-1]:
            raise ValueError(f"malformed response at word {index}")
        statuses.append(header & 0xFF)
        index += count + 2
    return statuses


def write_config_case(directory):
    requests, expected = config_requests()
    unit = model.ConfigUnit()
    responses = unit.process(requests)
    if unit.pending:
        raise ValueError("configuration case ends inside a packet")
    statuses = response_statuses(responses)
    if statuses != expected:
        raise ValueError(f"configuration case gives statuses {statuses}, intended {expected}")
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "cfg_in.hex", requests, 8)
    write_hex(directory / "cfg_out.hex", responses, 8)
    return f"{len(requests)} request words, {len(responses)} response words, {len(statuses)} responses"


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("--taps", type=int, help="filter taps (default: the design package's TAPS)")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--case", action="append", choices=[*STREAM_CASES, "config"],
                        help="write only this case (repeatable)")
    arguments = parser.parse_args()
    taps = model.check_taps(arguments.taps) if arguments.taps is not None else model.package_taps()
    for name in arguments.case or [*STREAM_CASES, "config"]:
        directory = arguments.out / name
        if name == "config":
            summary = write_config_case(directory)
        else:
            summary = write_stream_case(directory, STREAM_CASES[name], taps)
        print(f"{name}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
