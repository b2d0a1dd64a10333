#!/usr/bin/env python3
# Workload case generator

import math
import os
import sys
import time
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chip import (  # noqa: E402
    CH_ENABLE, CTRL, CTRL_COMMIT, CTRL_FIT_EN, Chip,
    band_register, estimator_register,
    CH_CTRL, CAR_RATE, CODE_RATE, TAP_OFFSET_LO, TAP_OFFSET_HI, A_INIT, B_INIT, A_TAPS, B_TAPS,
    CODE_LEN, A_START, B_START, COUNT_START, CODE_FRAC_START, WIN_LOS, WIN_REFL, WIN_TRACK,
)
from correlator import BANDS, CODE_WIDTH, ChannelSettings, CodeGenerator  # noqa: E402
from fit import BAND_STEP  # noqa: E402

SAMPLE_RATE = 45.012e6
MARK_PERIOD = 45012
EPOCHS = 3
SAMPLES = EPOCHS * MARK_PERIOD + 1
UPDATE_EPOCH = 1
FILTER_LENGTH = 150000

CARRIER = (1575.42e6, 1227.60e6, 1176.45e6)
CHIP_RATE = (1.023e6, 1.023e6, 10.23e6)
BANDWIDTH = (3.0e6, 2.5e6, 12.0e6)
CODE_LENGTH = (1023, 10230, 10230)

SIGNAL_SEED = 20240611
NOISE_SEED = 977

OUTPUT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "workload")


def stage_mask(stages):
    return sum(1 << (stage - 1) for stage in stages)


# GPS C/A code: G1 and G2 with the G2 delay and phase selector of each PRN
G1_TAPS = stage_mask((3, 10))
G2_TAPS = stage_mask((2, 3, 6, 8, 9, 10))
CA_CODE = {
    1: (5, (2, 6), 0o1440),
    2: (6, (3, 7), 0o1620),
    3: (7, (4, 8), 0o1710),
}

# L2: one 27-bit register with the L2C feedback polynomial, register B unused
L2_TAPS = stage_mask((3, 4, 5, 6, 9, 11, 13, 16, 19, 21, 24, 27))

# L5 I5 code: XA short-cycled at 8190 chips, XB advanced per PRN
XA_TAPS = stage_mask((9, 10, 12, 13))
XB_TAPS = stage_mask((1, 3, 4, 6, 7, 8, 12, 13))
XB_ADVANCE = {1: 266, 2: 365, 3: 804}
NEUMAN_HOFMAN_10 = (0, 0, 0, 0, 1, 1, 0, 1, 0, 1)

DEFAULT_OFFSETS = [-64, -46, -27, -9, 9, 27, 46, 64]
PROMPT_TAP = 4


@dataclass
class Reflection:
    excess: float
    amplitude: float
    phase: float


@dataclass
class Satellite:
    prn: int
    doppler: float
    cn0: float
    code_phase: tuple
    lead: tuple
    reflections: list
    neuman_hofman_start: int
    sign_modes: tuple
    offsets: tuple
    refl_count: int
    win_track_wn: int = 16
    l1_rate_error: float = 0.0


SATELLITES = [
    Satellite(
        prn=1, doppler=2150.0, cn0=49.0,
        code_phase=(211.3, 3120.6, 6138.2), lead=(0.12, -0.08, 0.35),
        reflections=[Reflection(0.3, 0.5, math.radians(40)), Reflection(0.8, 0.4, math.radians(200))],
        neuman_hofman_start=0, sign_modes=(0, 0, 2),
        offsets=(DEFAULT_OFFSETS, DEFAULT_OFFSETS, [-128] + DEFAULT_OFFSETS[1:]),
        refl_count=2, l1_rate_error=25.0,
    ),
    Satellite(
        prn=2, doppler=-1320.0, cn0=47.0,
        code_phase=(640.8, 8000.2, 3069.4), lead=(-0.05, 0.10, -0.20),
        reflections=[Reflection(0.15, 0.45, math.radians(120)), Reflection(0.9, 0.3, math.radians(300))],
        neuman_hofman_start=6, sign_modes=(0, 0, 2),
        offsets=(DEFAULT_OFFSETS, DEFAULT_OFFSETS, DEFAULT_OFFSETS[:7] + [127]),
        refl_count=2,
    ),
    Satellite(
        prn=3, doppler=640.0, cn0=51.0,
        code_phase=(905.5, 2000.7, 5115.6), lead=(0.30, 0.22, 0.60),
        reflections=[Reflection(0.45, 0.5, math.radians(250))],
        neuman_hofman_start=2, sign_modes=(0, 1, 3),
        offsets=(DEFAULT_OFFSETS, DEFAULT_OFFSETS, DEFAULT_OFFSETS),
        refl_count=1, win_track_wn=19,
    ),
]

UPDATE_OFFSETS = {(0, 0): [-48, -32, -16, 0, 16, 32, 48, 64], (2, 1): DEFAULT_OFFSETS[:4] + [12, 30, 48, 127]}

LOS_START = -32
W1_LOS = 64
REFL_START = 2
W1_REFL = 96


def log(message):
    print(message, flush=True)


def generator_settings(band, prn, l2_init):
    if band == 0:
        delay, _, _ = CA_CODE[prn]
        b_init = advance_register(10, G2_TAPS, 0x3FF, CODE_LENGTH[0] - delay)
        return ChannelSettings(a_init=0x3FF, b_init=b_init, a_taps=G1_TAPS, b_taps=G2_TAPS, code_len=1022, a_len=1022)
    if band == 1:
        return ChannelSettings(a_init=l2_init, b_init=0, a_taps=L2_TAPS, b_taps=0, code_len=10229, a_len=10229)
    b_init = advance_register(13, XB_TAPS, 0x1FFF, XB_ADVANCE[prn])
    return ChannelSettings(a_init=0x1FFF, b_init=b_init, a_taps=XA_TAPS, b_taps=XB_TAPS, code_len=10229, a_len=8189)


def advance_register(width, taps, state, steps):
    generator = CodeGenerator(width)
    settings = ChannelSettings(a_taps=taps, code_len=0x3FFF, a_len=0x3FFF)
    generator.load(state, 0, 0, 0)
    for _ in range(steps):
        generator.advance(settings)
    return generator.a


def code_sequence(band, settings):
    """One code period from the chip's own generator."""
    generator = CodeGenerator(CODE_WIDTH[band])
    generator.load(settings.a_init, settings.b_init, 0, 0)
    chips = []
    for _ in range(CODE_LENGTH[band]):
        chips.append(generator.chip())
        generator.advance(settings)
    return np.array(chips, dtype=np.int64)


def check_ca_code(prn, chips):
    """Compare with the phase-selector form of G2 and the first ten chips."""
    _, (first_tap, second_tap), first_chips = CA_CODE[prn]
    g1 = [1] * 10
    g2 = [1] * 10
    expected = []
    for _ in range(CODE_LENGTH[0]):
        expected.append(g1[9] ^ g2[first_tap - 1] ^ g2[second_tap - 1])
        g1 = [g1[2] ^ g1[9]] + g1[:9]
        g2 = [g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]] + g2[:9]
    if chips.tolist() != expected:
        raise SystemExit(f"C/A code of PRN {prn} differs from its phase-selector form")
    if int("".join(str(chip) for chip in expected[:10]), 2) != first_chips:
        raise SystemExit(f"C/A code of PRN {prn} does not start with octal {first_chips:o}")


def start_state(band, settings, count):
    generator = CodeGenerator(CODE_WIDTH[band])
    generator.load(settings.a_init, settings.b_init, 0, 0)
    for _ in range(count):
        generator.advance(settings)
    return generator.state()


def reference_table(band):
    """Ideal triangle through a zero-phase brick-wall filter, 16384 at the peak."""
    limit = BANDWIDTH[band] / CHIP_RATE[band]
    frequency = np.linspace(0.0, limit, 40001)
    spectrum = np.sinc(frequency) ** 2
    delay = (np.arange(257) - 128) / 64.0
    response = np.cos(2 * np.pi * np.outer(delay, frequency)) * spectrum
    values = np.trapezoid(response, frequency, axis=1)
    return [int(value) for value in np.rint(values / values[128] * 16384)]


def reference_writes(tables):
    writes = []
    for band, table in enumerate(tables):
        for index, value in enumerate(table):
            if band < 2:
                bank, word = index % 4, 65 * band + index // 4
            else:
                bank, word = (index // 2) % 4, 65 * band + 2 * (index // 8) + index % 2
            writes.append(((bank << 8) | word, value & 0xFFFFFFFF))
    return writes


def rate_word(value):
    return int(round(value / SAMPLE_RATE * 2 ** 32)) & 0xFFFFFFFF


def offset_words(offsets):
    return [sum((offsets[4 * half + tap] & 0xFF) << (8 * tap) for tap in range(4)) for half in range(2)]


def build_channels(satellites, rng):
    """Register settings and truth for every satellite and band."""
    channels = []
    for satellite in satellites:
        l2_init = int(rng.integers(1, 1 << 27))
        bands = []
        for band in range(3):
            settings = generator_settings(band, satellite.prn, l2_init)
            chips = code_sequence(band, settings)
            if band == 0:
                check_ca_code(satellite.prn, chips)

            # Start the replica leading the line of sight
            code_rate = rate_word(CHIP_RATE[band] * (1 + satellite.doppler / CARRIER[0]))
            replica = satellite.code_phase[band] + satellite.lead[band] + 2
            count_start = int(math.floor(replica)) % CODE_LENGTH[band]
            fraction_start = int(round((replica - math.floor(replica)) * 2 ** 32)) & 0xFFFFFFFF
            a_start, b_start, _, count_a_start = start_state(band, settings, count_start)

            doppler = satellite.doppler * CARRIER[band] / CARRIER[0]
            car_rate = rate_word(doppler - (satellite.l1_rate_error if band == 0 else 0.0))
            offsets = satellite.offsets[band]
            registers = {
                CH_CTRL: satellite.sign_modes[band] | (PROMPT_TAP << 4),
                CAR_RATE: car_rate,
                CODE_RATE: code_rate,
                TAP_OFFSET_LO: offset_words(offsets)[0],
                TAP_OFFSET_HI: offset_words(offsets)[1],
                A_INIT: settings.a_init,
                B_INIT: settings.b_init,
                A_TAPS: settings.a_taps,
                B_TAPS: settings.b_taps,
                CODE_LEN: settings.code_len | (settings.a_len << 16),
                A_START: a_start,
                B_START: b_start,
                COUNT_START: count_start | (count_a_start << 16),
                CODE_FRAC_START: fraction_start,
            }
            bands.append({
                "registers": registers,
                "chips": chips,
                "doppler": doppler,
                "code_start": count_start - 2 + fraction_start / 2 ** 32,
                "code_rate": code_rate,
                "carrier_phase": rng.uniform(0, 2 * math.pi),
                "true_delay": 64 * satellite.lead[band] / BAND_STEP[band],
            })
        channels.append(bands)
    return channels


def make_samples(satellites, channels, noise_rng, samples, filter_length, bandwidth):
    """2-bit I and Q words of all three bands, unfiltered where bandwidth is None."""
    first = -((filter_length - samples) // 2)
    index = np.arange(first, first + filter_length, dtype=np.float64)
    frequency = np.fft.fftfreq(filter_length, 1 / SAMPLE_RATE)
    words = np.zeros(samples, dtype=np.int64)

    for band in range(3):
        log(f"samples: {BANDS[band]}")
        signal = np.zeros(filter_length, dtype=np.complex128)
        for satellite, bands in zip(satellites, channels):
            truth = bands[band]
            amplitude = math.sqrt(10 ** (satellite.cn0 / 10) * 2 / SAMPLE_RATE)
            code_phase = truth["code_start"] + index * (truth["code_rate"] / 2 ** 32) - satellite.lead[band]
            carrier = 2 * np.pi * truth["doppler"] * index / SAMPLE_RATE + truth["carrier_phase"]

            rays = [Reflection(0.0, 1.0, 0.0)] + satellite.reflections
            for ray in rays:
                # Delay the code, and turn the carrier by the extra path
                phase = code_phase - ray.excess * BAND_STEP[band]
                chips = truth["chips"][np.floor(phase).astype(np.int64) % CODE_LENGTH[band]]
                value = 1.0 - 2.0 * chips
                if band == 2:
                    period = np.floor(phase / CODE_LENGTH[band]).astype(np.int64)
                    secondary = np.array(NEUMAN_HOFMAN_10)[(period + satellite.neuman_hofman_start) % 10]
                    value = value * (1.0 - 2.0 * secondary)
                extra = ray.phase - 2 * np.pi * CARRIER[band] * ray.excess / CHIP_RATE[0]
                signal += amplitude * ray.amplitude * value * np.exp(1j * (carrier + extra))

        # Add noise, band-limit and quantize
        noise = noise_rng.standard_normal((2, filter_length))
        spectrum = np.fft.fft(signal + noise[0] + 1j * noise[1])
        if bandwidth is not None:
            spectrum[np.abs(frequency) > bandwidth[band]] = 0
        filtered = np.fft.ifft(spectrum)[-first:-first + samples]
        threshold = np.sqrt(np.mean(filtered.real ** 2 + filtered.imag ** 2) / 2)
        for part, values in enumerate((filtered.real, filtered.imag)):
            code = (values < 0).astype(np.int64) * 2 + (np.abs(values) >= threshold).astype(np.int64)
            words |= code << (4 * band + 2 * part)
    return words


def band_writes(channels):
    writes = []
    for band in range(3):
        for channel, bands in enumerate(channels):
            for offset, value in sorted(bands[band]["registers"].items()):
                writes.append((band_register(band, channel, offset), value))
    return writes


def setup_writes(channels):
    writes = [(CH_ENABLE, 0x7)] + band_writes(channels)
    for channel, satellite in enumerate(SATELLITES):
        writes.append((estimator_register(channel, WIN_LOS), (LOS_START & 0xFF) | (W1_LOS << 16)))
        writes.append((estimator_register(channel, WIN_REFL), REFL_START | (W1_REFL << 16)))
        writes.append((estimator_register(channel, WIN_TRACK), satellite.win_track_wn | (satellite.refl_count << 8)))
    writes.append((CTRL, CTRL_COMMIT | CTRL_FIT_EN))
    return writes


def update_writes(channels):
    writes = []
    for (band, channel), offsets in UPDATE_OFFSETS.items():
        low, high = offset_words(offsets)
        writes.append((band_register(band, channel, TAP_OFFSET_LO), low))
        writes.append((band_register(band, channel, TAP_OFFSET_HI), high))
    writes.append((band_register(0, 0, CAR_RATE), rate_word(channels[0][0]["doppler"])))
    writes.append((CTRL, CTRL_COMMIT | CTRL_FIT_EN))
    return writes


def write_mem(folder, name, values, digits):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("".join(f"{value:0{digits}x}\n" for value in values))
    log(f"wrote {name}: {len(values)} lines")


def write_case(folder, timing, samples, setup, memory, update, records, expected):
    """The bench's case files: counts, register and memory writes, samples and expected records."""
    sample_count, mark_period, update_epoch = timing
    counts = [sample_count, mark_period, len(records), len(setup), len(memory), len(update)]
    counts += [len(data) for data in expected] + [update_epoch]
    write_mem(folder, "counts.mem", counts, 8)
    write_mem(folder, "setup.mem", [(address << 32) | data for address, data in setup], 12)
    write_mem(folder, "ref.mem", [(address << 32) | data for address, data in memory], 12)
    write_mem(folder, "update.mem", [(address << 32) | data for address, data in update], 12)
    write_mem(folder, "samples.mem", samples.tolist(), 3)
    for num_sat, data in enumerate(expected, start=1):
        write_mem(folder, f"expected_{num_sat}.mem", list(data), 2)


def expected_records(memory, samples, marked, writes):
    """Record bytes for NUM_SAT 1, 2 and 3, and the records of the last run."""
    expected = []
    for num_sat in (1, 2, 3):
        log(f"model: NUM_SAT {num_sat}")
        chip = Chip(num_sat)
        for address, data in memory:
            chip.write_memory(address, data)
        records = chip.run(samples, marked, writes, log=log)
        expected.append(b"".join(entry.data for entry in records))
    return expected, records


def secondary_chip(satellite, truth, band, sample):
    """Secondary code chip of the line of sight's code period at a sample."""
    if band != 2:
        return 0
    phase = truth["code_start"] + sample * truth["code_rate"] / 2 ** 32 - satellite.lead[band]
    period = math.floor(phase / CODE_LENGTH[band])
    return NEUMAN_HOFMAN_10[(period + satellite.neuman_hofman_start) % 10]


def print_summary(records, channels):
    log("summary: fitted against true values, delays in grid steps of 1/64 L1 chip")
    for entry in records:
        mark = (entry.epoch + 1) * MARK_PERIOD
        log(f"record of epoch {entry.epoch}, settings of epoch {entry.settings_epoch}, {len(entry.data)} bytes")
        for item in entry.channels:
            satellite = SATELLITES[item.channel]
            truth = channels[item.channel]
            result = item.result
            los = "  ".join(
                f"{BANDS[band]} {result.los_delay[band]} ({truth[band]['true_delay']:.1f})" for band in range(3)
            )

            # Pair each excess delay with its L1 amplitude against the line of sight
            los_magnitude = max(1.0, math.hypot(*result.amplitude[0][0]))
            rays = sorted(
                (result.excess_delay[ray - 1], math.hypot(*result.amplitude[0][ray]) / los_magnitude)
                for ray in range(1, item.fit_settings.refl_count + 1)
            )
            fitted = ", ".join(f"{excess} x{ratio:.2f}" for excess, ratio in rays)
            true = ", ".join(f"{64 * ray.excess:.1f} x{ray.amplitude:.2f}" for ray in satellite.reflections)

            # Compare the corrected carrier with the line of sight's phase at the mark
            errors = []
            for band in range(3):
                word = int.from_bytes(item.record[6 + 22 * band:10 + 22 * band], "little")
                cycles = truth[band]["doppler"] * mark / SAMPLE_RATE + truth[band]["carrier_phase"] / (2 * math.pi)
                cycles += 0.5 * secondary_chip(satellite, truth[band], band, mark - MARK_PERIOD)
                error = (word / 65536 - cycles + 0.5) % 1.0 - 0.5
                errors.append(f"{BANDS[band]} {360 * error:.0f}")
            signs = "".join(str(int(dump.subtract)) for dump in item.dumps)

            log(f"  channel {item.channel}: LOS {los}")
            log(f"    reflections, excess x amplitude {fitted} (true {true})")
            log(f"    carrier error in degrees {'  '.join(errors)}, signs L1 L2 L5 {signs}")


def main():
    started = time.time()
    os.makedirs(OUTPUT, exist_ok=True)
    rng = np.random.default_rng(SIGNAL_SEED)
    noise_rng = np.random.default_rng(NOISE_SEED)

    log("settings: codes, start states and rates")
    channels = build_channels(SATELLITES, rng)
    log("reference tables")
    tables = [reference_table(band) for band in range(3)]
    memory = reference_writes(tables)
    samples = make_samples(SATELLITES, channels, noise_rng, SAMPLES, FILTER_LENGTH, BANDWIDTH)
    marked = np.zeros(SAMPLES, dtype=bool)
    marked[::MARK_PERIOD] = True

    setup = setup_writes(channels)
    update = update_writes(channels)
    expected, records = expected_records(memory, samples, marked, {-1: setup, UPDATE_EPOCH: update})

    write_case(OUTPUT, (SAMPLES, MARK_PERIOD, UPDATE_EPOCH), samples, setup, memory, update, records, expected)

    print_summary(records, channels)
    log(f"done in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
