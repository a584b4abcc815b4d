import dataclasses
import math

import numpy as np

from iex_model import Config

FFT_SIZE = 1024
PREFIX = 72
LONG_PREFIX = 88
SYMBOLS_PER_HALF_SUBFRAME = 14
FULL_SCALE = 2047


@dataclasses.dataclass
class Symbol:
    start: int
    prefix: int
    active: bool

    @property
    def end(self):
        return self.start + self.prefix + FFT_SIZE - 1


@dataclasses.dataclass
class Scenario:
    name: str
    config: Config
    samples_i: np.ndarray
    samples_q: np.ndarray
    sweep: np.ndarray
    symbols: list
    sweep_starts: list
    description: str


def symbol_plan(first_start, count, long_position, activity):
    """Symbols from first_start on; symbol k has the long prefix when k % 14 == long_position."""
    symbols = []
    start = first_start
    for k in range(count):
        prefix = LONG_PREFIX if k % SYMBOLS_PER_HALF_SUBFRAME == long_position else PREFIX
        symbols.append(Symbol(start, prefix, bool(activity(k))))
        start += prefix + FFT_SIZE
    return symbols


def ofdm(length, symbols, subcarriers, rms, rng):
    signal = np.zeros(length, dtype=complex)
    bins = np.arange(-(subcarriers // 2), subcarriers - subcarriers // 2) % FFT_SIZE
    for symbol in symbols:
        if not symbol.active:
            continue
        spectrum = np.zeros(FFT_SIZE, dtype=complex)
        spectrum[bins] = (rng.choice([-1.0, 1.0], subcarriers) + 1j * rng.choice([-1.0, 1.0], subcarriers))
        body = np.fft.ifft(spectrum)
        waveform = np.concatenate([body[-symbol.prefix:], body])
        low = max(symbol.start, 0)
        high = min(symbol.start + len(waveform), length)
        if low < high:
            signal[low:high] = waveform[low - symbol.start:high - symbol.start]
    scale = rms * FFT_SIZE / math.sqrt(2 * subcarriers)
    return signal * scale


def sweep_phase(length, sweep_starts, period, start_frequency, chirp_rate):
    """Phase in cycles of the emission after dechirp, restarting at each sweep start."""
    n = np.arange(length)
    starts = sorted(sweep_starts)
    reference = np.full(length, starts[0] - period if starts else -period, dtype=np.int64)
    for start in starts:
        reference[n >= start] = start
    elapsed = n - reference
    return start_frequency * elapsed + 0.5 * chirp_rate * elapsed.astype(float) ** 2


def radar_returns(length, sweep_starts, tones, noise, rng):
    signal = np.zeros(length, dtype=complex)
    n = np.arange(length)
    edges = [0] + [s for s in sorted(sweep_starts) if 0 < s < length] + [length]
    for low, high in zip(edges[:-1], edges[1:]):
        for frequency, amplitude in tones:
            phase = rng.uniform(0, 2 * math.pi)
            signal[low:high] += amplitude * np.exp(1j * (2 * math.pi * frequency * n[low:high] + phase))
    signal += noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    return signal


def quantize(signal):
    samples_i = np.clip(np.round(signal.real), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    samples_q = np.clip(np.round(signal.imag), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    return samples_i, samples_q


def track_config(channels, tone_step, start_frequency, subcarriers, guard_channels):
    """Track registers that follow an emission of the given width whose centre moves tone_step / 2**26 cycles per sample squared."""
    chirp_rate = tone_step / 2 ** 26
    frame = channels
    start = round(65536 * (start_frequency + chirp_rate * (frame - 1) / 2)) & 0xFFFF
    slope = channels * tone_step // 1024
    half_band = subcarriers * 65536 // (2 * FFT_SIZE)
    width = half_band + guard_channels * (65536 // channels)
    return start, slope, width


def build(name, description, length, seed, channels, config, sweep_starts, sweep_period,
          symbols, subcarriers, emission_rms, start_frequency, tones, noise):
    chirp_rate = config.tone_step / 2 ** 26
    emission = ofdm(length, symbols, subcarriers, emission_rms, np.random.default_rng([seed, 1]))
    if emission_rms:
        phase = sweep_phase(length, sweep_starts, sweep_period, start_frequency, chirp_rate)
        emission = emission * np.exp(2j * math.pi * phase)
    radar = radar_returns(length, sweep_starts, tones, noise, np.random.default_rng([seed, 2]))
    samples_i, samples_q = quantize(emission + radar)
    sweep = np.zeros(length, dtype=bool)
    for start in sweep_starts:
        if 0 <= start < length:
            sweep[start] = True
    return Scenario(name, config, samples_i, samples_q, sweep, symbols,
                    [s for s in sweep_starts if 0 <= s < length], description)


RADAR_TONES = [(0.0713, 150.0), (-0.1542, 110.0), (0.2317, 70.0), (0.3904, 40.0)]
TONE_STEP = 4096
SUBCARRIERS = 400
EMISSION_RMS = 560.0
START_FREQUENCY = -0.31
THRESHOLD = 0x0003_0000
SWEEP_PERIOD = 6144


def workload(seed=1, channels=32):
    length = 13600
    # symbol 7 carries the long prefix and starts at the last sample of a frame, after the idle symbol 6;
    # the second sweep start falls inside the active symbol 5
    long_start = 9024 // channels * channels + channels - 1
    sweep_starts = [905, long_start - 1700]
    first_start = long_start - 7 * (PREFIX + FFT_SIZE)
    symbols = symbol_plan(first_start, 14, 7, lambda k: k != 6)
    start, slope, width = track_config(channels, TONE_STEP, START_FREQUENCY, SUBCARRIERS, 2)
    config = Config(excise_enable=1, tone_step=TONE_STEP, threshold=THRESHOLD, track_start=start,
                    track_slope=slope, track_width=width, decay=2, lock_count=2)
    return build("workload", "sustained emission, lock, excision, two sweep starts, long prefix at a frame end",
                 length, seed, channels, config, sweep_starts, SWEEP_PERIOD, symbols, SUBCARRIERS,
                 EMISSION_RMS, START_FREQUENCY, RADAR_TONES, 6.0)


def quiet(seed=2, channels=32):
    length = 4608
    sweep_starts = [700]
    start, slope, width = track_config(channels, TONE_STEP, START_FREQUENCY, SUBCARRIERS, 2)
    config = Config(excise_enable=1, tone_step=TONE_STEP, threshold=THRESHOLD, track_start=start,
                    track_slope=slope, track_width=width, decay=3, lock_count=4)
    return build("quiet", "radar returns only; the loop does not lock and nothing is excised",
                 length, seed, channels, config, sweep_starts, SWEEP_PERIOD, [], SUBCARRIERS,
                 0.0, START_FREQUENCY, RADAR_TONES, 6.0)


def bursts(seed=3, channels=32):
    length = 12192
    sweep_starts = [613]
    long_position = 13
    first_start = -400
    pattern = [1, 1, 1, 1, 1, 1, 0, 0, 1, 1, 0, 1, 0, 0]
    symbols = symbol_plan(first_start, 14, long_position, lambda k: pattern[k])
    start, slope, width = track_config(channels, TONE_STEP, START_FREQUENCY, 288, 1)
    config = Config(excise_enable=1, tone_step=TONE_STEP, threshold=THRESHOLD, track_start=start,
                    track_slope=slope, track_width=width, decay=2, lock_count=2)
    return build("bursts", "active symbols, then idle, active and idle again; excision runs on for three frames",
                 length, seed, channels, config, sweep_starts, SWEEP_PERIOD, symbols, 288,
                 EMISSION_RMS, START_FREQUENCY, RADAR_TONES, 6.0)


SCENARIOS = {"workload": workload, "quiet": quiet, "bursts": bursts}
