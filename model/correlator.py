# Correlator bank model

from dataclasses import dataclass, field

import numpy as np

BANDS = ("L1", "L2", "L5")
CODE_WIDTH = (10, 27, 13)
TAPS = 8
MASK32 = (1 << 32) - 1
COUNT_MASK = (1 << 14) - 1

COS_TABLE = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SIN_TABLE = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parity(value):
    return bin(value).count("1") & 1


def decode_samples(words, band):
    """Return the I and Q values (-3, -1, +1, +3) of one band."""
    words = np.asarray(words, dtype=np.int64)
    values = []
    for shift in (4 * band, 4 * band + 2):
        magnitude = (words >> shift) & 1
        sign = (words >> (shift + 1)) & 1
        values.append((1 + 2 * magnitude) * (1 - 2 * sign))
    return values


@dataclass
class ChannelSettings:
    sign_mode: int = 0
    prompt: int = 0
    car_rate: int = 0
    code_rate: int = 0
    offsets: list = field(default_factory=lambda: [0] * TAPS)
    a_init: int = 0
    b_init: int = 0
    a_taps: int = 0
    b_taps: int = 0
    code_len: int = 0
    a_len: int = 0
    a_start: int = 0
    b_start: int = 0
    count_start: int = 0
    count_a_start: int = 0
    code_frac_start: int = 0


class CodeGenerator:
    def __init__(self, width):
        self.width = width
        self.mask = (1 << width) - 1
        self.a = 0
        self.b = 0
        self.count = 0
        self.count_a = 0

    def load(self, a, b, count, count_a):
        self.a = a & self.mask
        self.b = b & self.mask
        self.count = count & COUNT_MASK
        self.count_a = count_a & COUNT_MASK

    def state(self):
        return self.a, self.b, self.count, self.count_a

    def chip(self):
        return ((self.a ^ self.b) >> (self.width - 1)) & 1

    def advance(self, settings):
        feedback_a = parity(self.a & settings.a_taps)
        feedback_b = parity(self.b & settings.b_taps)
        self.a = ((self.a << 1) | feedback_a) & self.mask
        self.b = ((self.b << 1) | feedback_b) & self.mask

        if self.count == settings.code_len:
            self.count = 0
            self.count_a = 0
            self.a = settings.a_init & self.mask
            self.b = settings.b_init & self.mask
        else:
            self.count = (self.count + 1) & COUNT_MASK
            if self.count_a == settings.a_len:
                self.count_a = 0
                self.a = settings.a_init & self.mask
            else:
                self.count_a = (self.count_a + 1) & COUNT_MASK


def saturating_sums(contributions):
    """Sum each row with 16-bit saturation after every addition."""
    sums = []
    for row in contributions:
        if row.size == 0:
            sums.append(0)
            continue

        # Take the plain sum when no partial sum leaves the 16-bit range
        partial = np.cumsum(row)
        if partial.max() <= 32767 and partial.min() >= -32768:
            sums.append(int(partial[-1]))
            continue

        total = 0
        for value in row.tolist():
            total = sat16(total + value)
        sums.append(total)
    return sums


@dataclass
class Snapshot:
    count: int
    fraction: int
    cycles: int
    phase: int


@dataclass
class Dump:
    taps: list
    subtract: bool
    snapshot: Snapshot


class Channel:
    def __init__(self, band):
        self.band = band
        self.generator = CodeGenerator(CODE_WIDTH[band])
        self.phase = 0
        self.cycles = 0
        self.fraction = 0
        self.history = [0, 0, 0, 0]
        self.before = [(0, 0)] * TAPS
        self.after = [(0, 0)] * TAPS
        self.running = False

    def start(self, settings):
        self.generator.load(settings.a_start, settings.b_start, settings.count_start, settings.count_a_start)
        self.fraction = settings.code_frac_start & MASK32
        self.phase = 0
        self.cycles = 0
        self.history = [0, 0, 0, 0]
        self.before = [(0, 0)] * TAPS
        self.after = [(0, 0)] * TAPS
        self.running = True

    def snapshot(self):
        return Snapshot(self.generator.count, self.fraction, self.cycles, self.phase)

    def dump(self, settings):
        """Form the holding registers and the sign of the epoch that ends."""
        prompt = settings.prompt
        if settings.sign_mode == 0:
            subtract = False
        elif settings.sign_mode == 1:
            subtract = True
        else:
            before_i, before_q = (value >> 6 for value in self.before[prompt])
            after_i, after_q = (value >> 6 for value in self.after[prompt])
            subtract = before_i * after_i + before_q * after_q < 0

        sign = -1 if subtract else 1
        taps = []
        for (before_i, before_q), (after_i, after_q) in zip(self.before, self.after):
            taps.append((sat16(before_i + sign * after_i), sat16(before_q + sign * after_q)))
        return Dump(taps, subtract, self.snapshot())

    def run(self, words, settings):
        """Correlate the samples from an accepted mark up to the next one."""
        length = len(words)
        index = np.arange(length, dtype=np.int64)
        sample_i, sample_q = decode_samples(words, self.band)

        # Wipe off the carrier
        carrier = self.phase + index * settings.car_rate
        octant = (carrier & MASK32) >> 29
        cos = COS_TABLE[octant]
        sin = SIN_TABLE[octant]
        mixed_i = sample_i * cos + sample_q * sin
        mixed_q = sample_q * cos - sample_i * sin

        # Count code advances before and in each sample
        code = self.fraction + index * settings.code_rate
        advances_before = code >> 32
        advances_after = (code + settings.code_rate) >> 32
        total = int(advances_after[-1]) if length else 0

        # Run the generator once per advance
        chips = list(reversed(self.history)) + [self.generator.chip()]
        counts = [self.generator.count]
        for _ in range(total):
            self.generator.advance(settings)
            chips.append(self.generator.chip())
            counts.append(self.generator.count)
        chip_values = 1 - 2 * np.array(chips, dtype=np.int64)

        # Pick each tap's chip from the history window
        top = (code & MASK32) >> 26
        contributions_i = []
        contributions_q = []
        for offset in settings.offsets:
            position = 2 - ((top - offset) >> 6)
            value = chip_values[advances_before + 4 - position]
            contributions_i.append(value * mixed_i)
            contributions_q.append(value * mixed_q)
        contributions = np.array(contributions_i + contributions_q)

        # Split at the advance that brings the prompt to a new code period
        split = length
        for advance, count in enumerate(counts[1:], start=1):
            if count == 2:
                split = int(np.searchsorted(advances_after, advance)) + 1
                break

        before = saturating_sums(contributions[:, :split])
        after = saturating_sums(contributions[:, split:])
        self.before = list(zip(before[:TAPS], before[TAPS:]))
        self.after = list(zip(after[:TAPS], after[TAPS:]))

        # Keep the state at the end of the run
        end_carrier = self.phase + length * settings.car_rate
        self.phase = end_carrier & MASK32
        self.cycles = (self.cycles + (end_carrier >> 32)) & MASK32
        self.fraction = (self.fraction + length * settings.code_rate) & MASK32
        self.history = [chips[-1 - position] for position in range(1, 5)]
