#!/usr/bin/env python3
# Fit census on noisy clean-reflection records

import argparse
import os
import sys
import time
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_refl_case as case  # noqa: E402
from chip import Chip  # noqa: E402
from fit import Fit, FitResult, FitSettings  # noqa: E402
from gen_cases import build_channels, reference_writes  # noqa: E402
from gen_los_case import triangle_table  # noqa: E402
from fit import BAND_STEP, TABLE_PEAK, TABLE_POINTS  # noqa: E402

# Drop the sample generator's progress lines
case.log = lambda message: None

SIGNAL_SEEDS = range(31, 37)
NOISE_SEEDS = range(1, 5)

# Margins of the least-squares fit that decide which records count: the README's target, and the bench case's bounds
MARGINS = ((1.5, 2.0), (2.0, 3.0))

# Truncations of the correlation sums for the exhaustive search in floating point: none, four bits finer
# than the chip's, and the chip's own
CUT_SHIFTS = (0, 13, 17)

# Side of the square of line-of-sight and excess delays that a joint tracking search scores
TRACK_WIDTH = 12

SETTINGS = FitSettings(los_start=case.LOS_START, w1_los=case.W1_LOS, refl_start=case.REFL_START,
                       w1_refl=case.W1_REFL, wn=case.WN, refl_count=case.REFL_COUNT)


def records_of(seeds):
    """Every signal's shape words and reported delays for one pair of seeds, from the chip model."""
    signal_seed, noise_seed = seeds
    signals = case.SIGNALS["refl_l5_between"]
    rng = np.random.default_rng(signal_seed)
    noise_rng = np.random.default_rng(noise_seed)
    channels = build_channels([case.SATELLITE], rng)
    samples = case.make_samples(channels, noise_rng, signals)
    marked = np.zeros(case.SAMPLES, dtype=bool)
    marked[::case.MARK_PERIOD] = True

    chip = Chip(1)
    for address, data in reference_writes([triangle_table()] * 3):
        chip.write_memory(address, data)
    entries = chip.run(samples, marked, {-1: case.setup_writes(channels)}, log=lambda *_: None)

    records = []
    for entry, signal in zip(entries, signals):
        item = entry.channels[0]
        taps = [dump.taps for dump in item.dumps]
        records.append(dict(
            seeds=seeds, signal=entry.epoch, truth=signal, taps=taps,
            least_squares=case.least_squares(taps, triangle_table()),
            reported=(list(item.result.los_delay[:2]), item.result.excess_delay[0]),
        ))
    return records


def best_on_chip_scores(taps):
    """Every L1 and L2 line of sight against every excess delay of the first windows, each pair scored by
    the chip's own arithmetic: the line of sight's score alone plus the reflection's score with the line
    of sight taken out. The shared excess delay takes the best sum of the two bands' best pairs."""
    fit = Fit(taps, [case.OFFSETS] * 3, [triangle_table()] * 3, SETTINGS)
    fit.ray = [[tuple(word) for word in band] for band in taps]
    delays = np.arange(case.LOS_START, case.LOS_START + case.W1_LOS)
    excess = np.arange(case.REFL_START, case.REFL_START + case.W1_REFL)
    table = np.zeros((2, len(delays), len(excess)), dtype=np.int64)
    for band in range(2):
        for row, delay in enumerate(delays):
            alone = int(fit.scores(band, [delay])[0])
            table[band, row] = alone + fit.scores(band, delay + excess, int(delay))
    column = int(np.argmax(table[0].max(axis=0) + table[1].max(axis=0)))
    return [int(delays[np.argmax(table[band][:, column])]) for band in range(2)], int(excess[column])


def best_with_cut_sums(taps, shift):
    """The same exhaustive search in floating point, with both rays' amplitudes free. As in the chip, the line
    of sight is taken out of the words before the reflection's sums are formed, and each sum is then truncated
    toward zero to a multiple of 2^shift."""
    table = np.array(triangle_table(), dtype=float)
    offsets = np.array(case.OFFSETS)
    delays = np.arange(case.LOS_START, case.LOS_START + case.W1_LOS)
    excess = np.arange(case.REFL_START, case.REFL_START + case.W1_REFL)

    def references(band, values):
        index = TABLE_PEAK + offsets[None, :] - BAND_STEP[band] * np.asarray(values)[:, None]
        return np.where((index >= 0) & (index < TABLE_POINTS), table[np.clip(index, 0, TABLE_POINTS - 1)], 0.0)

    def cut(value):
        return (np.trunc(value.real / 2 ** shift) + 1j * np.trunc(value.imag / 2 ** shift)) * 2 ** shift

    energies = np.zeros((2, len(delays), len(excess)))
    for band in range(2):
        shape = np.array([complex(value_i, value_q) for value_i, value_q in taps[band]])
        for row, delay in enumerate(delays):
            line_of_sight = references(band, [delay])[0]
            reflection = references(band, delay + excess)
            own = line_of_sight @ shape
            own_energy = line_of_sight @ line_of_sight
            cross = reflection @ line_of_sight
            divisor = (reflection * reflection).sum(axis=1) - cross * cross / own_energy
            taken_out = cut(reflection @ shape - own / own_energy * cross)
            gain = np.where(divisor > 1e-3 * own_energy, np.abs(taken_out) ** 2 / np.maximum(divisor, 1.0), 0.0)
            energies[band, row] = abs(cut(own)) ** 2 / own_energy + gain
    column = int(np.argmax(energies[0].max(axis=0) + energies[1].max(axis=0)))
    return [int(delays[np.argmax(energies[band][:, column])]) for band in range(2)], int(excess[column])


def joint_tracking(taps, exact):
    """The chip's first iteration, then three joint searches of every pair in a square of TRACK_WIDTH L1 and L2
    line-of-sight delays and TRACK_WIDTH excess delays around the last estimate, on the chip's scores or, with
    exact set, by a two-ray least-squares fit in floating point."""
    fit = Fit(taps, [case.OFFSETS] * 3, [triangle_table()] * 3, SETTINGS)
    result = FitResult()
    fit.step(0, 0, result)
    fit.step(1, 0, result)
    los, excess = list(result.los_delay[:2]), result.excess_delay[0]
    fit.ray = [[tuple(word) for word in band] for band in taps]
    table = np.array(triangle_table(), dtype=float)
    offsets = np.array(case.OFFSETS)

    def references(band, values):
        index = TABLE_PEAK + offsets[None, :] - BAND_STEP[band] * np.asarray(values)[:, None]
        return np.where((index >= 0) & (index < TABLE_POINTS), table[np.clip(index, 0, TABLE_POINTS - 1)], 0.0)

    for _ in range(3):
        delays = [np.arange(los[band] - TRACK_WIDTH // 2, los[band] + TRACK_WIDTH // 2) for band in range(2)]
        first = max(1, excess - TRACK_WIDTH // 2)
        candidates = np.arange(first, first + TRACK_WIDTH)
        energies = np.zeros((2, TRACK_WIDTH, TRACK_WIDTH))
        for band in range(2):
            shape = np.array([complex(value_i, value_q) for value_i, value_q in taps[band]])
            for row, delay in enumerate(delays[band]):
                if not exact:
                    energies[band, row] = int(fit.scores(band, [delay])[0]) + fit.scores(band, delay + candidates,
                                                                                          int(delay))
                    continue
                for column, value in enumerate(candidates):
                    basis = np.stack([references(band, [delay])[0], references(band, [delay + value])[0]], axis=1)
                    amplitudes = np.linalg.lstsq(basis, shape, rcond=None)[0]
                    energies[band, row, column] = -float(np.sum(np.abs(shape - basis @ amplitudes) ** 2))
        column = int(np.argmax(energies[0].max(axis=0) + energies[1].max(axis=0)))
        los = [int(delays[band][np.argmax(energies[band][:, column])]) for band in range(2)]
        excess = int(candidates[column])
    return los, excess


def census_of(seeds):
    records = records_of(seeds)
    for record in records:
        record["bound"] = best_on_chip_scores(record["taps"])
        record["cut"] = {shift: best_with_cut_sums(record["taps"], shift) for shift in CUT_SHIFTS}
        record["joint"] = {exact: joint_tracking(record["taps"], exact) for exact in (True, False)}
    return records


def within(delays, truth, los_bound, excess_bound):
    los, excess = delays
    los_error = max(abs(los[band] - truth.los[band]) for band in range(2))
    return los_error <= los_bound and abs(excess - truth.excess) <= excess_bound


def main():
    parser = argparse.ArgumentParser(description="Count the noisy clean-reflection records where the fit meets "
                                                 "its bounds wherever a two-ray least-squares fit does")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--misses", action="store_true", help="list every record that the fit misses")
    arguments = parser.parse_args()
    started = time.time()

    # Model every pair of seeds
    pairs = [(signal, noise) for signal in SIGNAL_SEEDS for noise in NOISE_SEEDS]
    print(f"census: {len(pairs)} pairs of seeds (signal {SIGNAL_SEEDS.start} to {SIGNAL_SEEDS.stop - 1}, noise "
          f"{NOISE_SEEDS.start} to {NOISE_SEEDS.stop - 1}), the eight signals of refl_l5_between each", flush=True)
    with Pool(arguments.jobs) as pool:
        records = [record for records in pool.imap(census_of, pairs) for record in records]
    print(f"census: {len(records)} records modelled in {time.time() - started:.0f} s", flush=True)

    # Count against the least-squares fit's margin and the bench's bounds
    missed = False
    for least_margin in MARGINS:
        counted = [record for record in records if within(record["least_squares"], record["truth"], *least_margin)]
        fit_met = [record for record in counted if within(record["reported"], record["truth"], case.LOS_BOUND,
                                                          case.EXCESS_BOUND)]
        bound_met = [record for record in counted if within(record["bound"], record["truth"], case.LOS_BOUND,
                                                            case.EXCESS_BOUND)]
        print(f"census: least squares within {least_margin[0]} and {least_margin[1]} steps in {len(counted)} "
              f"records; the fit within {case.LOS_BOUND} and {case.EXCESS_BOUND} in {len(fit_met)}; the best "
              f"pair on the chip's scores in {len(bound_met)}")
        for shift in CUT_SHIFTS:
            cut_met = [record for record in counted if within(record["cut"][shift], record["truth"], case.LOS_BOUND,
                                                              case.EXCESS_BOUND)]
            print(f"census:   the best pair in floating point with the sums cut to 2^{shift}: {len(cut_met)}")
        for exact, title in ((True, "by least squares in floating point"), (False, "on the chip's scores")):
            joint_met = [record for record in counted if within(record["joint"][exact], record["truth"],
                                                                case.LOS_BOUND, case.EXCESS_BOUND)]
            print(f"census:   joint tracking searches of {TRACK_WIDTH} by {TRACK_WIDTH} pairs {title}: "
                  f"{len(joint_met)}")
        missed = missed or len(fit_met) < len(counted) or not counted
        if arguments.misses:
            for record in counted:
                if record not in fit_met:
                    truth = record["truth"]
                    print(f"  miss: seeds {record['seeds']}, signal {record['signal']}, truth {truth.los[:2]} "
                          f"excess {truth.excess}, least squares {record['least_squares']}, fit "
                          f"{record['reported']}, best pair on the chip's scores {record['bound']}")

    if missed:
        print("census: FAIL, the fit misses its bounds where the least-squares fit meets them, or no record counts")
        sys.exit(1)
    print("census: PASS")


if __name__ == "__main__":
    main()
