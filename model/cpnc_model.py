import argparse
import re
import sys
import zlib
from dataclasses import dataclass
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "cpnc_pkg.sv"

BANKS = 4
LANES = 8
SAMPLES = BANKS * LANES
TRAIN_WORD = 0x807F_807F_807F_807F
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
WINDOW_RANGE = range(6, 11)


def package_taps(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"^\s*localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if match is None:
        raise ValueError(f"{path}: no 'localparam int TAPS = N;' line")
    return check_taps(int(match.group(1)))


def check_taps(taps):
    if taps not in (2, 3, 4):
        raise ValueError(f"TAPS must be 2, 3 or 4, not {taps}")
    return taps


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat8(value):
    return saturate(value, 8)


def sat10(value):
    return saturate(value, 10)


def signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


def unpack(word):
    return [signed8(word >> (8 * lane)) for lane in range(LANES)]


def pack(samples):
    word = 0
    for index, sample in enumerate(samples):
        if not -128 <= sample <= 127:
            raise ValueError(f"sample {index} out of range: {sample}")
        word |= (sample & 0xFF) << (8 * index)
    return word


# estimator

def demodulate(x):
    a = (x[0] - x[2]) + (x[4] - x[6])
    s = (x[3] - x[1]) + (x[7] - x[5])
    return a, s


def cordic(x, y):
    x = wrap16(x)
    y = wrap16(y)
    if x < 0:
        x, y, z = wrap16(-x), wrap16(-y), wrap16(0x8000)
    else:
        z = 0
    for step, angle in enumerate(ATAN):
        if y >= 0:
            x, y, z = wrap16(x + (y >> step)), wrap16(y - (x >> step)), wrap16(z + angle)
        else:
            x, y, z = wrap16(x - (y >> step)), wrap16(y + (x >> step)), wrap16(z - angle)
    return z & 0xFFFF


@dataclass(frozen=True)
class Estimate:
    last: int
    phase: int
    tone_c: int
    tone_s: int


def window_estimate(sum_c, sum_s, window, last=0):
    return Estimate(
        last=last,
        phase=cordic(sum_c >> (window - 4), sum_s >> (window - 4)),
        tone_c=sat8(sum_c >> (window + 2)),
        tone_s=sat8(sum_s >> (window + 2)),
    )


# window exponents over a bank's stream as ((line, n), ...), the first at line 0;
# each n holds from its line up to the next, and a plain n holds throughout
def window_schedule(window):
    schedule = ((0, window),) if isinstance(window, int) else tuple(tuple(change) for change in window)
    if not schedule or schedule[0][0] != 0:
        raise ValueError(f"window schedule {schedule} does not start at line 0")
    if any(later[0] <= earlier[0] for earlier, later in zip(schedule, schedule[1:])):
        raise ValueError(f"window schedule {schedule} is not in line order")
    for _, n in schedule:
        if n not in WINDOW_RANGE:
            raise ValueError(f"window exponent {n} outside 6 to 10")
    return schedule


def window_at(schedule, line):
    found = schedule[0][1]
    for start, n in schedule:
        if start > line:
            break
        found = n
    return found


@dataclass(frozen=True)
class Window:
    first: int
    last: int
    window: int
    sum_c: int
    sum_s: int


# complete windows of one bank's (valid, word) stream; each takes n at its first word
def windows(stream, window):
    schedule = window_schedule(window)
    found = []
    sum_c = sum_s = count = 0
    for index, (valid, word) in enumerate(stream):
        if not valid:
            continue
        if word == TRAIN_WORD:
            sum_c = sum_s = count = 0
            continue
        if count == 0:
            first = index
            n = window_at(schedule, index)
        a, s = demodulate(unpack(word))
        sum_c += a
        sum_s += s
        count += 1
        if count == 1 << n:
            found.append(Window(first, index, n, sum_c, sum_s))
            sum_c = sum_s = count = 0
    return found


# estimates of one bank's stream, keyed by the index of the window's last word
def estimates(stream, window):
    return {
        found.last: window_estimate(found.sum_c, found.sum_s, found.window, found.last)
        for found in windows(stream, window)
    }


# interpolator

@dataclass
class Ramp:
    phase: int = 0
    has_estimate: bool = False
    e_prev: int = 0
    e_new: int = 0
    index: int = 0
    window: int = 0
    tone_c: int = 0
    tone_s: int = 0

    def correction(self, lane):
        t = min(8 * self.index + lane, 8 << self.window)
        return self.e_prev + (((self.e_new - self.e_prev) * t) >> (self.window + 3))


def timing_error(phases, bank):
    if any(phase is None for phase in phases):
        return 0
    r = [phase - 4096 * index for index, phase in enumerate(phases)]
    u = [wrap16(value - r[0]) for value in r]
    mean = sum(u) >> 2
    return sat10((u[bank] - mean) >> 2)


# corrector

def coefficients(taps, corr):
    v = -corr
    sq = (v * v) >> 10
    cu = (sq * v) >> 10
    if taps == 2:
        return {0: 1024 - v, 1: v}
    if taps == 3:
        return {-1: (sq - v) >> 1, 0: 1024 - sq, 1: (sq + v) >> 1}
    if taps == 4:
        return {
            -3: ((v - cu) * 1365) >> 15,
            -1: (cu + 2 * sq - 3 * v) >> 2,
            0: ((3072 + v - 3 * sq - cu) * 10923) >> 15,
            1: (cu + 4 * sq + 3 * v) >> 3,
        }
    raise ValueError(f"TAPS must be 2, 3 or 4, not {taps}")


def filter_sample(taps, corr, neighbors):
    total = sum(h * neighbors[offset] for offset, h in coefficients(taps, corr).items())
    return sat8((total + 512) >> 10)


def tone_value(lane, tone_c, tone_s):
    return (tone_c, -tone_s, -tone_c, tone_s)[lane % 4]


def remove_tone(y, lane, tone_c, tone_s, enable=True):
    if not enable:
        return y
    return sat8(y - tone_value(lane, tone_c, tone_s))


# bank, lane and entry (-1, 0, +1) that hold sample k + offset of the sample k at bank and lane
def neighbor_source(bank, lane, offset):
    k = 32 + 4 * lane + bank + offset
    return k % 4, (k // 4) % 8, k // 32 - 1


def pack_output(samples):
    word = 0
    for bank in range(BANKS):
        for lane in range(LANES):
            word |= (samples[bank][lane] & 0xFF) << (8 * (4 * lane + bank))
    return word


# deskew and segments

def training_marks(stream):
    return [index for index, (valid, word) in enumerate(stream) if valid and word == TRAIN_WORD]


@dataclass(frozen=True)
class Segment:
    starts: tuple
    length: int


def find_segments(streams):
    if len(streams) != BANKS:
        raise ValueError(f"{len(streams)} streams, expected {BANKS}")
    marks = [training_marks(stream) for stream in streams]
    counts = {len(bank_marks) for bank_marks in marks}
    if len(counts) != 1:
        raise ValueError(f"training words per bank differ: {[len(m) for m in marks]}")
    count = counts.pop()
    if count == 0:
        raise ValueError("no training word in the streams")
    segments = []
    for number in range(count):
        starts = tuple(bank_marks[number] for bank_marks in marks)
        if number + 1 < count:
            lengths = {bank_marks[number + 1] - bank_marks[number] for bank_marks in marks}
            if len(lengths) != 1:
                raise ValueError(f"training word {number + 1} is not aligned across banks: "
                                 f"{[bank_marks[number + 1] for bank_marks in marks]}")
            length = lengths.pop()
        else:
            length = max(len(stream) - start for stream, start in zip(streams, starts))
        segments.append(Segment(starts, length))
    return segments


# window exponents per bank: for the estimator by the line of a window's first word,
# for the interpolator by the line of the entry at which a ramp starts
@dataclass(frozen=True)
class WindowPlan:
    estimator: tuple
    ramp: tuple

    @classmethod
    def steady(cls, window):
        schedule = window_schedule(window)
        return cls((schedule,) * BANKS, (schedule,) * BANKS)

    def __post_init__(self):
        if len(self.estimator) != BANKS or len(self.ramp) != BANKS:
            raise ValueError(f"a window plan needs {BANKS} schedules of each kind")
        object.__setattr__(self, "estimator", tuple(window_schedule(schedule) for schedule in self.estimator))
        object.__setattr__(self, "ramp", tuple(window_schedule(schedule) for schedule in self.ramp))


class Datapath:
    def __init__(self, taps, window=6, tone_enable=True):
        self.taps = check_taps(taps)
        self.plan = window if isinstance(window, WindowPlan) else WindowPlan.steady(window)
        self.tone_enable = tone_enable

    def run(self, streams):
        found = [estimates(stream, schedule) for stream, schedule in zip(streams, self.plan.estimator)]
        return [self.run_segment(streams, found, segment) for segment in find_segments(streams)]

    def run_segment(self, streams, found, segment):
        def entry(bank, index):
            position = segment.starts[bank] + index
            stream = streams[bank]
            if 0 <= position < len(stream) and stream[position][0]:
                return True, stream[position][1]
            return False, 0

        ramps = [Ramp() for _ in range(BANKS)]
        words = []
        previous = [unpack(entry(bank, -1)[1]) for bank in range(BANKS)]
        current = [entry(bank, 0) for bank in range(BANKS)]
        for index in range(segment.length):
            following = [entry(bank, index + 1) for bank in range(BANKS)]
            valid = [is_valid for is_valid, _ in current]
            samples = [unpack(word) for _, word in current]

            # restart and ramp start
            started = []
            for bank in range(BANKS):
                if valid[bank] and current[bank][1] == TRAIN_WORD:
                    ramps[bank] = Ramp()
                    continue
                estimate = found[bank].get(segment.starts[bank] + index - 1)
                if estimate is None:
                    continue
                ramp = ramps[bank]
                ramp.phase = estimate.phase
                ramp.has_estimate = True
                ramp.tone_c = estimate.tone_c
                ramp.tone_s = estimate.tone_s
                ramp.e_prev = ramp.e_new
                ramp.index = 0
                ramp.window = window_at(self.plan.ramp[bank], segment.starts[bank] + index)
                started.append(bank)
            phases = [ramp.phase if ramp.has_estimate else None for ramp in ramps]
            for bank in started:
                ramps[bank].e_new = timing_error(phases, bank)

            # filter and tone removal
            following_samples = [unpack(word) for _, word in following]
            rows = (previous, samples, following_samples)
            result = [[0] * LANES for _ in range(BANKS)]
            for bank in range(BANKS):
                ramp = ramps[bank]
                for lane in range(LANES):
                    neighbors = {}
                    for offset in (-3, -1, 0, 1):
                        source_bank, source_lane, row = neighbor_source(bank, lane, offset)
                        neighbors[offset] = rows[row + 1][source_bank][source_lane]
                    y = filter_sample(self.taps, ramp.correction(lane), neighbors)
                    result[bank][lane] = remove_tone(y, lane, ramp.tone_c, ramp.tone_s, self.tone_enable)
                if valid[bank]:
                    ramp.index += 1

            if all(valid):
                words.append(pack_output(result))
            previous = samples
            current = following
        return words


# configuration

MARKER = 0xA5
OP_READ = 0b01
OP_WRITE = 0b10
MAX_LENGTH = 16
REGISTER_COUNT = 16

OK = 0x00
BAD_CRC = 0x01
BAD_OP = 0x02
BAD_ADDRESS = 0x03
BAD_VALUE = 0x04
READ_ONLY = 0x05
BAD_LENGTH = 0x06

ID_VALUE = 0x4350_4E43
RESET_VALUES = {0: ID_VALUE, 1: 0x3, 2: 6, 3: 0}
RESET_VALUES.update({address: 0 for address in range(4, 16)})
READ_ONLY_REGISTERS = {0, 3} | set(range(8, 16))
WRITE_MASKS = {1: 0x3, 2: 0xF, 4: 0x3F, 5: 0x3F, 6: 0x3F, 7: 0x3F}


def crc32_words(words):
    return zlib.crc32(b"".join((word & 0xFFFF_FFFF).to_bytes(4, "little") for word in words))


def header_check(op, address, length):
    return MARKER ^ ((op << 6) | address) ^ length


def make_header(op, address, length, check=None):
    if check is None:
        check = header_check(op, address, length)
    return (MARKER << 24) | ((op & 3) << 22) | ((address & 0x3F) << 16) | ((length & 0xFF) << 8) | (check & 0xFF)


def header_fields(word):
    return (word >> 22) & 3, (word >> 16) & 0x3F, (word >> 8) & 0xFF


def is_good_header(word):
    if (word >> 24) & 0xFF != MARKER:
        return False
    return (word & 0xFF) == (MARKER ^ ((word >> 16) & 0xFF) ^ ((word >> 8) & 0xFF))


def value_in_range(address, value):
    if 4 <= address <= 7:
        return value <= 63
    if address == 2:
        return value in WINDOW_RANGE
    return True


class ConfigUnit:
    def __init__(self):
        self.registers = dict(RESET_VALUES)
        self.pending = []

    def response(self, op, address, status, data=()):
        words = [(MARKER << 24) | (op << 22) | (address << 16) | (len(data) << 8) | status]
        words.extend(data)
        words.append(crc32_words(words))
        return words

    def packet(self, header, payload, crc):
        op, address, length = header_fields(header)
        span = range(address, address + length)
        if crc32_words([header] + payload) != crc:
            return self.response(op, address, BAD_CRC)
        if op not in (OP_READ, OP_WRITE):
            return self.response(op, address, BAD_OP)
        if address + length > REGISTER_COUNT:
            return self.response(op, address, BAD_ADDRESS)
        if op == OP_READ:
            return self.response(op, address, OK, [self.registers[register] for register in span])
        if any(register in READ_ONLY_REGISTERS for register in span):
            return self.response(op, address, READ_ONLY)
        if not all(value_in_range(register, value) for register, value in zip(span, payload)):
            return self.response(op, address, BAD_VALUE)
        for register, value in zip(span, payload):
            self.registers[register] = value & WRITE_MASKS[register]
        return self.response(op, address, OK)

    # a packet cut off at the end of the words stays pending for the next call
    def process(self, words):
        responses = []
        for word in words:
            word &= 0xFFFF_FFFF
            if not self.pending:
                if not is_good_header(word):
                    continue
                op, address, length = header_fields(word)
                if length == 0 or length > MAX_LENGTH:
                    responses.extend(self.response(op, address, BAD_LENGTH))
                    continue
                self.pending = [word]
                continue
            self.pending.append(word)
            op, address, length = header_fields(self.pending[0])
            payload_count = length if op == OP_WRITE else 0
            if len(self.pending) == payload_count + 2:
                header, *payload, crc = self.pending
                self.pending = []
                responses.extend(self.packet(header, payload, crc))
        return responses


# case files

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_stream(path):
    return [(value >> 64 & 1 == 1, value & ((1 << 64) - 1)) for value in read_hex(path)]


WRITE_FIELDS = 2 + 2 * BANKS


# writes.hex: per WINDOW write the bench's line and the value, then the line from which
# each bank's estimator windows take it and the line from which its ramps take it
def read_window_plan(path, window):
    values = read_hex(path) if Path(path).exists() else []
    if len(values) % WRITE_FIELDS:
        raise ValueError(f"{path}: {len(values)} values, not a multiple of {WRITE_FIELDS}")
    estimator = [[(0, window)] for _ in range(BANKS)]
    ramp = [[(0, window)] for _ in range(BANKS)]
    for start in range(0, len(values), WRITE_FIELDS):
        _, value, *lines = values[start:start + WRITE_FIELDS]
        for bank in range(BANKS):
            estimator[bank].append((lines[bank], value))
            ramp[bank].append((lines[BANKS + bank], value))
    return WindowPlan(tuple(estimator), tuple(ramp))


def check_case(directory, taps):
    directory = Path(directory)
    params = read_hex(directory / "params.hex")
    lines, *skews, window, case_taps, segment_count, word_count = params
    if case_taps != taps:
        raise ValueError(f"{directory.name}: generated for TAPS {case_taps}, checked with {taps}")
    streams = [read_stream(directory / f"bank{bank}.hex") for bank in range(BANKS)]
    if any(len(stream) != lines for stream in streams):
        raise ValueError(f"{directory.name}: stream lengths {[len(s) for s in streams]}, params say {lines}")
    segments = Datapath(taps, read_window_plan(directory / "writes.hex", window)).run(streams)
    words = [word for segment in segments for word in segment]
    starts = [sum(len(earlier) for earlier in segments[:number]) for number in range(len(segments))]
    mismatches = []
    if len(segments) != segment_count or read_hex(directory / "segments.hex") != starts:
        mismatches.append("segments differ")
    if len(words) != word_count or read_hex(directory / "expect.hex") != words:
        mismatches.append("expected words differ")
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Recompute a case's expected output from its bank streams.")
    parser.add_argument("cases", nargs="+", type=Path)
    parser.add_argument("--taps", type=int)
    arguments = parser.parse_args()
    taps = check_taps(arguments.taps) if arguments.taps is not None else package_taps()
    failed = False
    for directory in arguments.cases:
        try:
            mismatches = check_case(directory, taps)
        except (OSError, ValueError) as error:
            mismatches = [str(error)]
        print(f"{directory}: {'; '.join(mismatches) if mismatches else 'matches'}")
        failed |= bool(mismatches)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
