# Chip model over a sample stream

import copy
from dataclasses import dataclass, field

import numpy as np

from correlator import CODE_WIDTH, TAPS, Channel, ChannelSettings, to_signed
from fit import FitResult, FitSettings, fit
import record

CORE_CYCLES_PER_SAMPLE = 3
CHANNELS = 3

CTRL = 0x001
CH_ENABLE = 0x005
MARK_SPACING = 0x007
MARK_TIMEOUT = 0x008

CTRL_COMMIT = 1 << 0
CTRL_CORE_RST = 1 << 1
CTRL_SMP_RST = 1 << 2
CTRL_FIT_EN = 1 << 3

BAND_BASE = (0x100, 0x200, 0x300)
ESTIMATOR_BASE = 0x400

CH_CTRL, CAR_RATE, CODE_RATE, TAP_OFFSET_LO, TAP_OFFSET_HI = range(5)
A_INIT, B_INIT, A_TAPS, B_TAPS, CODE_LEN = range(5, 10)
A_START, B_START, COUNT_START, CODE_FRAC_START = range(10, 14)
WIN_LOS, WIN_REFL, WIN_TRACK = range(3)


def band_register(band, channel, offset):
    return BAND_BASE[band] + 0x20 * channel + offset


def estimator_register(channel, offset):
    return ESTIMATOR_BASE + 0x10 * channel + offset


def band_field_mask(band, offset):
    width_mask = (1 << CODE_WIDTH[band]) - 1
    masks = {
        CH_CTRL: 0x73,
        CODE_LEN: 0x3FFF3FFF,
        COUNT_START: 0x3FFF3FFF,
        A_INIT: width_mask,
        B_INIT: width_mask,
        A_TAPS: width_mask,
        B_TAPS: width_mask,
        A_START: width_mask,
        B_START: width_mask,
    }
    return masks.get(offset, 0xFFFFFFFF)


ESTIMATOR_FIELD_MASK = (0x00FF00FF, 0x00FF00FF, 0x000003FF)


def shadow_mask(address):
    """Field mask of a shadowed register, or None for any other address."""
    if address == CH_ENABLE:
        return 0x7
    for band, base in enumerate(BAND_BASE):
        if base <= address < base + 0x20 * CHANNELS:
            offset = (address - base) & 0x1F
            return band_field_mask(band, offset) if offset <= CODE_FRAC_START else None
    if ESTIMATOR_BASE <= address < ESTIMATOR_BASE + 0x10 * CHANNELS:
        offset = (address - ESTIMATOR_BASE) & 0xF
        return ESTIMATOR_FIELD_MASK[offset] if offset <= WIN_TRACK else None
    return None


@dataclass
class Settings:
    enable: int
    channels: list
    windows: list

    @classmethod
    def from_registers(cls, values, num_sat):
        def read(address):
            return values.get(address, 0)

        channels = []
        for band in range(3):
            band_settings = []
            for channel in range(CHANNELS):
                def field(offset):
                    return read(band_register(band, channel, offset))

                ch_ctrl = field(CH_CTRL)
                taps = field(TAP_OFFSET_LO) | (field(TAP_OFFSET_HI) << 32)
                band_settings.append(ChannelSettings(
                    sign_mode=ch_ctrl & 3,
                    prompt=(ch_ctrl >> 4) & 7,
                    car_rate=to_signed(field(CAR_RATE), 32),
                    code_rate=field(CODE_RATE),
                    offsets=[to_signed(taps >> (8 * tap), 8) for tap in range(TAPS)],
                    a_init=field(A_INIT),
                    b_init=field(B_INIT),
                    a_taps=field(A_TAPS),
                    b_taps=field(B_TAPS),
                    code_len=field(CODE_LEN) & 0x3FFF,
                    a_len=(field(CODE_LEN) >> 16) & 0x3FFF,
                    a_start=field(A_START),
                    b_start=field(B_START),
                    count_start=field(COUNT_START) & 0x3FFF,
                    count_a_start=(field(COUNT_START) >> 16) & 0x3FFF,
                    code_frac_start=field(CODE_FRAC_START),
                ))
            channels.append(band_settings)

        windows = [
            FitSettings.from_registers(*(read(estimator_register(channel, offset)) for offset in range(3)))
            for channel in range(CHANNELS)
        ]
        enable = read(CH_ENABLE) & ((1 << num_sat) - 1)
        return cls(enable, channels, windows)


@dataclass
class ChannelEpoch:
    channel: int
    dumps: list
    fit_settings: FitSettings
    offsets: list
    result: FitResult
    record: bytes = b""


@dataclass
class EpochRecord:
    epoch: int
    settings_epoch: int
    flags: int
    mask: int
    channels: list = field(default_factory=list)
    data: bytes = b""


class Chip:
    def __init__(self, num_sat):
        assert 1 <= num_sat <= CHANNELS
        self.num_sat = num_sat
        self.shadow = {}
        self.commit_pending = False
        self.fit_enable = False
        self.mark_spacing = 134000
        self.mark_timeout = 136000
        self.reference_banks = [[0] * 256 for _ in range(4)]
        self.shape_banks = [[0] * 256 for _ in range(3)]
        self.channels = [[Channel(band) for _ in range(num_sat)] for band in range(3)]

    def write_register(self, address, data):
        mask = shadow_mask(address)
        if mask is not None:
            self.shadow[address] = data & mask
        elif address == CTRL:
            if data & (CTRL_CORE_RST | CTRL_SMP_RST):
                raise NotImplementedError("the model has no domain resets")
            self.fit_enable = bool(data & CTRL_FIT_EN)
            if data & CTRL_COMMIT:
                self.commit_pending = True
        elif address == MARK_SPACING:
            self.mark_spacing = data & 0xFFFFF
        elif address == MARK_TIMEOUT:
            self.mark_timeout = data & 0xFFFFF

    def write_memory(self, address, data):
        bank = (address >> 8) & 7
        if bank < 4:
            self.reference_banks[bank][address & 0xFF] = data & 0xFFFF

    def reference_table(self, band):
        table = []
        for index in range(257):
            if band < 2:
                bank, word = index % 4, 65 * band + index // 4
            else:
                bank, word = (index // 2) % 4, 65 * band + 2 * (index // 8) + index % 2
            table.append(to_signed(self.reference_banks[bank][word], 16))
        return table

    def accepted_marks(self, marked):
        """Accepted mark samples, and the early marks seen after each one."""
        accepted = []
        early = []
        for sample in np.flatnonzero(marked).tolist():
            if not accepted or (sample - accepted[-1]) * CORE_CYCLES_PER_SAMPLE >= self.mark_spacing:
                accepted.append(sample)
                early.append(False)
            else:
                early[-1] = True
        return accepted, early

    def close_epoch(self, epoch, active, settings_epoch, flags, log):
        """Dump, fit and format the epoch that ends at this mark."""
        tables = [self.reference_table(band) for band in range(3)]
        entry = EpochRecord(epoch, settings_epoch, flags, active.enable)

        for channel in range(self.num_sat):
            if not active.enable >> channel & 1:
                continue
            dumps = [self.channels[band][channel].dump(active.channels[band][channel]) for band in range(3)]
            offsets = [active.channels[band][channel].offsets for band in range(3)]
            for band in range(3):
                for tap, (value_i, value_q) in enumerate(dumps[band].taps):
                    address = 32 * (epoch % 8) + 8 * channel + tap
                    self.shape_banks[band][address] = ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF)

            windows = active.windows[channel]
            if self.fit_enable:
                result = fit([dump.taps for dump in dumps], offsets, tables, windows)
            else:
                result = FitResult()
            if log:
                log(f"  epoch {epoch} channel {channel}: fitted, LOS {result.los_delay}, excess {result.excess_delay}")
            entry.channels.append(ChannelEpoch(channel, dumps, windows, offsets, result))

        entry.data = record.header(flags, epoch, settings_epoch, active.enable, self.num_sat)
        for item in entry.channels:
            item.record = record.channel_block(
                item.channel,
                [dump.subtract for dump in item.dumps],
                [dump.snapshot for dump in item.dumps],
                item.result,
            )
            entry.data += item.record
        return entry

    def run(self, samples, marked, writes, log=None):
        """Process the stream. writes[e] is written during epoch e, writes[-1] before the first mark."""
        samples = np.asarray(samples, dtype=np.int64)
        for address, data in writes.get(-1, []):
            self.write_register(address, data)
        accepted, early = self.accepted_marks(marked)

        records = []
        active = None
        settings_epoch = 0
        for epoch, mark in enumerate(accepted):
            # Close the previous epoch with its own settings
            if epoch > 0:
                flags = record.FLAG_FIRST_EPOCH if epoch == 1 else 0
                if early[epoch - 1]:
                    flags |= record.FLAG_MARK_EARLY
                if (mark - accepted[epoch - 1]) * CORE_CYCLES_PER_SAMPLE > self.mark_timeout:
                    flags |= record.FLAG_MARK_MISSING
                records.append(self.close_epoch(epoch - 1, active, settings_epoch, flags, log))

            # Make the committed settings active
            previous = active
            if self.commit_pending:
                active = Settings.from_registers(copy.deepcopy(self.shadow), self.num_sat)
                settings_epoch = epoch
                self.commit_pending = False
            elif active is None:
                active = Settings.from_registers({}, self.num_sat)

            # Start the newly enabled channels and run every enabled one
            end = accepted[epoch + 1] if epoch + 1 < len(accepted) else len(samples)
            previous_enable = previous.enable if previous else 0
            for channel in range(self.num_sat):
                if not active.enable >> channel & 1:
                    for band in range(3):
                        self.channels[band][channel].running = False
                    continue
                for band in range(3):
                    state = self.channels[band][channel]
                    settings = active.channels[band][channel]
                    if not previous_enable >> channel & 1:
                        state.start(settings)
                    state.run(samples[mark:end], settings)
            if log:
                log(f"epoch {epoch}: correlated samples {mark} to {end - 1}")

            for address, data in writes.get(epoch, []):
                self.write_register(address, data)

        return records
