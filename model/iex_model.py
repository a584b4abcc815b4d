#!/usr/bin/env python3
import argparse
import dataclasses
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from gen_coefficients import coefficients  # noqa: E402
from gen_sine import sine_table as sine_entries  # noqa: E402

CHANNELS = 16
RING = 1536
LATENCY = 1408
ENGINE_OFFSET = 1280
LAG = 1024
WINDOW = 72
FOLD = 1096
BINS = 137
BIN = 8
SWEEP_HOLD = 1120
DECISION_SPAN = 1120

ADDRESS_CONTROL = 0x04
ADDRESS_TONE_STEP = 0x08
ADDRESS_THRESHOLD = 0x0C
ADDRESS_TRACK_START = 0x10
ADDRESS_TRACK_SLOPE = 0x14
ADDRESS_TRACK_WIDTH = 0x18
ADDRESS_LOOP = 0x1C

RESET_VALUES = {
    ADDRESS_CONTROL: 0x0000_0000,
    ADDRESS_TONE_STEP: 0x0000_0000,
    ADDRESS_THRESHOLD: 0x0010_0000,
    ADDRESS_TRACK_START: 0x0000_0000,
    ADDRESS_TRACK_SLOPE: 0x0000_0000,
    ADDRESS_TRACK_WIDTH: 0x0000_0000,
    ADDRESS_LOOP: 0x0000_0403,
}

WRITE_MASKS = {
    ADDRESS_CONTROL: 0x0000_0001,
    ADDRESS_TONE_STEP: 0x0000_FFFF,
    ADDRESS_THRESHOLD: 0xFFFF_FFFF,
    ADDRESS_TRACK_START: 0x0000_FFFF,
    ADDRESS_TRACK_SLOPE: 0x0000_FFFF,
    ADDRESS_TRACK_WIDTH: 0x0000_FFFF,
    ADDRESS_LOOP: 0x0000_0F07,
}


@dataclasses.dataclass
class Config:
    excise_enable: int = 0
    tone_step: int = 0
    threshold: int = 0x0010_0000
    track_start: int = 0
    track_slope: int = 0
    track_width: int = 0
    decay: int = 3
    lock_count: int = 4

    @classmethod
    def from_registers(cls, writes):
        registers = dict(RESET_VALUES)
        for address, data in writes:
            address &= 0xFC
            if address in WRITE_MASKS:
                registers[address] = data & WRITE_MASKS[address]
        loop = registers[ADDRESS_LOOP]
        return cls(
            excise_enable=registers[ADDRESS_CONTROL] & 1,
            tone_step=registers[ADDRESS_TONE_STEP],
            threshold=registers[ADDRESS_THRESHOLD],
            track_start=registers[ADDRESS_TRACK_START],
            track_slope=registers[ADDRESS_TRACK_SLOPE],
            track_width=registers[ADDRESS_TRACK_WIDTH],
            decay=loop & 0x7,
            lock_count=(loop >> 8) & 0xF,
        )

    def register_writes(self):
        return [
            (ADDRESS_TONE_STEP, self.tone_step & 0xFFFF),
            (ADDRESS_THRESHOLD, self.threshold & 0xFFFF_FFFF),
            (ADDRESS_TRACK_START, self.track_start & 0xFFFF),
            (ADDRESS_TRACK_SLOPE, self.track_slope & 0xFFFF),
            (ADDRESS_TRACK_WIDTH, self.track_width & 0xFFFF),
            (ADDRESS_LOOP, ((self.lock_count & 0xF) << 8) | (self.decay & 0x7)),
            (ADDRESS_CONTROL, self.excise_enable & 1),
        ]


def status_word(locked, sweep_seen, excision_active, peak_bin, active_count):
    return (
        int(locked)
        | int(sweep_seen) << 1
        | int(excision_active) << 2
        | (peak_bin & 0xFF) << 8
        | (active_count & 0xFFFF) << 16
    )


def status_fields(word):
    return {
        "locked": word & 1,
        "sweep_seen": (word >> 1) & 1,
        "excision_active": (word >> 2) & 1,
        "config_pending": (word >> 3) & 1,
        "peak_bin": (word >> 8) & 0xFF,
        "active_count": (word >> 16) & 0xFFFF,
    }


def log2_channels(channels):
    if channels not in (16, 32, 64):
        raise ValueError(f"unsupported channel count {channels}")
    return int(math.log2(channels))


def sat16(values):
    return np.clip(values, -32768, 32767)


def pack_word(real, imaginary):
    return ((np.asarray(real, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(imaginary, dtype=np.int64) & 0xFFFF)


# polyphase filter

def polyphase(samples_i, samples_q, channels, start_index=0):
    log2c = log2_channels(channels)
    table = np.array(coefficients(channels), dtype=np.int64)
    count = len(samples_i)
    position = np.arange(count)
    branch = (start_index + position) % RING & (channels - 1)
    sum_i = np.zeros(count, dtype=np.int64)
    sum_q = np.zeros(count, dtype=np.int64)
    for tap in range(4):
        source = position - (tap << log2c)
        present = source >= 0
        source = np.where(present, source, 0)
        weight = table[tap * channels + branch]
        sum_i += weight * np.where(present, samples_i[source], 0)
        sum_q += weight * np.where(present, samples_q[source], 0)
    return sat16(sum_i >> 11), sat16(sum_q >> 11)


# fft

def twiddles(channels):
    real = [round(16384 * math.cos(2 * math.pi * m / channels)) for m in range(channels)]
    imaginary = [round(-16384 * math.sin(2 * math.pi * m / channels)) for m in range(channels)]
    return np.array(real, dtype=np.int64), np.array(imaginary, dtype=np.int64)


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def fft_frames(frames_re, frames_im):
    frames_re = np.asarray(frames_re, dtype=np.int64)
    frames_im = np.asarray(frames_im, dtype=np.int64)
    frame_count, channels = frames_re.shape
    log2c = log2_channels(channels)
    twiddle_re, twiddle_im = twiddles(channels)
    value_re = frames_re.copy()
    value_im = frames_im.copy()

    for stage in range(log2c):
        half = channels >> (stage + 1)
        blocks = channels // (2 * half)
        shaped_re = value_re.reshape(frame_count, blocks, 2, half)
        shaped_im = value_im.reshape(frame_count, blocks, 2, half)
        a_re, b_re = shaped_re[:, :, 0, :], shaped_re[:, :, 1, :]
        a_im, b_im = shaped_im[:, :, 0, :], shaped_im[:, :, 1, :]
        difference_re = (a_re - b_re) >> 1
        difference_im = (a_im - b_im) >> 1
        w_re = twiddle_re[np.arange(half) << stage]
        w_im = twiddle_im[np.arange(half) << stage]
        next_re = np.empty_like(shaped_re)
        next_im = np.empty_like(shaped_im)
        next_re[:, :, 0, :] = (a_re + b_re) >> 1
        next_im[:, :, 0, :] = (a_im + b_im) >> 1
        next_re[:, :, 1, :] = sat16((difference_re * w_re - difference_im * w_im) >> 14)
        next_im[:, :, 1, :] = sat16((difference_re * w_im + difference_im * w_re) >> 14)
        value_re = next_re.reshape(frame_count, channels)
        value_im = next_im.reshape(frame_count, channels)

    order = np.array([bit_reverse(p, log2c) for p in range(channels)])
    channel_re = np.empty_like(value_re)
    channel_im = np.empty_like(value_im)
    channel_re[:, order] = value_re
    channel_im[:, order] = value_im
    return channel_re, channel_im


def channelizer(samples_i, samples_q, channels, start_index=0):
    """Channel sample per accepted sample, for the slot of that sample's index."""
    y_re, y_im = polyphase(samples_i, samples_q, channels, start_index)
    lead = start_index % RING & (channels - 1)
    count = len(samples_i)
    total = -(-(lead + count) // channels) * channels
    padded_re = np.zeros(total, dtype=np.int64)
    padded_im = np.zeros(total, dtype=np.int64)
    padded_re[lead:lead + count] = y_re
    padded_im[lead:lead + count] = y_im
    x_re, x_im = fft_frames(padded_re.reshape(-1, channels), padded_im.reshape(-1, channels))
    return x_re.reshape(-1)[lead:lead + count], x_im.reshape(-1)[lead:lead + count]


# cyclic-prefix detector

def sine_table():
    return np.array(sine_entries(), dtype=np.int64)


def derotation(count, tone_step):
    table = sine_table()
    phase = (np.arange(count, dtype=np.int64) * (tone_step & 0xFFFF)) & 0xFFFF
    angle = phase >> 6
    quadrant = angle >> 8
    remainder = angle & 255
    cosine = np.choose(quadrant, [table[256 - remainder], -table[remainder], -table[256 - remainder], table[remainder]])
    sine = np.choose(quadrant, [table[remainder], table[256 - remainder], -table[remainder], -table[256 - remainder]])
    return cosine, sine


def to_signed24(values):
    return ((values + (1 << 23)) & 0xFFFFFF) - (1 << 23)


def detector(samples_i, samples_q, tone_step):
    x_i = np.asarray(samples_i, dtype=np.int64)
    x_q = np.asarray(samples_q, dtype=np.int64)
    count = len(x_i)
    y_i = np.zeros(count, dtype=np.int64)
    y_q = np.zeros(count, dtype=np.int64)
    if count > LAG:
        y_i[LAG:] = x_i[:count - LAG]
        y_q[LAG:] = x_q[:count - LAG]

    # lag product, zero until the line holds 1024 samples of this stream
    product_re = x_i * y_i + x_q * y_q
    product_im = x_q * y_i - x_i * y_q
    product_re[:LAG] = 0
    product_im[:LAG] = 0
    q_re = sat16(product_re >> 7)
    q_im = sat16(product_im >> 7)

    cosine, sine = derotation(count, tone_step)
    p_re = sat16((q_re * cosine + q_im * sine) >> 14)
    p_im = sat16((q_im * cosine - q_re * sine) >> 14)

    # moving sum, 24-bit wrap equals the modular difference of running sums
    cumulative_re = np.cumsum(p_re)
    cumulative_im = np.cumsum(p_im)
    s_re = cumulative_re.copy()
    s_im = cumulative_im.copy()
    s_re[WINDOW:] -= cumulative_re[:-WINDOW]
    s_im[WINDOW:] -= cumulative_im[:-WINDOW]
    s_re = to_signed24(s_re)
    s_im = to_signed24(s_im)
    return (np.abs(s_re) + np.abs(s_im)) & 0xFFFFFF


# timing loop

@dataclasses.dataclass
class Decision:
    sample: int
    index: int
    bin: int
    accumulator: int
    raw: bool
    held: bool
    active: bool
    first_frame: int
    last_frame: int


def circular_distance(a, b, modulus):
    difference = abs(a - b) % modulus
    return min(difference, modulus - difference)


class TimingLoop:
    def __init__(self, config, channels):
        self.config = config
        self.log2c = log2_channels(channels)
        self.decay = min(max(config.decay, 1), 4)
        self.lock_threshold = max(config.lock_count, 1)
        self.histogram = [0] * BINS
        self.accumulator = 0
        self.fold_maximum = 0
        self.fold_argument = 0
        self.peak_bin = 0
        self.folds = 0
        self.lock_run = 0
        self.locked = False
        self.sweep_seen = False
        self.last_sweep = None
        self.previous_active = False
        self.active_count = 0
        self.peaks = []

    def step(self, n, index, metric, sweep):
        if sweep:
            self.sweep_seen = True
            self.last_sweep = n
        enabled = bool(self.config.excise_enable) and self.locked and self.sweep_seen

        position = n % FOLD
        bin_number = position >> 3
        self.accumulator += metric
        decision = None
        if position & (BIN - 1) != BIN - 1:
            return enabled, decision

        accumulator = self.accumulator
        self.accumulator = 0

        # decision at the peak bin, against the previous fold's lock and peak
        if self.locked and bin_number == self.peak_bin:
            raw = accumulator >= self.config.threshold
            held = self.last_sweep is not None and n - self.last_sweep < SWEEP_HOLD
            active = self.previous_active if held else raw
            self.previous_active = active
            if active:
                self.active_count = (self.active_count + 1) & 0xFFFF
            first = ((index - (DECISION_SPAN - 1)) % RING) >> self.log2c
            decision = Decision(n, index, bin_number, accumulator, raw, held, active, first, index >> self.log2c)

        # histogram
        if n < FOLD:
            value = accumulator
        else:
            old = self.histogram[bin_number]
            value = (old - (old >> self.decay) + accumulator) & 0xFFFF_FFFF
        self.histogram[bin_number] = value
        if bin_number == 0 or value > self.fold_maximum:
            self.fold_maximum = value
            self.fold_argument = bin_number

        # fold end
        if bin_number == BINS - 1:
            stable = self.folds > 0 and circular_distance(self.fold_argument, self.peak_bin, BINS) <= 2
            self.lock_run = min(self.lock_run + 1, 15) if stable else 0
            self.peak_bin = self.fold_argument
            self.locked = self.lock_run >= self.lock_threshold
            self.folds += 1
            self.peaks.append((n, self.peak_bin, self.fold_maximum, stable, self.locked))
        return enabled, decision


# excision

class Excision:
    def __init__(self, config, channels):
        self.config = config
        self.channels = channels
        self.log2c = log2_channels(channels)
        self.frames = RING >> self.log2c
        self.active = [False] * self.frames
        self.sweep_in = [False] * self.frames
        self.enabled = [False] * self.frames
        self.fill = [0] * channels
        self.position = 0
        self.excision_active = False
        self.reach = config.track_width + (32768 >> self.log2c)
        slope = config.track_slope & 0xFFFF
        self.slope = slope - 0x10000 if slope & 0x8000 else slope

    def table_write(self, index, sweep, enabled):
        frame = index >> self.log2c
        if index & (self.channels - 1) == 0:
            self.active[frame] = False
            self.sweep_in[frame] = bool(sweep)
            self.enabled[frame] = bool(enabled)
        elif sweep:
            self.sweep_in[frame] = True

    def mark_active(self, first_frame, last_frame):
        frame = first_frame
        while True:
            self.active[frame] = True
            if frame == last_frame:
                break
            frame = (frame + 1) % self.frames

    def on_track(self, channel):
        distance = ((channel << (16 - self.log2c)) - self.position) & 0xFFFF
        if distance & 0x8000:
            distance -= 0x10000
        return abs(distance) < self.reach

    def engine(self, index, hold):
        slot = (index - ENGINE_OFFSET) % RING
        frame = slot >> self.log2c
        channel = slot & (self.channels - 1)
        if channel == 0:
            if self.sweep_in[frame]:
                self.position = self.config.track_start & 0xFFFF
            else:
                self.position = (self.position + self.slope) & 0xFFFF
        enabled = self.enabled[frame]
        self.excision_active = enabled
        recent = any(self.active[(frame - back) % self.frames] for back in range(4))
        if enabled and recent and self.on_track(channel):
            hold[slot] = self.fill[channel]
            return True
        self.fill[channel] = hold[slot] if enabled else 0
        return False


# whole stream

@dataclasses.dataclass
class Result:
    channels: int
    start_index: int
    words: list
    excised: np.ndarray
    metric: np.ndarray
    channel_words: np.ndarray
    status_trace: list
    decisions: list
    peaks: list
    lock_sample: int
    enable_sample: int

    @property
    def status(self):
        return status_fields(self.status_trace[-1]) if self.status_trace else status_fields(0)

    @property
    def status_word(self):
        return self.status_trace[-1] if self.status_trace else 0


def run(config, samples_i, samples_q, sweep, channels=CHANNELS, start_index=0):
    """One stream from a restart, every sample accepted, the first with index start_index."""
    log2c = log2_channels(channels)
    samples_i = np.asarray(samples_i, dtype=np.int64)
    samples_q = np.asarray(samples_q, dtype=np.int64)
    sweep = np.asarray(sweep, dtype=bool)
    count = len(samples_i)

    x_re, x_im = channelizer(samples_i, samples_q, channels, start_index)
    channel_words = pack_word(x_re, x_im)
    metric = detector(samples_i, samples_q, config.tone_step)

    loop = TimingLoop(config, channels)
    excision = Excision(config, channels)
    hold = [0] * RING
    word_list = channel_words.tolist()
    metric_list = metric.tolist()
    sweep_list = sweep.tolist()
    words = []
    excised = np.zeros(count, dtype=bool)
    status_trace = []
    decisions = []
    lock_sample = -1
    enable_sample = -1
    frame_size = 1 << log2c

    for n in range(count):
        index = (start_index + n) % RING

        # the channelizer's write of this slot lands long before the engine or the east reach it
        hold[index] = word_list[n]

        enabled, decision = loop.step(n, index, metric_list[n], sweep_list[n])
        excision.table_write(index, sweep_list[n], enabled)
        if decision is not None:
            decisions.append(decision)
            if decision.active:
                excision.mark_active(decision.first_frame, decision.last_frame)
        if loop.locked and lock_sample < 0:
            lock_sample = n
        if enabled and enable_sample < 0:
            enable_sample = n

        if excision.engine(index, hold) and n >= ENGINE_OFFSET:
            excised[n - ENGINE_OFFSET] = True

        if n >= LATENCY:
            source = n - LATENCY
            slot = (index - LATENCY) % RING
            first = int(slot & (frame_size - 1) == 0)
            last_of_frame = source + (frame_size - 1 - (slot & (frame_size - 1)))
            valid = last_of_frame + 1 >= 4 * frame_size
            word = hold[slot] if valid else 0
            words.append(first << 33 | int(valid) << 32 | word)

        status_trace.append(status_word(loop.locked, loop.sweep_seen, excision.excision_active,
                                        loop.peak_bin, loop.active_count))

    return Result(channels, start_index, words, excised, metric, channel_words, status_trace,
                  decisions, loop.peaks, lock_sample, enable_sample)


# vector files

def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.extend(int(token, 16) for token in text.split())
    return values


def read_case(stem):
    stem = pathlib.Path(stem)
    configuration = read_hex(stem.with_name(stem.name + ".cfg"))
    writes = list(zip(configuration[0::2], configuration[1::2]))
    lines = read_hex(stem.with_name(stem.name + ".in.hex"))
    samples_i = [(line >> 12) & 0xFFF for line in lines]
    samples_q = [line & 0xFFF for line in lines]
    samples_i = [value - 4096 if value & 0x800 else value for value in samples_i]
    samples_q = [value - 4096 if value & 0x800 else value for value in samples_q]
    sweep = [(line >> 24) & 1 for line in lines]
    return Config.from_registers(writes), samples_i, samples_q, sweep


def compare_words(expected, actual):
    """Slots whose words differ; a length difference counts from the shorter end."""
    mismatches = [s for s, (a, b) in enumerate(zip(expected, actual)) if a != b]
    mismatches += list(range(min(len(expected), len(actual)), max(len(expected), len(actual))))
    return mismatches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="path of a case without extension, e.g. tests/cases/workload")
    parser.add_argument("--channels", type=int, default=CHANNELS)
    arguments = parser.parse_args()

    config, samples_i, samples_q, sweep = read_case(arguments.case)
    result = run(config, samples_i, samples_q, sweep, arguments.channels)
    for name, value in result.status.items():
        print(f"{name} {value}")

    expected = read_hex(arguments.case + ".out.hex")
    mismatches = compare_words(expected, result.words)
    if mismatches:
        print(f"MISMATCH {len(mismatches)} words, first at slot {mismatches[0]}")
        return 1
    print(f"match {len(expected)} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
