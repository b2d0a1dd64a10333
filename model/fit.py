# Multipath fit

from dataclasses import dataclass, field

import numpy as np

from correlator import TAPS, sat16, to_signed

BAND_STEP = (1, 1, 10)
TABLE_POINTS = 257
TABLE_PEAK = 128
ITERATIONS = 4
RAYS = 3

# Search score: power over the reference energy, in fixed point
ENERGY_FLOOR = 1 << 28
ENERGY_SHIFT = 10
SCORE_SHIFT = 11
SCORE_MAX = (1 << 24) - 1


def clamp_window(value, largest):
    return min(max(value & ~3, 4), largest)


@dataclass
class FitSettings:
    los_start: int = 0
    w1_los: int = 4
    refl_start: int = 1
    w1_refl: int = 4
    wn: int = 4
    refl_count: int = 0

    @classmethod
    def from_registers(cls, win_los, win_refl, win_track):
        return cls(
            los_start=to_signed(win_los, 8),
            w1_los=clamp_window((win_los >> 16) & 0xFF, 128),
            refl_start=max(1, win_refl & 0xFF),
            w1_refl=clamp_window((win_refl >> 16) & 0xFF, 112),
            wn=clamp_window(win_track & 0xFF, 16),
            refl_count=min(2, (win_track >> 8) & 3),
        )


@dataclass
class FitResult:
    los_delay: list = field(default_factory=lambda: [0, 0, 0])
    excess_delay: list = field(default_factory=lambda: [0, 0])
    amplitude: list = field(default_factory=lambda: [[(0, 0)] * RAYS for _ in range(3)])
    residual: list = field(default_factory=list)


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // denominator
    return quotient if numerator >= 0 else -quotient


class Fit:
    def __init__(self, shapes, offsets, tables, settings):
        self.offsets = [np.array(band_offsets, dtype=np.int64) for band_offsets in offsets]
        self.tables = [np.array(table, dtype=np.int64) for table in tables]
        self.settings = settings

        # Load the shapes and clear the models
        self.total = [[tuple(word) for word in band] for band in shapes]
        self.models = [[[(0, 0)] * TAPS for _ in range(3)] for _ in range(RAYS)]
        self.ray = [[(0, 0)] * TAPS for _ in range(3)]

    def references(self, band, delays):
        """Reference values for each candidate delay (rows) and tap (columns)."""
        delays = np.asarray(delays, dtype=np.int64)
        index = TABLE_PEAK + self.offsets[band][None, :] - BAND_STEP[band] * delays[:, None]
        valid = (index >= 0) & (index < TABLE_POINTS)
        return np.where(valid, self.tables[band][np.clip(index, 0, TABLE_POINTS - 1)], 0)

    def correlate(self, band, references):
        residual = np.array(self.ray[band], dtype=np.int64)
        return references @ residual[:, 0], references @ residual[:, 1]

    def scores(self, band, delays):
        references = self.references(band, delays)
        corr_i, corr_q = self.correlate(band, references)
        scaled_i = np.clip(np.sign(corr_i) * (np.abs(corr_i) >> 16), -32768, 32767)
        scaled_q = np.clip(np.sign(corr_q) * (np.abs(corr_q) >> 16), -32768, 32767)
        power = scaled_i * scaled_i + scaled_q * scaled_q
        energy = (references * references).sum(axis=1)
        divisor = np.maximum(energy >> ENERGY_SHIFT, 1)
        score = np.minimum((power << SCORE_SHIFT) // divisor, SCORE_MAX)
        return np.where(energy >= ENERGY_FLOOR, score, 0)

    def amplitude(self, band, delay):
        references = self.references(band, [delay])
        corr_i, corr_q = (int(value[0]) for value in self.correlate(band, references))
        energy = int((references[0] * references[0]).sum())
        if energy == 0:
            return (0, 0), references[0]
        return (
            sat16(divide_toward_zero(corr_i * 16384, energy)),
            sat16(divide_toward_zero(corr_q * 16384, energy)),
        ), references[0]

    def step(self, ray, iteration, result):
        settings = self.settings
        half = settings.wn // 2

        # Form the ray residual
        self.ray = [
            [(sat16(t_i + m_i), sat16(t_q + m_q)) for (t_i, t_q), (m_i, m_q) in zip(total, model)]
            for total, model in zip(self.total, self.models[ray])
        ]

        # Search the window, the lowest delay winning a tie
        if ray == 0:
            delays = []
            for band in range(3):
                if iteration == 0:
                    first, count = settings.los_start, settings.w1_los
                else:
                    first, count = result.los_delay[band] - half, settings.wn
                candidates = np.arange(first, first + count)
                best = int(np.argmax(self.scores(band, candidates)))
                result.los_delay[band] = int(candidates[best])
                delays.append(result.los_delay[band])
        else:
            if iteration == 0:
                first, count = settings.refl_start, settings.w1_refl
            else:
                first, count = max(1, result.excess_delay[ray - 1] - half), settings.wn
            candidates = np.arange(first, first + count)
            score = sum(self.scores(band, result.los_delay[band] + candidates) for band in range(3))
            excess = int(candidates[int(np.argmax(score))])
            result.excess_delay[ray - 1] = excess
            delays = [result.los_delay[band] + excess for band in range(3)]

        # Normalize and write the model and the total residual
        for band in range(3):
            amplitude, references = self.amplitude(band, delays[band])
            result.amplitude[band][ray] = amplitude
            model = [
                (sat16((amplitude[0] * int(value)) >> 14), sat16((amplitude[1] * int(value)) >> 14))
                for value in references
            ]
            self.models[ray][band] = model
            self.total[band] = [
                (sat16(u_i - m_i), sat16(u_q - m_q)) for (u_i, u_q), (m_i, m_q) in zip(self.ray[band], model)
            ]

    def run(self):
        result = FitResult()
        for iteration in range(ITERATIONS):
            for ray in range(RAYS):
                if ray > self.settings.refl_count:
                    continue
                self.step(ray, iteration, result)
        result.residual = self.residual_words()
        return result

    def residual_words(self):
        """Residual bank image: T, U, then the three models."""
        words = [0] * (64 + 32 * RAYS)

        def pack(word):
            return ((word[0] & 0xFFFF) << 16) | (word[1] & 0xFFFF)

        for band in range(3):
            for tap in range(TAPS):
                words[8 * band + tap] = pack(self.total[band][tap])
                words[32 + 8 * band + tap] = pack(self.ray[band][tap])
                for ray in range(RAYS):
                    words[64 + 32 * ray + 8 * band + tap] = pack(self.models[ray][band][tap])
        return words


def fit(shapes, offsets, tables, settings):
    return Fit(shapes, offsets, tables, settings).run()
