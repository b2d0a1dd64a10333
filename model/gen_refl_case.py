#!/usr/bin/env python3
# One clean reflection

import argparse
import math
import os
import sys
import time
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chip import CH_ENABLE, CTRL, CTRL_COMMIT, CTRL_FIT_EN, MARK_SPACING, MARK_TIMEOUT  # noqa: E402
from chip import WIN_LOS, WIN_REFL, WIN_TRACK, estimator_register  # noqa: E402
from correlator import BANDS  # noqa: E402
from fit import BAND_STEP  # noqa: E402
from gen_cases import (  # noqa: E402
    CARRIER, CHIP_RATE, CODE_LENGTH, NEUMAN_HOFMAN_10, SAMPLE_RATE, Satellite, band_writes, build_channels,
    expected_records, log, reference_writes, write_case, write_mem,
)
from gen_los_case import triangle_table  # noqa: E402

MARK_PERIOD = 9000
EPOCHS = 8
SAMPLES = EPOCHS * MARK_PERIOD + 1

REFERENCE_LOS_MARGIN = 1.5
REFERENCE_EXCESS_MARGIN = 2.0

OFFSETS = [-28, -20, -12, -4, 4, 12, 20, 28]
LOS_START = -12
W1_LOS = 24
REFL_START = 4
W1_REFL = 32
WN = 8
REFL_COUNT = 1
SPACING = 20000
TIMEOUT = 40000

# Amplitudes against noise of unit deviation in I and in Q
LOS_AMPLITUDE = 0.5
REFL_AMPLITUDE = 0.25

# Largest miss of the reported delays, in grid steps
LOS_BOUND = 2
EXCESS_BOUND = 3


@dataclass
class Signal:
    los: tuple
    excess: float
    phase: float


# One signal an epoch. Delays are in grid steps of 1/64 L1 chip, and the phase is the reflection's
# carrier phase against the line of sight on L1, in degrees.
SIGNALS = {
    "refl_one": [
        Signal(los=(-4.0, -3.5, 0.25), excess=12.0, phase=0),
        Signal(los=(-2.5, 1.75, -1.0), excess=13.4, phase=135),
        Signal(los=(0.0, 0.5, 2.5), excess=14.7, phase=270),
        Signal(los=(1.5, -1.25, 4.5), excess=16.0, phase=45),
        Signal(los=(3.25, 4.0, -3.5), excess=17.3, phase=180),
        Signal(los=(4.5, 2.0, -2.25), excess=18.6, phase=315),
        Signal(los=(-1.75, -4.0, 1.0), excess=20.2, phase=90),
        Signal(los=(0.75, 3.0, 3.75), excess=22.0, phase=225),
    ],
    "refl_l5_between": [
        Signal(los=(-2.5, -2.0, -2.5), excess=14.0, phase=60),
        Signal(los=(-2.0, -3.5, -2.5), excess=13.0, phase=200),
        Signal(los=(-3.0, 3.5, -2.5), excess=12.0, phase=300),
        Signal(los=(2.0, -4.0, -2.5), excess=15.0, phase=150),
        Signal(los=(4.5, 2.5, -2.5), excess=12.0, phase=30),
        Signal(los=(4.0, 4.0, -2.25), excess=14.0, phase=240),
        Signal(los=(-1.0, 0.5, -3.5), excess=17.5, phase=110),
        Signal(los=(1.5, -0.5, 1.7), excess=21.0, phase=330),
    ],
    # A reflection close to in phase pulls the first line-of-sight search late. Every other signal is the
    # first kind again.
    "refl_pull": [
        Signal(los=(-1.0, -1.0, -2.5), excess=17.0, phase=347),
        Signal(los=(4.5, 2.5, -2.5), excess=12.0, phase=300),
        Signal(los=(-1.0, -1.0, -2.5), excess=17.0, phase=347),
        Signal(los=(1.5, -3.5, -2.5), excess=13.0, phase=70),
        Signal(los=(-1.0, -1.0, -2.5), excess=17.0, phase=347),
        Signal(los=(-3.5, -1.5, -2.5), excess=12.0, phase=254),
        Signal(los=(-1.0, -1.0, -2.5), excess=17.0, phase=347),
        Signal(los=(4.0, -2.0, -2.5), excess=17.0, phase=187),
    ],
}

# The L2 register's start state and the noise are drawn from these seeds. For refl_one they are the first
# pair, in the order of signal seed from 31 and noise seed from 1, for which a two-ray least-squares fit of
# every signal's shapes comes within 1.5 grid steps of the true line of sight and 2 steps of the true excess
# delay, and the generator stops without that margin. refl_l5_between takes the first pair as it is and
# checks each signal on which the least-squares fit comes within the bounds. refl_pull checks each signal on
# which the least-squares fit comes within the margin, and its seeds are a pair on which the model misses.
SEEDS = {"refl_one": (32, 1), "refl_l5_between": (31, 1), "refl_pull": (33, 3)}
MARGIN_HELD = {"refl_one": True, "refl_l5_between": False, "refl_pull": False}
CHECK_MARGIN = {
    "refl_one": (LOS_BOUND, EXCESS_BOUND),
    "refl_l5_between": (LOS_BOUND, EXCESS_BOUND),
    "refl_pull": (REFERENCE_LOS_MARGIN, REFERENCE_EXCESS_MARGIN),
}

# Code edges start midway between samples, as in the los case
SATELLITE = Satellite(
    prn=3, doppler=-700.0, cn0=10 * math.log10(LOS_AMPLITUDE ** 2 * SAMPLE_RATE / 2),
    code_phase=(300 + 1 / 88, 2500 + 1 / 88, 4000 + 1 / 44), lead=(0.0, 0.0, 0.0),
    reflections=[], neuman_hofman_start=0, sign_modes=(0, 0, 0),
    offsets=(OFFSETS, OFFSETS, OFFSETS), refl_count=REFL_COUNT,
)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def relative_phase(signal, band):
    """Reflection's carrier phase against the line of sight in a band, in radians."""
    delay = signal.excess / 64 / CHIP_RATE[0]
    return math.radians(signal.phase) + 2 * math.pi * (CARRIER[0] - CARRIER[band]) * delay


def make_samples(channels, noise_rng, signals):
    index = np.arange(SAMPLES, dtype=np.int64)
    epoch = np.minimum(index // MARK_PERIOD, EPOCHS - 1)
    words = np.zeros(SAMPLES, dtype=np.int64)

    for band in range(3):
        log(f"samples: {BANDS[band]}")
        truth = channels[0][band]
        replica = truth["code_start"] + index * (truth["code_rate"] / 2 ** 32)
        carrier = 2 * np.pi * truth["doppler"] * index / SAMPLE_RATE + truth["carrier_phase"]
        los = np.array([signal.los[band] for signal in signals])[epoch]
        excess = np.array([signal.excess for signal in signals])[epoch]
        turn = np.array([relative_phase(signal, band) for signal in signals])[epoch]

        # Add the line of sight and the reflection, each with its own code delay
        baseband = np.zeros(SAMPLES, dtype=np.complex128)
        for delay, amplitude, phase in ((los, LOS_AMPLITUDE, 0.0), (los + excess, REFL_AMPLITUDE, turn)):
            code_phase = replica - delay * BAND_STEP[band] / 64
            chips = truth["chips"][np.floor(code_phase).astype(np.int64) % CODE_LENGTH[band]]
            value = 1.0 - 2.0 * chips
            if band == 2:
                period = np.floor(code_phase / CODE_LENGTH[band]).astype(np.int64)
                value = value * (1.0 - 2.0 * np.array(NEUMAN_HOFMAN_10)[period % 10])
            baseband += amplitude * value * np.exp(1j * (carrier + phase))

        # Add noise and quantize to two bits at the RMS level
        noise = noise_rng.standard_normal((2, SAMPLES))
        total = baseband + noise[0] + 1j * noise[1]
        threshold = np.sqrt(np.mean(total.real ** 2 + total.imag ** 2) / 2)
        for part, values in enumerate((total.real, total.imag)):
            code = (values < 0).astype(np.int64) * 2 + (np.abs(values) >= threshold).astype(np.int64)
            words |= code << (4 * band + 2 * part)
    return words


def setup_writes(channels):
    writes = [(CH_ENABLE, 0x1)] + band_writes(channels)
    writes.append((estimator_register(0, WIN_LOS), (LOS_START & 0xFF) | (W1_LOS << 16)))
    writes.append((estimator_register(0, WIN_REFL), REFL_START | (W1_REFL << 16)))
    writes.append((estimator_register(0, WIN_TRACK), WN | (REFL_COUNT << 8)))
    writes.append((MARK_SPACING, SPACING))
    writes.append((MARK_TIMEOUT, TIMEOUT))
    writes.append((CTRL, CTRL_COMMIT | CTRL_FIT_EN))
    return writes


def least_squares(taps, table):
    """Two-ray least-squares fit of L1 and L2 on the grid over the case's windows: each band's line of
    sight and the shared excess delay, both complex amplitudes free."""
    table = np.array(table, dtype=float)
    offsets = np.array(OFFSETS)

    def reference(band, delay):
        index = 128 + offsets - BAND_STEP[band] * delay
        return np.where((index >= 0) & (index < 257), table[np.clip(index, 0, 256)], 0.0)

    best = None
    for excess in range(REFL_START, REFL_START + W1_REFL):
        total = 0.0
        delays = []
        for band in range(2):
            shape = np.array([complex(i, q) for i, q in taps[band]])
            fits = []
            for delay in range(LOS_START, LOS_START + W1_LOS):
                basis = np.stack([reference(band, delay), reference(band, delay + excess)], axis=1)
                amplitudes = np.linalg.lstsq(basis, shape, rcond=None)[0]
                fits.append((float(np.sum(np.abs(shape - basis @ amplitudes) ** 2)), delay))
            residual, delay = min(fits)
            total += residual
            delays.append(delay)
        if best is None or total < best[0]:
            best = (total, delays, excess)
    return best[1], best[2]


def print_summary(records, signals, margin):
    """Model against truth for every signal. Returns the misses of the model on checked signals, a flag for
    each signal that is checked, and the number of signals on which the least-squares fit misses its margin."""
    misses = 0
    checked = []
    reference_misses = 0
    log("summary: model against true delays, in grid steps")
    for entry, signal in zip(records, signals):
        item = entry.channels[0]
        result = item.result
        largest = max(max(abs(value_i), abs(value_q)) for dump in item.dumps for value_i, value_q in dump.taps)
        phases = "  ".join(f"{BANDS[band]} {math.degrees(relative_phase(signal, band)) % 360:.0f}" for band in range(2))
        log(f"signal {entry.epoch}: reflection phase {phases} degrees, largest tap word {largest}")

        # Fit both rays by least squares, which decides whether the shapes hold them
        delays, excess = least_squares([dump.taps for dump in item.dumps], triangle_table())
        los_error = max(abs(delays[band] - signal.los[band]) for band in range(2))
        excess_error = abs(excess - signal.excess)
        holds = los_error <= margin[0] and excess_error <= margin[1]
        checked.append(holds)
        reference_misses += los_error > REFERENCE_LOS_MARGIN or excess_error > REFERENCE_EXCESS_MARGIN
        log(f"  two-ray least squares: line of sight L1 {delays[0]}  L2 {delays[1]}, excess {excess}"
            f"{'' if holds else '  (outside the check margin, so the signal is not checked)'}")

        # Compare each band's line of sight, then the shared excess delay
        parts = []
        for band in range(3):
            error = result.los_delay[band] - signal.los[band]
            missed = holds and band < 2 and abs(error) > LOS_BOUND
            misses += missed
            parts.append(f"{BANDS[band]} {result.los_delay[band]} ({signal.los[band]:+.2f}){' MISS' if missed else ''}")
        missed = holds and abs(result.excess_delay[0] - signal.excess) > EXCESS_BOUND
        misses += missed
        log(f"  line of sight {'  '.join(parts)}")
        log(f"  excess {result.excess_delay[0]} ({signal.excess:.2f}){' MISS' if missed else ''}")
    return misses, checked, reference_misses


def main():
    parser = argparse.ArgumentParser(description="Write one of the clean-reflection cases")
    parser.add_argument("case", choices=sorted(SIGNALS))
    arguments = parser.parse_args()
    started = time.time()
    signals = SIGNALS[arguments.case]
    signal_seed, noise_seed = SEEDS[arguments.case]
    rng = np.random.default_rng(signal_seed)
    noise_rng = np.random.default_rng(noise_seed)

    log(f"{arguments.case}: PRN {SATELLITE.prn}, {EPOCHS} signals of {MARK_PERIOD} samples, "
        f"C/N0 {SATELLITE.cn0:.1f} dB-Hz, seeds {signal_seed} and {noise_seed}")
    channels = build_channels([SATELLITE], rng)
    memory = reference_writes([triangle_table()] * 3)
    samples = make_samples(channels, noise_rng, signals)
    marked = np.zeros(SAMPLES, dtype=bool)
    marked[::MARK_PERIOD] = True

    setup = setup_writes(channels)
    expected, records = expected_records(memory, samples, marked, {-1: setup})
    misses, checked, reference_misses = print_summary(records, signals, CHECK_MARGIN[arguments.case])
    log(f"{sum(checked)} of {len(signals)} signals checked")
    if misses:
        log(f"the model misses the bounds ({LOS_BOUND} steps line of sight, {EXCESS_BOUND} excess) {misses} times")
    if MARGIN_HELD[arguments.case] and reference_misses:
        log(f"the two-ray least-squares fit misses its margin on {reference_misses} signals, and nothing is written")
        sys.exit(1)
    if not any(checked):
        log("no signal is checked, and nothing is written")
        sys.exit(1)

    # Truth: each signal's three line-of-sight delays and its excess delay, in 1/1024 grid step
    truth = []
    for signal in signals:
        truth += [round(1024 * delay) & 0xFFFFFFFF for delay in (*signal.los, signal.excess)]

    output = os.path.join(CASES, arguments.case)
    os.makedirs(output, exist_ok=True)
    write_case(output, (SAMPLES, MARK_PERIOD, 0), samples, setup, memory, [], records, expected)
    write_mem(output, "truth.mem", truth, 8)
    write_mem(output, "checked.mem", [int(flag) for flag in checked], 1)
    log(f"done in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
