#!/usr/bin/env python3
# Fit accuracy on noise-free shapes

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fit import BAND_STEP, Fit, FitSettings  # noqa: E402

OFFSETS = [-28, -20, -12, -4, 4, 12, 20, 28]
AMPLITUDE = 9000


def triangle_table():
    return [max(0, round(16384 * (1 - abs(index - 128) / 64))) for index in range(257)]


def reference(table, band, delay):
    index = 128 + np.array(OFFSETS) - BAND_STEP[band] * delay
    return np.array([table[i] if 0 <= i < 257 else 0 for i in index], dtype=float)


def shapes_of(rng, table, line_of_sight, excess, strength, aligned):
    shapes = []
    for band in range(3):
        carrier = np.exp(2j * np.pi * rng.uniform())
        signal = AMPLITUDE * carrier * reference(table, band, line_of_sight)
        for delay, ratio in zip(excess, strength):
            phase = carrier * rng.choice([1, -1]) if aligned else np.exp(2j * np.pi * rng.uniform())
            signal = signal + ratio * AMPLITUDE * phase * reference(table, band, line_of_sight + delay)
        signal /= 16384
        shapes.append([(int(round(value.real)), int(round(value.imag))) for value in signal])
    return shapes


def run(reflections, cases, seed, aligned=False):
    rng = np.random.default_rng(seed)
    table = triangle_table()
    settings = FitSettings(los_start=-12, w1_los=24, refl_start=4, w1_refl=32 if reflections == 1 else 48,
                           wn=8, refl_count=reflections)
    excess_error = []
    los_error = []
    for case in range(cases):
        line_of_sight = int(rng.integers(-4, 5))
        if reflections == 1:
            excess = [int(rng.integers(12, 23))]
            strength = [0.5]
        else:
            excess = sorted(int(value) for value in rng.choice(np.arange(12, 45), size=2, replace=False))
            strength = [0.5, 0.3]
        result = Fit(shapes_of(rng, table, line_of_sight, excess, strength, aligned), [OFFSETS] * 3,
                     [table] * 3, settings).run()
        found = sorted(result.excess_delay[:reflections])
        excess_error.append(max(abs(a - b) for a, b in zip(found, excess)))
        los_error.append(max(abs(result.los_delay[band] - line_of_sight) for band in range(3)))
        if (case + 1) % 100 == 0:
            print(f"  {reflections} reflection(s): {case + 1} of {cases} cases", flush=True)
    return np.array(excess_error), np.array(los_error)


def main():
    parser = argparse.ArgumentParser(description="Delay errors of the reference model's fit on noise-free shapes")
    parser.add_argument("--cases", type=int, default=400)
    parser.add_argument("--seed", type=int, default=32)
    arguments = parser.parse_args()
    print(f"taps {OFFSETS}, line of sight -4 to 4 grid steps, reflections 12 to 22 steps (one, half amplitude)")
    print("or 12 to 44 steps (two, 0.5 and 0.3 of the line of sight), random phases, triangle tables")
    for reflections, aligned in ((1, False), (1, True), (2, False)):
        excess, los = run(reflections, arguments.cases, arguments.seed, aligned)
        phases = "in phase or in antiphase with the line of sight" if aligned else "random phases"
        print(f"{reflections} reflection(s), {phases}, {arguments.cases} cases:")
        print(f"  excess delay error: mean {excess.mean():.2f}, largest {excess.max()}, "
              f"within 3 steps {100 * (excess <= 3).mean():.1f}%")
        print(f"  line-of-sight error (worst band): mean {los.mean():.2f}, largest {los.max()}, "
              f"within 2 steps {100 * (los <= 2).mean():.1f}%")


if __name__ == "__main__":
    main()
