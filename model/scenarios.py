import dataclasses
import math

import numpy as np

import iex_model
from iex_model import CHANNELS, LAG, RING, Config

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
    scale: float = 1.0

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
        waveform = np.concatenate([body[-symbol.prefix:], body]) * symbol.scale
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
          symbols, subcarriers, emission_rms, start_frequency, tones, noise, phase_starts=None):
    """phase_starts, where the emission and the radar returns restart their phase, defaults to sweep_starts."""
    restarts = sweep_starts if phase_starts is None else phase_starts
    chirp_rate = config.tone_step / 2 ** 26
    emission = ofdm(length, symbols, subcarriers, emission_rms, np.random.default_rng([seed, 1]))
    if emission_rms:
        phase = sweep_phase(length, restarts, sweep_period, start_frequency, chirp_rate)
        emission = emission * np.exp(2j * math.pi * phase)
    radar = radar_returns(length, restarts, tones, noise, np.random.default_rng([seed, 2]))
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


def workload(seed=1, channels=CHANNELS):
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


def quiet(seed=2, channels=CHANNELS):
    length = 4608
    sweep_starts = [700]
    start, slope, width = track_config(channels, TONE_STEP, START_FREQUENCY, SUBCARRIERS, 2)
    config = Config(excise_enable=1, tone_step=TONE_STEP, threshold=THRESHOLD, track_start=start,
                    track_slope=slope, track_width=width, decay=3, lock_count=4)
    return build("quiet", "radar returns only; the loop does not lock and nothing is excised",
                 length, seed, channels, config, sweep_starts, SWEEP_PERIOD, [], SUBCARRIERS,
                 0.0, START_FREQUENCY, RADAR_TONES, 6.0)


def bursts(seed=3, channels=CHANNELS):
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


def sweeps(seed=4, channels=CHANNELS):
    length = 8944
    frames = RING // channels
    # A sweep start in every frame of two whole rings, first on other channels and then on channel 0, while
    # every frame is excised. The track restarts in each frame, so a start that the frame table misses
    # moves the excised channels by the slope. The emission keeps its phase, so the loop stays locked.
    first_frame = -(-4096 // channels)
    dense = [(first_frame + k) * channels + (1 + k % (channels - 1) if k < frames else 0) for k in range(2 * frames)]
    symbols = symbol_plan(-400, 10, 7, lambda k: True)
    step = 65536 // channels
    config = Config(excise_enable=1, tone_step=TONE_STEP, threshold=THRESHOLD, track_start=3 * step,
                    track_slope=5 * step, track_width=step, decay=2, lock_count=1)
    return build("sweeps", "a sweep start in every frame of the ring, on channel 0 and on others, while excising",
                 length, seed, channels, config, [613] + dense, SWEEP_PERIOD, symbols, SUBCARRIERS,
                 EMISSION_RMS, START_FREQUENCY, RADAR_TONES, 6.0, phase_starts=[613])


THRESHOLD_TONE_STEP = 0x4E9B


def trimmed_decisions(seed, channels):
    """The threshold cases' input: decisions trimmed to lie alternately a little above and below a common bin sum."""
    length = 8600
    sweep_starts = [613]
    symbols = symbol_plan(-400, 10, 9, lambda k: True)
    # an odd step walks the derotation phase through every entry of the sine table
    tone_step = THRESHOLD_TONE_STEP
    start, slope, width = track_config(channels, tone_step, START_FREQUENCY, SUBCARRIERS, 2)
    config = Config(excise_enable=1, tone_step=tone_step, threshold=0xFFFF_FFFF, track_start=start,
                    track_slope=slope, track_width=width, decay=2, lock_count=1)

    def attempt():
        scenario = build("threshold", "decisions within a fraction of a percent of THRESHOLD", length, seed,
                         channels, config, sweep_starts, SWEEP_PERIOD, symbols, SUBCARRIERS, EMISSION_RMS,
                         START_FREQUENCY, RADAR_TONES, 6.0)
        return scenario, iex_model.run(config, scenario.samples_i, scenario.samples_q, scenario.sweep,
                                       channels).decisions

    # Each symbol's level is trimmed until its bin sum lies a little above or below a common value, alternately.
    scenario, decisions = attempt()
    target = sorted(d.accumulator for d in decisions)[len(decisions) // 2]
    for _ in range(5):
        for number, decision in enumerate(decisions):
            symbol = min(symbols, key=lambda s: abs(s.start + s.prefix + FFT_SIZE - decision.sample))
            goal = target * (1.0015 if number % 2 == 0 else 0.9985)
            symbol.scale *= math.sqrt(goal / decision.accumulator)
        scenario, decisions = attempt()
    return scenario, decisions, target


def threshold(seed=5, channels=CHANNELS):
    # THRESHOLD is the smallest bin sum above the common value, so a metric that is one lower in that bin
    # changes its decision.
    scenario, decisions, target = trimmed_decisions(seed, channels)
    scenario.config.threshold = min(d.accumulator for d in decisions if d.accumulator >= target)
    return scenario


def threshold_idle(seed=5, channels=CHANNELS):
    # The threshold case's input, with THRESHOLD one above the largest bin sum below the common value: the same
    # decisions, but a metric that is one higher in that bin changes its decision.
    scenario, decisions, target = trimmed_decisions(seed, channels)
    scenario.name = "threshold_idle"
    scenario.description = "the threshold case's decisions, THRESHOLD one above the largest idle bin sum"
    scenario.config.threshold = max(d.accumulator for d in decisions if d.accumulator < target) + 1
    return scenario


def silence(seed=6, channels=CHANNELS):
    length = 2944
    # Radar returns end before the lag is reached, so the only nonzero lag product is the one planted at sample
    # 1024. It puts 1 into the moving sum for the 72 samples of bins 128 to 136 of the first fold, which stay the
    # histogram's maximum, so the loop locks on bin 128 with every bin from 0 to 127 empty.
    config = Config(excise_enable=1, tone_step=0, threshold=THRESHOLD, track_start=0,
                    track_slope=0, track_width=0, decay=4, lock_count=1)
    scenario = build("silence", "returns for 1000 samples, then one small lag product and silence",
                     length, seed, channels, config, [500], SWEEP_PERIOD, [], SUBCARRIERS, 0.0,
                     START_FREQUENCY, RADAR_TONES, 6.0)
    scenario.samples_i[1000:] = 0
    scenario.samples_q[1000:] = 0
    scenario.samples_i[0], scenario.samples_q[0] = 16, 0
    scenario.samples_i[LAG], scenario.samples_q[LAG] = 8, 0
    return scenario


def fullscale(seed=7, channels=CHANNELS):
    length = 4800
    # Every branch holds one code for four frames at a time, so the polyphase outputs come near full scale with
    # either sign and the butterflies saturate both ways. Some zero codes leave lag products with both parts
    # large, which saturate the derotation as well.
    rng = np.random.default_rng([seed, 3])
    block = 4 * channels
    pattern = rng.choice(3, (-(-length // block), 2, channels), p=[0.4, 0.2, 0.4])
    codes = np.array([-2048, 0, 2047])
    samples_i = codes[np.repeat(pattern[:, 0, :], 4, axis=0).reshape(-1)[:length]]
    samples_q = codes[np.repeat(pattern[:, 1, :], 4, axis=0).reshape(-1)[:length]]
    sweep = np.zeros(length, dtype=bool)
    sweep[700] = True
    # every bit of TONE_STEP is set here or in the threshold case, which judges the metric finely
    config = Config(excise_enable=1, tone_step=THRESHOLD_TONE_STEP ^ 0xFFFF, threshold=0xFFFF_FFFF, decay=1,
                    lock_count=1)

    # THRESHOLD is the bin sum of the only decision, so a metric that is one lower in that bin changes it
    decisions = iex_model.run(config, samples_i, samples_q, sweep, channels).decisions
    config.threshold = decisions[0].accumulator
    return Scenario("fullscale", config, samples_i.astype(np.int64), samples_q.astype(np.int64), sweep, [], [700],
                    "full-scale codes of both signs; the FFT and the lag product saturate")


def wideband(seed=8, channels=CHANNELS):
    length = 9000
    sweep_starts = [613]
    pattern = [1, 1, 1, 0, 1, 1, 1, 0, 0, 0]
    symbols = symbol_plan(-400, 10, 5, lambda k: pattern[k])
    start, slope, _ = track_config(channels, TONE_STEP, START_FREQUENCY, SUBCARRIERS, 2)
    config = Config(excise_enable=1, tone_step=TONE_STEP, threshold=THRESHOLD, track_start=start,
                    track_slope=slope, track_width=0xFFFF, decay=2, lock_count=1)
    return build("wideband", "a track over the whole band; every tile of an active frame takes its channel's fill",
                 length, seed, channels, config, sweep_starts, SWEEP_PERIOD, symbols, SUBCARRIERS,
                 EMISSION_RMS, START_FREQUENCY, RADAR_TONES, 6.0)


SCENARIOS = {"workload": workload, "quiet": quiet, "bursts": bursts, "sweeps": sweeps, "threshold": threshold,
             "threshold_idle": threshold_idle, "silence": silence, "fullscale": fullscale, "wideband": wideband}
