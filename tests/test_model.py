import dataclasses
import math
import random
import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import cpnc_model as model
import make_cases

TRAIN = model.TRAIN_WORD


def tone_word(c, s):
    return model.pack([c, -s, -c, s, c, -s, -c, s])


# filter

@pytest.mark.parametrize("taps", [2, 3, 4])
def test_zero_correction_passes_sample(taps):
    rng = random.Random(taps)
    for _ in range(500):
        neighbors = {offset: rng.randint(-128, 127) for offset in (-3, -1, 0, 1)}
        assert model.filter_sample(taps, 0, neighbors) == neighbors[0]


def test_coefficients_half_sample():
    # u = 0.5 sample (corr = -512): Lagrange weights times 1024, less the truncation of 1365 and 10923
    assert model.coefficients(2, -256) == {0: 768, 1: 256}
    assert model.coefficients(3, -512) == {-1: -128, 0: 768, 1: 384}
    assert model.coefficients(4, -512) == {-3: 15, -1: -224, 0: 896, 1: 336}


def test_coefficients_negative_offset():
    # u = -0.25 sample (corr = +256)
    assert model.coefficients(3, 256) == {-1: 160, 0: 960, 1: -96}


def test_filter_rounding_and_saturation():
    assert model.filter_sample(2, -512, {0: 3, 1: 4}) == 4
    assert model.filter_sample(2, -512, {0: -3, 1: -4}) == -3
    assert model.filter_sample(3, 511, {-1: 127, 0: 127, 1: -128}) == 127
    assert model.filter_sample(3, 511, {-1: -128, 0: -128, 1: 127}) == -128


def test_tone_removal_signs():
    assert [model.remove_tone(0, lane, 10, 3) for lane in range(8)] == [-10, 3, 10, -3] * 2
    assert model.remove_tone(-120, 0, 20, 0) == -128
    assert model.remove_tone(120, 2, 20, 0) == 127
    assert model.remove_tone(5, 0, 20, 7, enable=False) == 5


# estimator and interpolator

@pytest.mark.parametrize("degrees", range(-180, 180, 10))
def test_cordic_known_angles(degrees):
    x = round(5000 * math.cos(math.radians(degrees)))
    y = round(5000 * math.sin(math.radians(degrees)))
    expected = degrees / 360 * 65536
    difference = (model.cordic(x, y) - expected + 32768) % 65536 - 32768
    assert abs(difference) <= 8


def test_cordic_negative_x_half_turn():
    assert abs(model.cordic(-4000, 0) - 32768) <= 2


def test_window_estimate_from_tone_words():
    stream = [(True, TRAIN)] + [(True, tone_word(40, 0))] * 64 + [(True, tone_word(0, 30))] * 128
    found = model.estimates(stream, 6)
    assert sorted(found) == [64, 128, 192]
    first = found[64]
    assert (first.tone_c, first.tone_s) == (40, 0)
    assert min(first.phase, 65536 - first.phase) <= 4
    second = found[128]
    assert (second.tone_c, second.tone_s) == (0, 30)
    assert abs(second.phase - 16384) <= 8


def test_window_skips_invalid_and_restarts_at_training():
    words = [(True, tone_word(40, 0))] * 10 + [(True, TRAIN)]
    words += [(False, tone_word(0, 30))] * 5 + [(True, tone_word(0, 30))] * 64
    found = model.estimates(words, 6)
    assert list(found) == [len(words) - 1]
    assert (found[len(words) - 1].tone_c, found[len(words) - 1].tone_s) == (0, 30)


def test_window_takes_exponent_at_its_first_word():
    stream = [(True, TRAIN)] + [(True, tone_word(40, 0))] * 400
    # the first window starts at line 1 with n = 7, so a change at line 70 waits until line 129
    assert sorted(model.estimates(stream, ((0, 7), (70, 6)))) == [128, 192, 256, 320, 384]
    assert sorted(model.estimates(stream, ((0, 7), (129, 6)))) == [128, 192, 256, 320, 384]
    assert sorted(model.estimates(stream, ((0, 7), (130, 6)))) == [128, 256, 320, 384]
    assert sorted(model.estimates(stream, ((0, 6), (100, 7)))) == [64, 128, 256, 384]


def test_window_schedule_rejects_bad_exponents_and_order():
    with pytest.raises(ValueError, match="outside 6 to 10"):
        model.window_schedule(((0, 7), (50, 5)))
    with pytest.raises(ValueError, match="line order"):
        model.window_schedule(((0, 7), (50, 6), (50, 7)))
    with pytest.raises(ValueError, match="line 0"):
        model.window_schedule(((10, 7),))


def test_timing_error():
    assert [model.timing_error([100 + 4096 * i for i in range(4)], b) for b in range(4)] == [0] * 4
    phases = [0, 4096 + 400, 8192, 12288]
    assert [model.timing_error(phases, b) for b in range(4)] == [-25, 75, -25, -25]
    wrapped = [65500, 4096 + 10, 8192 - 36, 12288 - 36]
    # u = 0, 46, 0, 0 and m = 11
    assert [model.timing_error(wrapped, b) for b in range(4)] == [-3, 8, -3, -3]
    assert model.timing_error([0, None, 0, 0], 0) == 0
    same = [20000] * 4
    assert [model.timing_error(same, b) for b in range(4)] == [511, 511, -512, -512]


def test_ramp():
    ramp = model.Ramp(e_prev=0, e_new=100, window=6)
    assert ramp.correction(0) == 0
    ramp.index = 32
    assert ramp.correction(0) == 50
    ramp.index = 64
    assert ramp.correction(0) == 100
    ramp.index = 500
    assert ramp.correction(7) == 100
    falling = model.Ramp(e_prev=0, e_new=-100, window=6)
    assert falling.correction(1) == -1


# deskew and output

def test_neighbor_table():
    table = {}
    for lane in range(8):
        table[(0, lane, -1)] = (3, lane - 1, 0) if lane else (3, 7, -1)
        table[(0, lane, 1)] = (1, lane, 0)
        table[(0, lane, -3)] = (1, lane - 1, 0) if lane else (1, 7, -1)
        for bank in (1, 2):
            table[(bank, lane, -1)] = (bank - 1, lane, 0)
            table[(bank, lane, 1)] = (bank + 1, lane, 0)
            table[(bank, lane, -3)] = (bank + 1, lane - 1, 0) if lane else (bank + 1, 7, -1)
        table[(3, lane, -1)] = (2, lane, 0)
        table[(3, lane, 1)] = (0, lane + 1, 0) if lane < 7 else (0, 0, 1)
        table[(3, lane, -3)] = (0, lane, 0)
    for (bank, lane, offset), source in table.items():
        assert model.neighbor_source(bank, lane, offset) == source


def test_output_packing():
    samples = [[model.signed8(16 * bank + lane) for lane in range(8)] for bank in range(4)]
    word = model.pack_output(samples)
    for j in range(32):
        assert (word >> (8 * j)) & 0xFF == 16 * (j % 4) + j // 4


def constant_streams(words, before=3, after=200):
    streams = []
    for bank in range(4):
        stream = [(True, words[bank])] * before + [(True, TRAIN)] + [(True, words[bank])] * after
        streams.append(stream)
    return streams


def lane(word, j):
    return model.signed8(word >> (8 * j))


def test_datapath_training_word_passes_and_ramp_timing():
    words = [tone_word(20 + 4 * b, 10 - 3 * b) for b in range(4)]
    streams = constant_streams(words)
    output = model.Datapath(2, 6).run(streams)
    assert len(output) == 1 and len(output[0]) == 201
    segment = output[0]

    # training word and the first window pass unchanged
    assert [lane(segment[0], j) for j in range(32)] == [127] * 4 + [-128] * 4 + [127] * 4 + [-128] * 4 + \
        [127] * 4 + [-128] * 4 + [127] * 4 + [-128] * 4
    for entry in range(1, 65):
        assert [lane(segment[entry], j) for j in range(32)] == \
            [model.unpack(words[j % 4])[j // 4] for j in range(32)]

    # the window of entries 1 to 64 starts its ramp at entry 65
    found = [model.estimates(stream, 6)[67] for stream in streams]
    phases = [estimate.phase for estimate in found]
    errors = [model.timing_error(phases, b) for b in range(4)]
    assert all(errors)
    for bank in range(4):
        # lane 0 at the ramp's first word has corr = 0, so only the tone is removed
        expected = model.sat8(model.unpack(words[bank])[0] - found[bank].tone_c)
        assert lane(segment[65], bank) == expected

    # after the ramp the whole error is applied
    for bank in range(4):
        for lane_index in range(8):
            j = 4 * lane_index + bank
            x = model.unpack(words[bank])[lane_index]
            following = model.unpack(words[(bank + 1) % 4])[(lane_index + (bank == 3)) % 8]
            y = model.filter_sample(2, errors[bank], {0: x, 1: following})
            tone = model.tone_value(lane_index, found[bank].tone_c, found[bank].tone_s)
            assert lane(segment[150], j) == model.sat8(y - tone)


def test_ramp_shorter_than_its_window_holds_at_e_new():
    words = [tone_word(20 + 4 * b, 10 - 3 * b) for b in range(4)]
    streams = constant_streams(words, after=400)
    steady = model.WindowPlan.steady(7)
    lowered = model.WindowPlan(steady.estimator, (((0, 7), (100, 6)),) * 4)
    slow = model.Datapath(2, steady).run(streams)[0]
    fast = model.Datapath(2, lowered).run(streams)[0]

    # windows of 128 words start ramps at entries 129 and 257; the second ramp starts
    # at e_prev = e_new, so from entry 129 + 64 on the lowered ramp holds e_new
    assert slow[:129] == fast[:129]
    assert fast[129 + 32] != fast[129 + 64]
    assert all(fast[entry] == slow[300] for entry in range(129 + 64, 400))
    assert slow[129 + 64] != slow[300]


def test_datapath_invalid_word_reads_zero_and_drops_output():
    words = [tone_word(20, 5)] * 4
    streams = constant_streams(words, after=20)
    streams[2][10] = (False, 0x1234_5678_9ABC_DEF0)
    output = model.Datapath(3, 6).run(streams)[0]
    assert len(output) == 20


def test_segments_reject_misaligned_training():
    words = [tone_word(20, 5)] * 4
    streams = constant_streams(words, after=50)
    streams[1][30] = (True, TRAIN)
    with pytest.raises(ValueError, match="training words per bank differ"):
        model.find_segments(streams)
    for bank in range(4):
        streams[bank][30 + (bank == 3)] = (True, TRAIN)
    with pytest.raises(ValueError, match="not aligned"):
        model.find_segments(streams)


def test_package_taps(tmp_path):
    package = tmp_path / "pkg.sv"
    package.write_text("package p;\n  localparam int TAPS = 4;\nendpackage\n")
    assert model.package_taps(package) == 4
    package.write_text("package p;\n  localparam int TAPS = 5;\nendpackage\n")
    with pytest.raises(ValueError):
        model.package_taps(package)
    package.write_text("package p;\nendpackage\n")
    with pytest.raises(ValueError):
        model.package_taps(package)


# configuration

def test_crc_matches_zlib():
    assert zlib.crc32(b"123456789") == 0xCBF43926
    words = [0x1234_5678, 0xA540_0141]
    assert model.crc32_words(words) == zlib.crc32(bytes([0x78, 0x56, 0x34, 0x12, 0x41, 0x01, 0x40, 0xA5]))


def test_header_check():
    header = model.make_header(model.OP_READ, 0, 1)
    assert header == 0xA540_01E4
    assert model.is_good_header(header)
    assert not model.is_good_header(header ^ 0x0100)
    assert not model.is_good_header(header ^ 0x1000_0000)


def statuses(words):
    return make_cases.response_statuses(words)


def test_read_reset_values():
    unit = model.ConfigUnit()
    response = unit.process(make_cases.read_request(0, 3))
    assert response[:4] == [0xA540_0300, 0x4350_4E43, 0x3, 0x6]
    assert response[4] == model.crc32_words(response[:4])


def test_flipped_bit_gives_bad_crc():
    unit = model.ConfigUnit()
    request = make_cases.write_request(4, [9])
    request[1] ^= 0x10
    response = unit.process(request)
    assert statuses(response) == [model.BAD_CRC]
    assert response[0] == 0xA584_0001
    assert unit.registers[4] == 0


def test_check_order_and_values():
    unit = model.ConfigUnit()
    assert statuses(unit.process(make_cases.read_request(63, 16, op=0, crc_error=True))) == [model.BAD_CRC]
    assert statuses(unit.process(make_cases.read_request(63, 16, op=3))) == [model.BAD_OP]
    assert statuses(unit.process(make_cases.read_request(12, 5))) == [model.BAD_ADDRESS]
    assert statuses(unit.process(make_cases.write_request(7, [100, 0]))) == [model.READ_ONLY]
    assert statuses(unit.process(make_cases.write_request(4, [64]))) == [model.BAD_VALUE]
    assert statuses(unit.process(make_cases.write_request(2, [5]))) == [model.BAD_VALUE]
    assert statuses(unit.process(make_cases.write_request(2, [11]))) == [model.BAD_VALUE]
    assert statuses(unit.process(make_cases.write_request(4, [1, 2, 64, 3]))) == [model.BAD_VALUE]
    assert [unit.registers[address] for address in range(8)] == [0x4350_4E43, 3, 6, 0, 0, 0, 0, 0]
    assert statuses(unit.process(make_cases.write_request(1, [0xFFFF_FFFC, 10]))) == [model.OK]
    assert (unit.registers[1], unit.registers[2]) == (0, 10)


def test_bad_length_and_hunting():
    unit = model.ConfigUnit()
    words = [0x0000_0000, 0xA500_0000]
    words += make_cases.read_request(0, 0)
    words += make_cases.write_request(0, [0x11] * 17)
    words += make_cases.read_request(2, 1)
    response = unit.process(words)
    assert statuses(response) == [model.BAD_LENGTH, model.BAD_LENGTH, model.OK]
    assert response[0] == 0xA540_0006
    assert response[-2] == 6


def test_truncated_packet_loses_only_overlapped_packets():
    unit = model.ConfigUnit()
    words = make_cases.write_request(4, [1, 2, 3])[:2]
    words += make_cases.read_request(0, 1) + make_cases.read_request(2, 1)
    words += make_cases.read_request(0, 1)
    assert statuses(unit.process(words)) == [model.BAD_CRC, model.OK]
    assert unit.registers[4] == 0


def test_packet_split_across_calls():
    unit = model.ConfigUnit()
    request = make_cases.write_request(5, [7, 8])
    assert unit.process(request[:2]) == []
    assert statuses(unit.process(request[2:])) == [model.OK]
    assert (unit.registers[5], unit.registers[6]) == (7, 8)


# generator

def test_generator_rejects_stray_training_word():
    stimulus = make_cases.Stimulus(lines=200, skews=(0, 1, 2, 3), training=(20,), samples=make_cases.wrap_samples)
    streams = make_cases.build_streams(stimulus)
    make_cases.check_streams(streams, stimulus)
    streams[2][90] = (True, TRAIN)
    with pytest.raises(ValueError, match="bank 2: .*unexpected \\[90\\]"):
        make_cases.check_streams(streams, stimulus)


def test_generator_rejects_missing_training_word():
    stimulus = make_cases.Stimulus(lines=200, skews=(0, 1, 2, 3), training=(20,), samples=make_cases.wrap_samples)
    streams = make_cases.build_streams(stimulus)
    streams[1][21] = (False, TRAIN)
    with pytest.raises(ValueError, match="bank 1: .*missing \\[21\\]"):
        make_cases.check_streams(streams, stimulus)


def test_generator_breaks_accidental_training_pattern():
    def samples(cycle, bank):
        return [127, -128] * 4 if cycle == 50 else [1] * 8
    stimulus = make_cases.Stimulus(lines=100, skews=(0, 0, 0, 0), training=(10,), samples=samples)
    streams = make_cases.build_streams(stimulus)
    make_cases.check_streams(streams, stimulus)
    assert streams[0][50] == (True, TRAIN ^ 1)


def test_generator_rejects_window_write_near_a_boundary(tmp_path):
    stimulus = make_cases.STREAM_CASES["window"]
    # bank 3's window from line 485 would take the value or not by a cycle of the bench's timing
    near = dataclasses.replace(stimulus, window_writes=((490, 6),))
    with pytest.raises(ValueError, match="bank 3: a window starts at line 485, less than 20 lines"):
        make_cases.write_stream_case(tmp_path / "near", near, 3)
    close = dataclasses.replace(stimulus, window_writes=((513, 6), (600, 7)))
    with pytest.raises(ValueError, match="less than 200 lines apart"):
        make_cases.write_stream_case(tmp_path / "close", close, 3)


def test_config_case_rejects_wrong_intent(monkeypatch):
    original = make_cases.config_requests

    def wrong():
        words, expected = original()
        return words, expected[:-1] + [model.BAD_CRC]
    monkeypatch.setattr(make_cases, "config_requests", wrong)
    with pytest.raises(ValueError, match="statuses"):
        make_cases.write_config_case(Path("unused"))


# committed vectors

def test_committed_cases_are_current(tmp_path):
    cases = model.REPOSITORY / "tests" / "cases"
    taps = model.package_taps()
    for name, stimulus in make_cases.STREAM_CASES.items():
        make_cases.write_stream_case(tmp_path / name, stimulus, taps)
    make_cases.write_config_case(tmp_path / "config")
    for directory in sorted(tmp_path.iterdir()):
        for generated in sorted(directory.iterdir()):
            committed = cases / directory.name / generated.name
            assert committed.exists(), f"{committed} is missing"
            assert committed.read_bytes() == generated.read_bytes(), \
                f"{committed} differs from the generator's output: run model/make_cases.py"


# phase bits and first CORDIC step of every bank's windows in the named committed cases
def window_spread(names):
    bits = [[set() for _ in range(16)] for _ in range(4)]
    steps = [set() for _ in range(4)]
    for name in names:
        case = model.REPOSITORY / "tests" / "cases" / name
        plan = model.read_window_plan(case / "writes.hex", model.read_hex(case / "params.hex")[5])
        for bank in range(4):
            stream = model.read_stream(case / f"bank{bank}.hex")
            for window in model.windows(stream, plan.estimator[bank]):
                x = model.wrap16(window.sum_c >> (window.window - 4))
                y = model.wrap16(window.sum_s >> (window.window - 4))
                phase = model.cordic(x, y)
                for bit in range(16):
                    bits[bank][bit].add(phase >> bit & 1)
                if x < 0:
                    steps[bank].add("negative x")
                    x, y = -x, -y
                first = x + y if y >= 0 else x - y
                size = "small" if first < 2048 else "large" if first >= 4096 else "middle"
                steps[bank].add(("up" if y >= 0 else "down", size))
    return bits, steps


def test_cases_spread_tone_phase_and_amplitude():
    bits, steps = window_spread(make_cases.STREAM_CASES)
    wanted = {"negative x", ("up", "small"), ("up", "large"), ("down", "small"), ("down", "large")}
    for bank in range(4):
        # bit 0 is always set: nine of the fourteen CORDIC angles are odd
        assert bits[bank][0] == {1}
        assert [bit for bit in range(1, 16) if bits[bank][bit] != {0, 1}] == [], f"bank {bank}"
        assert wanted <= steps[bank], f"bank {bank}"

    # one steady tone leaves most of them unreached
    bits, steps = window_spread(["workload"])
    assert any(bits[0][bit] != {0, 1} for bit in range(1, 16))
    assert not wanted <= steps[0]


@pytest.mark.parametrize("name", ["wrap", "workload", "dark", "spread", "window"])
def test_case_files_read_back(name):
    case = model.REPOSITORY / "tests" / "cases" / name
    assert model.check_case(case, model.package_taps()) == []


def test_window_case_needs_the_ramp_limit(monkeypatch):
    case = model.REPOSITORY / "tests" / "cases" / "window"
    plan = model.read_window_plan(case / "writes.hex", 7)
    assert [len(schedule) for schedule in plan.estimator + plan.ramp] == [3] * 8

    def unlimited(ramp, lane):
        t = 8 * ramp.index + lane
        return ramp.e_prev + (((ramp.e_new - ramp.e_prev) * t) >> (ramp.window + 3))
    monkeypatch.setattr(model.Ramp, "correction", unlimited)
    assert model.check_case(case, model.package_taps()) == ["expected words differ"]
