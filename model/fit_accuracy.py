#!/usr/bin/env python3
# Fit accuracy on noise-free shapes

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fit import BAND_STEP, Fit, FitSettings  # noqa: E402

AMPLITUDE = 9000

# Taps and windows of the clean-reflection cases, and of the workload
NARROW_OFFSETS = [-28, -20, -12, -4, 4, 12, 20, 28]
WIDE_OFFSETS = [-64, -46, -27, -9, 9, 27, 46, 64]
NARROW_SETTINGS = dict(los_start=-12, w1_los=24, refl_start=4, wn=8)
WIDE_SETTINGS = dict(los_start=-32, w1_los=64, refl_start=2, w1_refl=96, wn=16)


def triangle_table():
    return [max(0, round(16384 * (1 - abs(index - 128) / 64))) for index in range(257)]


def triangle(offsets, band, delay):
    """Ideal correlation triangle at each tap for a ray at any delay, in grid steps."""
    distance = np.abs(np.array(offsets, dtype=float) - BAND_STEP[band] * delay)
    return np.maximum(0.0, 1.0 - distance / 64)


def shapes_of(rng, offsets, line_of_sight, excess, strength, aligned):
    shapes = []
    for band in range(3):
        carrier = np.exp(2j * np.pi * rng.uniform())
        signal = AMPLITUDE * carrier * triangle(offsets, band, line_of_sight[band])
        for delay, ratio in zip(excess, strength):
            phase = carrier * rng.choice([1, -1]) if aligned else np.exp(2j * np.pi * rng.uniform())
            signal = signal + ratio * AMPLITUDE * phase * triangle(offsets, band, line_of_sight[band] + delay)
        shapes.append([(int(round(value.real)), int(round(value.imag))) for value in signal])
    return shapes


def draw_rays(rng, workload, reflections):
    """Each band's line of sight and the excess delays, anywhere between grid steps."""
    if workload == "l5_half":
        # L1 and L2 in half steps, L5 halfway between two steps
        line_of_sight = list(rng.integers(-8, 10, size=2) / 2) + [-2.5]
        return line_of_sight, [rng.uniform(12, 22)], [0.5]
    if workload == "near":
        return list(rng.uniform(-4, 4.5, size=3)), [rng.uniform(2, 8)], [0.5]
    if workload:
        # Keep L5 within a chip of its table's centre, where its taps reach the peak
        line_of_sight = list(rng.uniform(-24, 24, size=2)) + [rng.uniform(-4, 4.5)]
        if reflections == 1:
            return line_of_sight, [rng.uniform(8, 22)], [0.5]
        return line_of_sight, [rng.uniform(8, 22), rng.uniform(40, 59)], [0.5, 0.4]
    line_of_sight = list(rng.uniform(-4, 4.5, size=3))
    if reflections == 1:
        return line_of_sight, [rng.uniform(12, 22)], [0.5]
    return line_of_sight, sorted(rng.uniform(12, 44, size=2)), [0.5, 0.3]


def run(workload, reflections, cases, seed, aligned=False):
    rng = np.random.default_rng(seed)
    table = triangle_table()
    offsets = WIDE_OFFSETS if workload is True else NARROW_OFFSETS
    if workload is True:
        settings = FitSettings(**WIDE_SETTINGS, refl_count=reflections)
    elif workload == "near":
        settings = FitSettings(**dict(NARROW_SETTINGS, refl_start=1), w1_refl=32, refl_count=reflections)
    else:
        settings = FitSettings(**NARROW_SETTINGS, w1_refl=32 if reflections == 1 else 48, refl_count=reflections)
    excess_error = []
    los_error = []
    l5_error = []
    for case in range(cases):
        line_of_sight, excess, strength = draw_rays(rng, workload, reflections)
        result = Fit(shapes_of(rng, offsets, line_of_sight, excess, strength, aligned), [offsets] * 3,
                     [table] * 3, settings).run()
        found = sorted(result.excess_delay[:reflections])
        excess_error.append(max(abs(a - b) for a, b in zip(found, sorted(excess))))
        los_error.append(max(abs(result.los_delay[band] - line_of_sight[band]) for band in range(2)))
        l5_error.append(abs(result.los_delay[2] - line_of_sight[2]))
        if (case + 1) % 200 == 0:
            print(f"  {case + 1} of {cases} cases", flush=True)
    return np.array(excess_error), np.array(los_error), np.array(l5_error)


def main():
    parser = argparse.ArgumentParser(description="Delay errors of the reference model's fit on noise-free shapes")
    parser.add_argument("--cases", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=35)
    arguments = parser.parse_args()
    print("every band's line of sight and every reflection drawn anywhere between grid steps, triangle tables")
    rows = (
        ("taps 8 steps apart, line of sight -4 to 4.5, one reflection of 0.5 at 12 to 22, random phase",
         False, 1, False),
        ("the same, in phase or in antiphase with the line of sight", False, 1, True),
        ("the same taps, reflections of 0.5 and 0.3 at 12 to 44 (worse of the two)", False, 2, False),
        ("the same taps, L1 and L2 line of sight -4 to 4.5 in half steps, L5 at -2.5, one reflection of 0.5 at "
         "12 to 22", "l5_half", 1, False),
        ("the same taps, one reflection of 0.5 at 2 to 8, REFL_START 1", "near", 1, False),
        ("workload taps 18 steps apart over one chip, line of sight -24 to 24 (L5 -4 to 4.5), one reflection of 0.5 "
         "at 8 to 22",
         True, 1, False),
        ("the same taps, reflections of 0.5 at 8 to 22 and 0.4 at 40 to 59 (worse of the two)", True, 2, False),
    )
    for title, workload, reflections, aligned in rows:
        print(f"{title}, {arguments.cases} cases:")
        excess, los, l5 = run(workload, reflections, arguments.cases, arguments.seed, aligned)
        print(f"  excess delay error: mean {excess.mean():.2f}, largest {excess.max():.1f}, "
              f"within 3 steps {100 * (excess <= 3).mean():.1f}%")
        print(f"  L1 and L2 line-of-sight error (worse band): mean {los.mean():.2f}, largest {los.max():.1f}, "
              f"within 2 steps {100 * (los <= 2).mean():.1f}%")
        print(f"  L5 line-of-sight error: mean {l5.mean():.2f}, largest {l5.max():.1f}")


if __name__ == "__main__":
    main()
