#!/usr/bin/env python3
# Line of sight between taps

import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chip import (  # noqa: E402
    CH_ENABLE, CTRL, CTRL_COMMIT, CTRL_FIT_EN, MARK_SPACING, MARK_TIMEOUT, WIN_LOS, WIN_TRACK,
    CODE_FRAC_START, COUNT_START, TAP_OFFSET_LO, TAP_OFFSET_HI, band_register, estimator_register,
)
from correlator import BANDS  # noqa: E402
from fit import BAND_STEP, ENERGY_FLOOR, TABLE_PEAK  # noqa: E402
from gen_cases import (  # noqa: E402
    CODE_LENGTH, Satellite, band_writes, build_channels, expected_records, log, make_samples, offset_words,
    reference_writes, write_case, write_mem,
)

MARK_PERIOD = 9000
FILTER_LENGTH = 65536
UPDATE_EPOCH = 2

SIGNAL_SEED = 26
NOISE_SEED = 1

OFFSETS = [-56, -40, -24, -8, 8, 24, 40, 56]
WN = 8
SPACING = 20000
TIMEOUT = 40000

# The update moves the L1 and L2 taps close to the prompt and the search far from it, so that in
# epoch 3 every tap reads the tail of the table. Each candidate stays below the energy floor and
# scores 0, so each search ends on its lowest candidate. The second window starts TAIL_WN / 2
# below the first result, and the third and fourth move down by TAIL_WN / 2 more past the low
# edge, so every band ends at TAIL_LOS_START - 5 x TAIL_WN / 2. There the L1 amplitudes come to
# about -49,000 at a carrier phase of 225 degrees, and both must saturate to -32768.
TAIL_OFFSETS = [-14, -10, -6, -2, 2, 6, 10, 14]
TAIL_LOS_START = 56
TAIL_W1_LOS = 4
TAIL_WN = 4
L1_CARRIER_PHASE = math.radians(225)

# True line-of-sight delays in grid steps of 1/64 L1 chip
TRUE_DELAY = (-1.0, 1.0, 0.5)

# The sample rate is exactly 44 L1 chips and 4.4 L5 chips, so the samples place a code edge only
# to 1/44 or 1/22 chip. Start every code with its edges midway between samples, so that the
# sampled shape is symmetric about the true delay. C/N0 is set so that the largest tap word stays
# near 26,000, because a stronger signal saturates the 16-bit accumulators in 9,000 samples.
SATELLITE = Satellite(
    prn=1, doppler=1200.0, cn0=73.0,
    code_phase=(100 + 1 / 88, 1500 + 1 / 88, 1000 + 1 / 44),
    lead=tuple(delay * BAND_STEP[band] / 64 for band, delay in enumerate(TRUE_DELAY)),
    reflections=[], neuman_hofman_start=0, sign_modes=(0, 0, 0),
    offsets=(OFFSETS, OFFSETS, OFFSETS), refl_count=0,
)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# Case variants: the first window, the epochs, and whether the saturating update follows.
# In los_wide_window the widest first window starts 76 steps below the line of sight, so its
# best candidate lies past offset 63 and needs the offset's seventh bit.
VARIANTS = {
    "los_between_taps": {"los_start": -12, "w1_los": 24, "epochs": 4, "update": True},
    "los_wide_window": {"los_start": -76, "w1_los": 96, "epochs": 2, "update": False},
}


def triangle_table():
    return [max(0, round(16384 * (1 - abs(index - 128) / 64))) for index in range(257)]


def setup_writes(channels, variant):
    writes = [(CH_ENABLE, 0x1)] + band_writes(channels)
    writes.append((estimator_register(0, WIN_LOS), (variant["los_start"] & 0xFF) | (variant["w1_los"] << 16)))
    writes.append((estimator_register(0, WIN_TRACK), WN | (SATELLITE.refl_count << 8)))
    writes.append((MARK_SPACING, SPACING))
    writes.append((MARK_TIMEOUT, TIMEOUT))
    writes.append((CTRL, CTRL_COMMIT | CTRL_FIT_EN))
    return writes


def tail_writes():
    writes = []
    low, high = offset_words(TAIL_OFFSETS)
    for band in range(2):
        writes.append((band_register(band, 0, TAP_OFFSET_LO), low))
        writes.append((band_register(band, 0, TAP_OFFSET_HI), high))
    writes.append((estimator_register(0, WIN_LOS), TAIL_LOS_START | (TAIL_W1_LOS << 16)))
    writes.append((estimator_register(0, WIN_TRACK), TAIL_WN))
    writes.append((CTRL, CTRL_COMMIT | CTRL_FIT_EN))
    return writes


def check_tail(entry, table):
    """Stop unless the tail epoch pins every delay and needs a negative L1 saturation."""
    item = entry.channels[0]
    pinned = TAIL_LOS_START - 5 * (TAIL_WN // 2)
    if item.result.los_delay != [pinned] * 3:
        raise SystemExit(f"tail epoch delays {item.result.los_delay}, expected {pinned} in every band")

    # Take the L1 amplitude before saturation
    references = [
        table[TABLE_PEAK + offset - pinned] if 0 <= TABLE_PEAK + offset - pinned < len(table) else 0
        for offset in TAIL_OFFSETS
    ]
    energy = sum(value * value for value in references)
    if energy >= ENERGY_FLOOR:
        raise SystemExit(f"tail epoch energy {energy} reaches the floor")
    for part, name in enumerate("IQ"):
        correlation = sum(tap[part] * value for tap, value in zip(item.dumps[0].taps, references))
        quotient = abs(correlation) * 16384 // energy
        log(f"  L1 {name} amplitude {'-' if correlation < 0 else ''}{quotient} before saturation, "
            f"reported {item.result.amplitude[0][0][part]}")
        if correlation >= 0 or not 32768 < quotient < 1 << 17:
            raise SystemExit(f"tail epoch L1 {name} amplitude is not between -131072 and -32768")


def true_code(truth, band, sample):
    """Line of sight's code at a sample in the record's 16.16 format, from the start registers."""
    registers = truth["registers"]
    start = (((registers[COUNT_START] & 0x3FFF) - 2) << 32) + registers[CODE_FRAC_START]
    phase = start + sample * truth["code_rate"] - round(SATELLITE.lead[band] * 2 ** 32)

    # Keep the prompt count away from the code period end, where the record's count wraps
    if not 0 <= phase >> 32 < CODE_LENGTH[band] - 2:
        raise SystemExit(f"{BANDS[band]} code period ends before sample {sample}, move its start phase")
    return phase >> 16


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def main():
    name = sys.argv[1] if len(sys.argv) > 1 else "los_between_taps"
    if name not in VARIANTS:
        raise SystemExit(f"unknown case {name}, expected one of {', '.join(VARIANTS)}")
    variant = VARIANTS[name]
    epochs = variant["epochs"]

    # Stop unless a first window wider than 64 puts every true delay past its offset 63
    offsets = [delay - variant["los_start"] for delay in TRUE_DELAY]
    if variant["w1_los"] > 64 and not all(64 <= offset < variant["w1_los"] for offset in offsets):
        raise SystemExit(f"true delays at offsets {offsets} of the first window, expected 64 to {variant['w1_los'] - 1}")
    samples_total = epochs * MARK_PERIOD + 1
    started = time.time()
    output = os.path.join(CASES, name)
    os.makedirs(output, exist_ok=True)
    rng = np.random.default_rng(SIGNAL_SEED)
    noise_rng = np.random.default_rng(NOISE_SEED)

    log(f"case {name}: PRN {SATELLITE.prn}, true delays L1 {TRUE_DELAY[0]}, L2 {TRUE_DELAY[1]}, L5 {TRUE_DELAY[2]}, "
        f"LOS_START {variant['los_start']}, W1_LOS {variant['w1_los']}, {epochs} epochs")
    channels = build_channels([SATELLITE], rng)
    channels[0][0]["carrier_phase"] = L1_CARRIER_PHASE
    memory = reference_writes([triangle_table()] * 3)
    samples = make_samples([SATELLITE], channels, noise_rng, samples_total, FILTER_LENGTH, None)
    marked = np.zeros(samples_total, dtype=bool)
    marked[::MARK_PERIOD] = True

    setup = setup_writes(channels, variant)
    update = tail_writes() if variant["update"] else []
    update_epoch = UPDATE_EPOCH if variant["update"] else 0
    checked = UPDATE_EPOCH + 1 if variant["update"] else epochs
    expected, records = expected_records(memory, samples, marked, {-1: setup, update_epoch: update})

    # Compare the model's delays and codes with the truth
    truth = [round(1024 * delay) & 0xFFFFFFFF for delay in TRUE_DELAY]
    misses = 0
    log("summary: line-of-sight delay and corrected code against the truth, in grid steps")
    for entry in records[:checked]:
        item = entry.channels[0]
        largest = max(max(abs(value_i), abs(value_q)) for dump in item.dumps for value_i, value_q in dump.taps)
        log(f"record of epoch {entry.epoch}, largest tap word {largest}")
        for band in range(3):
            code = true_code(channels[0][band], band, (entry.epoch + 1) * MARK_PERIOD)
            truth.append(code)
            reported = int.from_bytes(item.record[2 + 22 * band:6 + 22 * band], "little")
            code_error = signed(reported - code, 32) / (1024 * BAND_STEP[band])
            delay = item.result.los_delay[band]
            misses += abs(delay - TRUE_DELAY[band]) > 1 or abs(code_error) > 1
            log(f"  {BANDS[band]}: delay {delay} (true {TRUE_DELAY[band]:+.1f}), corrected code {code_error:+.2f} off")
    if misses:
        raise SystemExit(f"the model misses the truth by more than a grid step {misses} times")

    # Check the epoch after the update
    if variant["update"]:
        tail = records[-1]
        log(f"record of epoch {tail.epoch}: taps on the table's tail, delays {tail.channels[0].result.los_delay}")
        check_tail(tail, triangle_table())

    write_case(output, (samples_total, MARK_PERIOD, update_epoch), samples, setup, memory, update, records, expected)
    write_mem(output, "truth.mem", truth, 8)
    log(f"done in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
