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
SUM_SHIFT = 17
ENERGY_FLOOR = 1 << 28
ENERGY_SHIFT = 10
SCORE_SHIFT = 11
SCORE_MAX = (1 << 24) - 1

# Other ray's reference: reciprocal energy, amplitude and the projected energy's floor
RECIPROCAL_POWER = 1 << 29
RECIPROCAL_SHIFT = 8
AMPLITUDE_SHIFT = 11
CORRECTION_SHIFT = 6
PROJECTION_SHIFT = 14
PROJECTED_FLOOR = 1 << 14
# Bands whose scores choose the shared excess delay. L5's line of sight is placed only to a grid step, a
# tenth of its chip, and a reflection candidate within that chip would take up the misfit.
EXCESS_BANDS = (0, 1)
LARGEST_W1_LOS = 96
LARGEST_W1_REFL = 96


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
            w1_los=clamp_window((win_los >> 16) & 0xFF, LARGEST_W1_LOS),
            refl_start=max(1, win_refl & 0xFF),
            w1_refl=clamp_window((win_refl >> 16) & 0xFF, LARGEST_W1_REFL),
            wn=clamp_window(win_track & 0xFF, 16),
            refl_count=min(2, (win_track >> 8) & 3),
        )


@dataclass
class FitResult:
    los_delay: list = field(default_factory=lambda: [0, 0, 0])
    excess_delay: list = field(default_factory=lambda: [0, 0])
    amplitude: list = field(default_factory=lambda: [[(0, 0)] * RAYS for _ in range(3)])
    residual: list = field(default_factory=list)


def truncate16(value):
    """sat16(value / 2^17), the quotient truncated toward zero."""
    magnitude = abs(int(value)) >> SUM_SHIFT
    return sat16(magnitude if value >= 0 else -magnitude)


def window_edge(best, count):
    """-1 when a search ended on its lowest candidate, +1 on its highest, else 0."""
    if best == 0:
        return -1
    return 1 if best == count - 1 else 0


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

        # Edge of its window on which each tracking search ended: -1 low, +1 high, 0 inside
        self.edge_los = [0, 0, 0]
        self.edge_refl = [0, 0]

        # Move of each band's line of sight in its last search
        self.los_move = [0, 0, 0]

    def references(self, band, delays):
        """Reference values for each candidate delay (rows) and tap (columns)."""
        delays = np.asarray(delays, dtype=np.int64)
        index = TABLE_PEAK + self.offsets[band][None, :] - BAND_STEP[band] * delays[:, None]
        valid = (index >= 0) & (index < TABLE_POINTS)
        return np.where(valid, self.tables[band][np.clip(index, 0, TABLE_POINTS - 1)], 0)

    def correlate(self, band, references, words=None):
        residual = np.array(self.ray[band] if words is None else words, dtype=np.int64)
        return references @ residual[:, 0], references @ residual[:, 1]

    def other_ray(self, band, delay):
        """Reciprocal energy, amplitude and reference bytes of the ray that a search projects out."""
        if delay is None:
            return 0, (0, 0), np.zeros(TAPS, dtype=np.int64)
        references = self.references(band, [delay])[0]
        corr_i, corr_q = (int(value[0]) for value in self.correlate(band, references[None, :]))
        reference_bytes = references >> 8
        energy = int((reference_bytes * reference_bytes).sum()) << 16
        if energy < ENERGY_FLOOR:
            return 0, (0, 0), reference_bytes
        reciprocal = min((RECIPROCAL_POWER << SCORE_SHIFT) // (energy >> ENERGY_SHIFT), SCORE_MAX) >> RECIPROCAL_SHIFT
        amplitude = (
            sat16((truncate16(corr_i) * reciprocal) >> AMPLITUDE_SHIFT),
            sat16((truncate16(corr_q) * reciprocal) >> AMPLITUDE_SHIFT),
        )
        return reciprocal, amplitude, reference_bytes

    def scores(self, band, delays, other=None):
        reciprocal, amplitude, reference_bytes = self.other_ray(band, other)

        # Take the other ray's part out of the residual words
        words = [
            (sat16(u_i - ((amplitude[0] * int(r)) >> CORRECTION_SHIFT)), sat16(u_q - ((amplitude[1] * int(r)) >> CORRECTION_SHIFT)))
            for (u_i, u_q), r in zip(self.ray[band], reference_bytes)
        ]
        references = self.references(band, delays)
        corr_i, corr_q = self.correlate(band, references, words)
        scaled_i = np.clip(np.sign(corr_i) * (np.abs(corr_i) >> SUM_SHIFT), -32768, 32767)
        scaled_q = np.clip(np.sign(corr_q) * (np.abs(corr_q) >> SUM_SHIFT), -32768, 32767)
        power = scaled_i * scaled_i + scaled_q * scaled_q
        energy = ((references >> 8) * (references >> 8)).sum(axis=1) << 16

        # Energy of each candidate's reference outside the other ray's
        cross = (references >> 8) @ reference_bytes
        ratio = np.clip((cross * reciprocal) >> PROJECTION_SHIFT, -32768, 32767)
        divisor = (energy >> ENERGY_SHIFT) - ((ratio * cross) >> CORRECTION_SHIFT)
        score = np.minimum((power << SCORE_SHIFT) // np.maximum(divisor, 1), SCORE_MAX)
        return np.where((energy >= ENERGY_FLOOR) & (divisor >= PROJECTED_FLOOR), score, 0)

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
                    first, count = result.los_delay[band] - half + self.edge_los[band] * half, settings.wn
                candidates = np.arange(first, first + count)
                other = None
                if iteration > 0 and settings.refl_count > 0:
                    other = result.los_delay[band] + result.excess_delay[0]
                best = int(np.argmax(self.scores(band, candidates, other)))
                self.los_move[band] = int(candidates[best]) - result.los_delay[band]
                result.los_delay[band] = int(candidates[best])
                if iteration > 0:
                    self.edge_los[band] = window_edge(best, count)
                delays.append(result.los_delay[band])
        else:
            if iteration == 0:
                first, count = settings.refl_start, settings.w1_refl
            else:
                # Centre on the reflection's last absolute delay, which the line of sight's search held
                centre = result.excess_delay[ray - 1] - ((self.los_move[0] + self.los_move[1]) >> 1)
                first, count = max(1, centre - half + self.edge_refl[ray - 1] * half), settings.wn
            candidates = np.arange(first, first + count)
            score = sum(
                self.scores(band, result.los_delay[band] + candidates, result.los_delay[band]) for band in EXCESS_BANDS
            )
            best = int(np.argmax(score))
            excess = int(candidates[best])
            if iteration > 0:
                self.edge_refl[ray - 1] = window_edge(best, count)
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
