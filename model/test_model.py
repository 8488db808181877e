"""Checks of the reference model against hand-worked values."""

import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from mlse_model import (
    DEFAULT_CONFIG, QUARTER_SINE, Config, coarse_derotate, cos8, decision, decision_levels,
    derotate, detect_beats, detect_pairs, levels_decision, modular_less, pack_chunk,
    pack_decisions, pack_input_beat, package_win_len, read_hex, run_window, sin8, tournament,
    unpack_chunk, unpack_input_beat, window_samples,
)
from stimulus import LEVELS


def test_sine_table():
    for m in range(65):
        assert QUARTER_SINE[m] == math.floor(64 * math.sin(math.pi / 2 * m / 64) + 0.5)
    assert [sin8(n) for n in (0, 1, 21, 32, 64, 96, 128, 160, 192, 200, 255)] == \
        [0, 2, 32, 45, 64, 45, 0, -45, -64, -63, -2]
    assert [cos8(n) for n in (0, 1, 64, 128, 192)] == [64, 64, 0, -64, 0]


def test_round_half_up():
    # angle 21: S = 32, C = 56, so a unit sample lands on a half
    assert derotate(0, 1, 21) == (1, 1)
    assert derotate(0, -1, 21) == (0, -1)
    assert derotate(1, 0, 16) == (1, 0)
    assert derotate(31, 0, 1) == (31, -1)
    assert derotate(-20, 13, 0) == (-20, 13)


def test_coarse_saturation():
    # angle 32 gives 44.1 and -44.5 before the 6-bit limit
    assert derotate(31, 31, 32) == (44, 0)
    assert coarse_derotate(31, 31, 32) == (31, 0)
    assert derotate(-32, -32, 32) == (-45, 0)
    assert coarse_derotate(-32, -32, 32) == (-32, 0)


def test_decision_code():
    assert decision(0b10, 0b01) == 0b1001
    assert decision_levels(0b1001) == (-1, 3)
    assert [levels_decision(level, 1) >> 2 for level in (-3, -1, 1, 3)] == [0b11, 0b10, 0b00, 0b01]


def test_tournament_ties():
    assert tournament([5, 5, 5, 5]) == 0
    assert tournament([7, 5, 5, 9]) == 1
    assert tournament([9, 9, 3, 3]) == 2
    assert tournament([9, 9, 9, 3]) == 3
    # 4095 is just below 0 modulo 4096
    assert tournament([4095, 0, 100, 100]) == 0
    assert modular_less(0, 2047)
    assert not modular_less(2047, 0)
    # exactly half the range apart, either side counts as less
    assert modular_less(0, 2048) and modular_less(2048, 0)


def test_config_word():
    assert Config(6, -3, 3).word() == 0x03FD06
    assert Config.from_word(0x0F7F80) == Config(-128, 127, 15)
    assert DEFAULT_CONFIG.word() == 0x040000


def test_packing():
    rng = random.Random(5)
    symbols = [(rng.randint(-32, 31), rng.randint(-32, 31)) for _ in range(10)]
    assert unpack_input_beat(pack_input_beat(0xA5, symbols)) == (0xA5, symbols)
    assert pack_input_beat(0x80, [(1, -1)] + [(0, 0)] * 9) == (0x80 << 120) | (0x3F << 60) | 1
    assert pack_chunk([(1, -1), (0, 0), (0, 0), (-32, 31)]) == 0x7E0_000_000_FC1
    assert unpack_chunk(0x7E0_000_000_FC1) == [(1, -1), (0, 0), (0, 0), (-32, 31)]


def test_window_cut():
    stream = [(n % 32, 0) for n in range(200)]
    first = window_samples(stream, 0, 28)
    assert first[:4] == [(0, 0)] * 4
    assert first[4] == (0, 0) and first[5] == (1, 0)
    assert window_samples(stream, 1, 28)[0] == (16, 0)
    assert window_samples(stream, 1, 24)[0] == (12, 0)


def clean_stream(seed, count, isi_i=0, isi_q=0):
    rng = random.Random(seed)
    sent = []
    stream = []
    previous = (0, 0)
    for _ in range(count):
        level_i = rng.choice(LEVELS)
        level_q = rng.choice(LEVELS)
        # isi taps divisible by 4 keep the channel exact in sample units
        y_i = 8 * level_i + (isi_i * previous[0] - isi_q * previous[1]) // 4
        y_q = 8 * level_q + (isi_i * previous[1] + isi_q * previous[0]) // 4
        stream.append((y_i, y_q))
        sent.append(levels_decision(level_i, level_q))
        previous = (level_i, level_q)
    return stream, sent


def test_clean_window_decodes_exactly():
    for win_len in (24, 28, 32):
        keep = win_len - 8
        stream, sent = clean_stream(win_len, 2 * keep * 6 + 8)
        assert detect_pairs(stream, DEFAULT_CONFIG, win_len, 6) == sent[:2 * keep * 6]
        stream, sent = clean_stream(win_len + 1, 2 * keep * 6 + 8, 4, -4)
        assert detect_pairs(stream, Config(4, -4, 3), win_len, 6) == sent[:2 * keep * 6]


def test_phase_one_symbol_late():
    samples = [(8, 9), (9, 8), (31, 0)] + [(8, 8)] * 25
    kept, trace = run_window(samples, Config(0, 0, 0), debug=True)

    # symbol 0: e = 4, 68, -68, -4 for the four targets, all from state 0
    assert trace[0].phase == (4, 68, 956, 1020)
    assert trace[0].metric == (4, 68, 68, 132)
    assert trace[0].word == 0

    # symbol 1 still rotates by 0, and e = -4 brings state 0 back to 0
    assert trace[1].phase[0] == 0
    assert trace[1].lagged[0] == 4

    # symbol 2 rotates state 0 by angle 1: (31, 0) becomes (31, -1), z = (124, -4)
    assert trace[2].rotated[0] == (31, -1)
    assert trace[2].branch_metric[0][0] == 28 + 36

    # the phase is produced once per symbol and used two symbols later
    for j in range(1, len(trace)):
        for t in range(4):
            predecessor = (trace[j].word >> (4 * t + 2)) & 3
            assert trace[j].lagged[t] == trace[j - 1].phase[predecessor]


def test_drift_case_tells_phase_lags_apart():
    win_len = 28
    pairs = gen_cases.stream_pairs(12, 24, gen_cases.DRIFT_CHANNEL, gen_cases.DRIFT_SETS, (0,), win_len)
    differ = {0: 0, 2: 0}
    for samples_a, samples_b, config in pairs:
        for samples in (samples_a, samples_b):
            right = run_window(samples, config)
            for lag in differ:
                differ[lag] += sum(1 for a, b in zip(right, run_window(samples, config, phase_lag=lag)) if a != b)
    assert differ[0] > 0 and differ[2] > 0


CASES = os.path.join(gen_cases.REPO_ROOT, "tests", "cases")


def test_top_files_read_back():
    win_len = package_win_len(gen_cases.REPO_ROOT)
    beats = [unpack_input_beat(word) for word in read_hex(os.path.join(CASES, "drift.in.hex"))]
    sets = read_hex(os.path.join(CASES, "drift.cfg.hex"))
    lengths = read_hex(os.path.join(CASES, "drift.len.hex"))
    assert lengths[0] == len(beats)
    for index, word in enumerate(sets):
        expected = read_hex(os.path.join(CASES, "drift.out%d.hex" % index))
        assert len(expected) == lengths[1]
        assert detect_beats(beats, Config.from_word(word), win_len) == expected


def test_tile_files_read_back():
    win_len = package_win_len(gen_cases.REPO_ROOT)
    chunks = read_hex(os.path.join(CASES, "tile_corner.chunks.hex"))
    configs = read_hex(os.path.join(CASES, "tile_corner.cfg.hex"))
    windows = read_hex(os.path.join(CASES, "tile_corner.dec.hex"))
    assert read_hex(os.path.join(CASES, "tile_corner.len.hex")) == [len(configs)]
    assert len(chunks) == len(configs) * win_len // 2
    for window, expected in enumerate(windows):
        pair, slot = divmod(window, 2)
        samples = []
        for chunk in range(win_len // 4):
            samples.extend(unpack_chunk(chunks[pair * win_len // 2 + 2 * chunk + slot]))
        assert pack_decisions(run_window(samples, Config.from_word(configs[pair]))) == expected


def test_cases_up_to_date():
    assert gen_cases.main(["--check"]) == 0


def run_all():
    passed = 0
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
                print("PASS %s" % name)
            except Exception as error:
                failed += 1
                line = traceback.extract_tb(error.__traceback__)[-1].lineno
                print("FAIL %s: %s at line %d %s" % (name, type(error).__name__, line, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_all())
