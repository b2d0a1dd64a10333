# Record bytes

from cordic import cordic
from fit import BAND_STEP

HEADER_BYTE = 0xA5
FLAG_FIRST_EPOCH = 1 << 0
FLAG_MARK_EARLY = 1 << 1
FLAG_MARK_MISSING = 1 << 2


def little_endian(value, size):
    return bytes((value >> (8 * position)) & 0xFF for position in range(size))


def corrected_code(snapshot, band, los_delay):
    prompt = (snapshot.count - 2) & 0xFFFF
    measured = (prompt << 16) | (snapshot.fraction >> 16)
    return (measured - 1024 * BAND_STEP[band] * los_delay) & 0xFFFFFFFF


def corrected_carrier(snapshot, los_phase):
    measured = ((snapshot.cycles & 0xFFFF) << 16) | (snapshot.phase >> 16)
    offset = los_phase - 0x10000 if los_phase & 0x8000 else los_phase
    return (measured + offset) & 0xFFFFFFFF


def header(flags, epoch, settings_epoch, mask, num_sat):
    return (
        bytes([HEADER_BYTE, flags])
        + little_endian(epoch, 2)
        + little_endian(settings_epoch, 2)
        + bytes([mask, num_sat])
    )


def channel_block(channel, signs, snapshots, result):
    """One channel's 72 bytes from its dump signs, snapshots and fit."""
    block = bytes([channel, sum(1 << band for band in range(3) if signs[band])])
    for band in range(3):
        polar = [cordic(*result.amplitude[band][ray]) for ray in range(3)]
        block += little_endian(corrected_code(snapshots[band], band, result.los_delay[band]), 4)
        block += little_endian(corrected_carrier(snapshots[band], polar[0][1]), 4)
        block += little_endian(result.los_delay[band], 2)
        for magnitude, phase in polar:
            block += little_endian(magnitude, 2) + little_endian(phase, 2)
    block += little_endian(result.excess_delay[0], 2) + little_endian(result.excess_delay[1], 2)
    assert len(block) == 72
    return block
