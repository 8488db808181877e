"""Bit-exact reference model of the Diabase-MLSE detector."""

import argparse
import os
import re
import sys
from collections import namedtuple

QUARTER_SINE = (
    0, 2, 3, 5, 6, 8, 9, 11, 12, 14, 16, 17, 19, 20, 22, 23,
    24, 26, 27, 29, 30, 32, 33, 34, 36, 37, 38, 39, 41, 42, 43, 44,
    45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55, 56, 56, 57, 58, 59,
    59, 60, 60, 61, 61, 62, 62, 62, 63, 63, 63, 64, 64, 64, 64, 64,
    64,
)

DEFAULT_WIN_LEN = 28
WARM_UP = 4
TAIL = 4
BEAT_SYMBOLS = 10
METRIC_MASK = 4095
PHASE_MASK = 1023

# per-axis (neg, outer) codes for the unit levels -3, -1, +1, +3
AXIS_CODE = {-3: 0b11, -1: 0b10, 1: 0b00, 3: 0b01}
AXIS_LEVEL = {code: level for level, code in AXIS_CODE.items()}


class Config(namedtuple("Config", "isi_i isi_q gain")):
    """One configuration set; isi taps signed, gain 8 bits."""

    def word(self):
        return ((self.gain & 255) << 16) | ((self.isi_q & 255) << 8) | (self.isi_i & 255)

    @classmethod
    def from_word(cls, word):
        return cls(signed(word & 255, 8), signed((word >> 8) & 255, 8), (word >> 16) & 255)


DEFAULT_CONFIG = Config(isi_i=0, isi_q=0, gain=4)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def package_win_len(repo_root):
    """WIN_LEN from the RTL package, or the planned length if the package is absent."""
    path = os.path.join(repo_root, "rtl", "common", "mlse_pkg.sv")
    try:
        with open(path) as handle:
            match = re.search(r"\bWIN_LEN\s*=\s*(\d+)", handle.read())
    except OSError:
        return DEFAULT_WIN_LEN
    return int(match.group(1)) if match else DEFAULT_WIN_LEN


def check_win_len(win_len):
    if win_len % 4 or not 24 <= win_len <= 32:
        raise ValueError("window length must be 24, 28 or 32, got %d" % win_len)
    return win_len - WARM_UP - TAIL


# sine table and rotation

def sin8(angle):
    angle &= 255
    m = angle & 63
    quadrant = angle >> 6
    if quadrant == 0:
        return QUARTER_SINE[m]
    if quadrant == 1:
        return QUARTER_SINE[64 - m]
    if quadrant == 2:
        return -QUARTER_SINE[m]
    return -QUARTER_SINE[64 - m]


def cos8(angle):
    return sin8(angle + 64)


def derotate(sample_i, sample_q, angle):
    """Rotate by -angle*2pi/256 with round half up; no saturation."""
    c = cos8(angle)
    s = sin8(angle)
    y_i = (sample_i * c + sample_q * s + 32) >> 6
    y_q = (sample_q * c - sample_i * s + 32) >> 6
    return y_i, y_q


def saturate(value, low=-32, high=31):
    return max(low, min(high, value))


def coarse_derotate(sample_i, sample_q, angle):
    y_i, y_q = derotate(sample_i, sample_q, angle)
    return saturate(y_i), saturate(y_q)


# decision codes

def decision(quadrant, point):
    """Gray decision {I_neg, I_outer, Q_neg, Q_outer} from quadrant and in-quadrant point."""
    return ((quadrant >> 1) << 3) | ((point >> 1) << 2) | ((quadrant & 1) << 1) | (point & 1)


def decision_levels(code):
    """Unit levels (I, Q) of a 4-bit decision."""
    return AXIS_LEVEL[code >> 2], AXIS_LEVEL[code & 3]


def levels_decision(level_i, level_q):
    return (AXIS_CODE[level_i] << 2) | AXIS_CODE[level_q]


# add-compare-select helpers

def modular_less(a, b):
    return ((a - b) & METRIC_MASK) >= 2048


def tournament(values):
    """Winner of four 12-bit metrics; ties keep the lower state."""
    w01 = 1 if modular_less(values[1], values[0]) else 0
    w23 = 3 if modular_less(values[3], values[2]) else 2
    return w23 if modular_less(values[w23], values[w01]) else w01


def slice_axis(z, negative):
    """Nearest level inside one half-axis: returns (distance, outer, decided unit level)."""
    sigma = -1 if negative else 1
    v = sigma * z
    outer = v > 64
    level = 96 if outer else 32
    distance = min(abs(v - level), 255)
    return distance, int(outer), sigma * (3 if outer else 1)


SymbolTrace = namedtuple("SymbolTrace", "word metric point phase lagged rotated branch_metric branch_phase")


def run_window(samples, config, debug=False, phase_lag=1):
    """Detect one window of L samples (each an (I, Q) pair of ints).

    Returns the K kept decisions, or with debug=True also the per-symbol
    decision words and survivor state after each symbol. Only phase_lag=1
    is the hardware; 0 and 2 let the tests show that the cases tell the
    lags apart.
    """
    win_len = len(samples)
    keep = check_win_len(win_len)
    shift = config.gain & 15
    isi_i = config.isi_i
    isi_q = config.isi_q

    metric = [0, 0, 0, 0]
    point = [0, 0, 0, 0]
    phase = [0, 0, 0, 0]
    lagged = [0, 0, 0, 0]
    older = [0, 0, 0, 0]
    words = []
    trace = []

    for sample_i, sample_q in samples:
        branch_metric = [[0] * 4 for _ in range(4)]
        branch_point = [[0] * 4 for _ in range(4)]
        branch_phase = [[0] * 4 for _ in range(4)]
        rotated = []

        # branch metrics and candidate phases
        for s in range(4):
            rotation = (phase, lagged, older)[phase_lag][s]
            y_i, y_q = derotate(sample_i, sample_q, rotation >> 2)
            rotated.append((y_i, y_q))
            a_i = (-1 if s & 2 else 1) * (3 if point[s] & 2 else 1)
            a_q = (-1 if s & 1 else 1) * (3 if point[s] & 1 else 1)
            z_i = 4 * y_i - (isi_i * a_i - isi_q * a_q)
            z_q = 4 * y_q - (isi_i * a_q + isi_q * a_i)
            assert -1024 <= z_i < 1024 and -1024 <= z_q < 1024
            for t in range(4):
                dist_i, outer_i, d_i = slice_axis(z_i, t & 2)
                dist_q, outer_q, d_q = slice_axis(z_q, t & 1)
                error = z_q * d_i - z_i * d_q
                assert -8192 <= error < 8192
                branch_metric[s][t] = dist_i + dist_q
                branch_point[s][t] = (outer_i << 1) | outer_q
                branch_phase[s][t] = (phase[s] + ((error >> shift) & PHASE_MASK)) & PHASE_MASK

        # add-compare-select
        new_metric = [0] * 4
        new_point = [0] * 4
        new_phase = [0] * 4
        new_lagged = [0] * 4
        new_older = [0] * 4
        word = 0
        for t in range(4):
            candidates = [(metric[s] + branch_metric[s][t]) & METRIC_MASK for s in range(4)]
            winner = tournament(candidates)
            new_metric[t] = candidates[winner]
            new_point[t] = branch_point[winner][t]
            new_phase[t] = branch_phase[winner][t]
            new_lagged[t] = phase[winner]
            new_older[t] = lagged[winner]
            word |= ((winner << 2) | new_point[t]) << (4 * t)
        metric, point, phase, lagged, older = new_metric, new_point, new_phase, new_lagged, new_older
        words.append(word)
        if debug:
            trace.append(SymbolTrace(word, tuple(metric), tuple(point), tuple(phase), tuple(lagged),
                                     tuple(rotated), tuple(map(tuple, branch_metric)),
                                     tuple(map(tuple, branch_phase))))

    # traceback from the best end state
    decisions = [0] * win_len
    state = tournament(metric)
    for j in range(win_len - 1, WARM_UP - 1, -1):
        entry = (words[j] >> (4 * state)) & 15
        decisions[j] = decision(state, entry & 3)
        state = entry >> 2
    kept = decisions[WARM_UP:WARM_UP + keep]
    if debug:
        return kept, trace
    return kept


# stream level

def derotate_beats(beats):
    """Coarse stage: beats are (phase, [(I, Q)] * 10); returns the derotated stream."""
    stream = []
    for angle, symbols in beats:
        for sample_i, sample_q in symbols:
            stream.append(coarse_derotate(sample_i, sample_q, angle))
    return stream


def window_samples(stream, window, win_len):
    keep = check_win_len(win_len)
    first = keep * window - WARM_UP
    samples = []
    for n in range(first, first + win_len):
        if n < 0:
            samples.append((0, 0))
        elif n < len(stream):
            samples.append(stream[n])
        else:
            raise IndexError("window %d needs stream symbol %d" % (window, n))
    return samples


def complete_pairs(num_symbols, win_len):
    """Pairs whose windows lie wholly inside a stream of num_symbols."""
    keep = check_win_len(win_len)
    if num_symbols < 2 * keep + TAIL:
        return 0
    return (num_symbols - 2 * keep - TAIL) // (2 * keep) + 1


def detect_pairs(stream, configs, win_len, num_pairs=None):
    """Decisions of pairs 0..num_pairs-1; configs is one Config or a list per pair."""
    if num_pairs is None:
        num_pairs = complete_pairs(len(stream), win_len)
    decisions = []
    for pair in range(num_pairs):
        config = configs[pair] if isinstance(configs, list) else configs
        for window in (2 * pair, 2 * pair + 1):
            decisions.extend(run_window(window_samples(stream, window, win_len), config))
    return decisions


def detect_beats(beats, configs, win_len):
    """Output beats (40-bit out_dec words) for an input beat list."""
    stream = derotate_beats(beats)
    decisions = detect_pairs(stream, configs, win_len)
    return pack_decision_beats(decisions)


def pack_decision_beats(decisions):
    """Whole beats of ten decisions; a trailing partial beat is not output."""
    beats = []
    for start in range(0, len(decisions) - BEAT_SYMBOLS + 1, BEAT_SYMBOLS):
        word = 0
        for i, code in enumerate(decisions[start:start + BEAT_SYMBOLS]):
            word |= code << (4 * i)
        beats.append(word)
    return beats


# port packing

def pack_input_beat(angle, symbols):
    """{in_phase[7:0], in_q[59:0], in_i[59:0]} as one 128-bit integer."""
    word_i = 0
    word_q = 0
    for index, (sample_i, sample_q) in enumerate(symbols):
        word_i |= (sample_i & 63) << (6 * index)
        word_q |= (sample_q & 63) << (6 * index)
    return ((angle & 255) << 120) | (word_q << 60) | word_i


def unpack_input_beat(word):
    angle = (word >> 120) & 255
    symbols = []
    for index in range(BEAT_SYMBOLS):
        sample_i = signed(word >> (6 * index), 6)
        sample_q = signed(word >> (60 + 6 * index), 6)
        symbols.append((sample_i, sample_q))
    return angle, symbols


def pack_chunk(samples):
    """Four samples into win_data[47:0], each {Q[5:0], I[5:0]}."""
    word = 0
    for index, (sample_i, sample_q) in enumerate(samples):
        word |= (((sample_q & 63) << 6) | (sample_i & 63)) << (12 * index)
    return word


def unpack_chunk(word):
    return [(signed(word >> (12 * i), 6), signed(word >> (12 * i + 6), 6)) for i in range(4)]


def pack_decisions(decisions):
    word = 0
    for index, code in enumerate(decisions):
        word |= code << (4 * index)
    return word


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


# window trace for RTL debugging

def print_window_trace(samples, config, out=sys.stdout):
    kept, trace = run_window(samples, config, debug=True)
    out.write("config isi_i %d isi_q %d gain %d (shift %d)\n"
              % (config.isi_i, config.isi_q, config.gain, config.gain & 15))
    row = "%3s %3s %3s  %4s  %-19s  %-7s  %-19s  %s\n"
    out.write(row % ("j", "I", "Q", "word", "metric M", "point P", "phase F", "lagged G"))
    for j, ((sample_i, sample_q), step) in enumerate(zip(samples, trace)):
        out.write(row % (
            j, sample_i, sample_q, "%04x" % step.word,
            " ".join("%4d" % m for m in step.metric),
            " ".join("%d" % p for p in step.point),
            " ".join("%4d" % f for f in step.phase),
            " ".join("%4d" % g for g in step.lagged)))
    out.write("kept " + " ".join("%x" % code for code in kept) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the per-symbol trace of one window of a tile case.")
    parser.add_argument("case", help="tile case prefix, for example tests/cases/tile_nominal")
    parser.add_argument("window", type=int, help="window index in the case (pair*2 + slot)")
    parser.add_argument("--win-len", type=int, default=None)
    args = parser.parse_args(argv)

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    win_len = args.win_len or package_win_len(root)
    chunks_per_window = win_len // 4
    chunks = read_hex(args.case + ".chunks.hex")
    configs = read_hex(args.case + ".cfg.hex")
    pair, slot = divmod(args.window, 2)
    samples = []
    for chunk in range(chunks_per_window):
        samples.extend(unpack_chunk(chunks[pair * 2 * chunks_per_window + 2 * chunk + slot]))
    print_window_trace(samples, Config.from_word(configs[pair]))


if __name__ == "__main__":
    main()
