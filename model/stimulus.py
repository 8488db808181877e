"""Seeded 16QAM channel stimulus for the detector cases."""

import math
import random
from collections import namedtuple

from mlse_model import BEAT_SYMBOLS, levels_decision, saturate

UNIT = 8
LEVELS = (-3, -1, 1, 3)

Channel = namedtuple("Channel", "isi noise frequency phase phase_bias")
Channel.__doc__ = """isi: complex tap on the previous symbol, relative to one unit level.
noise: standard deviation per axis in sample units.
frequency: carrier offset in cycles per symbol.
phase: carrier phase at symbol 0 in radians.
phase_bias: error of the coarse estimate in radians."""

Stimulus = namedtuple("Stimulus", "beats sent")


class Gaussian:
    """Box-Muller on random.random(), whose sequence is stable across Python versions."""

    def __init__(self, rng):
        self.rng = rng
        self.spare = None

    def __call__(self):
        if self.spare is not None:
            value, self.spare = self.spare, None
            return value
        radius = math.sqrt(-2.0 * math.log(1.0 - self.rng.random()))
        angle = 2.0 * math.pi * self.rng.random()
        self.spare = radius * math.sin(angle)
        return radius * math.cos(angle)


def quantize(value):
    return saturate(math.floor(value + 0.5))


def coarse_phase(angle):
    return math.floor(angle * 256.0 / (2.0 * math.pi) + 0.5) & 255


def make_stimulus(seed, num_beats, channel):
    """Input beats (in_phase, ten (I, Q) samples) and the sent decisions."""
    rng = random.Random(seed)
    gauss = Gaussian(rng)
    previous = 0j
    beats = []
    sent = []
    for beat in range(num_beats):
        # the estimate is taken at the middle of the beat
        middle = BEAT_SYMBOLS * beat + (BEAT_SYMBOLS - 1) / 2.0
        estimate = channel.phase + 2.0 * math.pi * channel.frequency * middle + channel.phase_bias
        samples = []
        for index in range(BEAT_SYMBOLS):
            n = BEAT_SYMBOLS * beat + index
            level_i = LEVELS[rng.randrange(4)]
            level_q = LEVELS[rng.randrange(4)]
            symbol = complex(level_i, level_q)
            sent.append(levels_decision(level_i, level_q))

            carrier = channel.phase + 2.0 * math.pi * channel.frequency * n
            received = UNIT * (symbol + channel.isi * previous) * complex(math.cos(carrier), math.sin(carrier))
            received += complex(channel.noise * gauss(), channel.noise * gauss())
            samples.append((quantize(received.real), quantize(received.imag)))
            previous = symbol
        beats.append((coarse_phase(estimate), samples))
    return Stimulus(beats, sent)


def erase_symbols(stimulus, period, positions):
    """The stimulus with a zero sample at every stream symbol n whose n mod period is in positions."""
    beats = []
    for beat, (angle, samples) in enumerate(stimulus.beats):
        kept = [(0, 0) if (BEAT_SYMBOLS * beat + index) % period in positions else sample
                for index, sample in enumerate(samples)]
        beats.append((angle, kept))
    return Stimulus(beats, stimulus.sent)
