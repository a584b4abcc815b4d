import pathlib
import sys
import unittest

import numpy as np

MODEL = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(MODEL))

import iex_model as model  # noqa: E402
import make_cases  # noqa: E402
import scenarios  # noqa: E402
from gen_coefficients import coefficients  # noqa: E402
import gen_twiddles  # noqa: E402

CHANNELS = model.CHANNELS
LOG2C = CHANNELS.bit_length() - 1


def clamp16(value):
    return max(-32768, min(32767, value))


def clamp_noted(value, part, clipped):
    if value > 32767:
        clipped.add((part, 1))
    elif value < -32768:
        clipped.add((part, -1))
    return clamp16(value)


def scalar_fft(frame_re, frame_im, clipped=None):
    """The butterfly definition; clipped, if given, collects the saturations as (part, sign)."""
    clipped = set() if clipped is None else clipped
    channels = len(frame_re)
    log2c = channels.bit_length() - 1
    w_re, w_im = model.twiddles(channels)
    v = [(int(r), int(i)) for r, i in zip(frame_re, frame_im)]
    for stage in range(log2c):
        half = channels >> (stage + 1)
        for base in range(0, channels, 2 * half):
            for j in range(half):
                a, b = v[base + j], v[base + j + half]
                v[base + j] = ((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1)
                d = ((a[0] - b[0]) >> 1, (a[1] - b[1]) >> 1)
                wr, wi = int(w_re[j << stage]), int(w_im[j << stage])
                v[base + j + half] = (clamp_noted((d[0] * wr - d[1] * wi) >> 14, "re", clipped),
                                      clamp_noted((d[0] * wi + d[1] * wr) >> 14, "im", clipped))
    out = [None] * channels
    for position in range(channels):
        out[model.bit_reverse(position, log2c)] = v[position]
    return out


def scalar_detector(samples_i, samples_q, tone_step):
    table = [round(16384 * np.sin(2 * np.pi * i / 1024)) for i in range(257)]
    window = [(0, 0)] * 72
    s_re = s_im = 0
    metric = []
    for n in range(len(samples_i)):
        x_i, x_q = int(samples_i[n]), int(samples_q[n])
        if n < 1024:
            p_re = p_im = 0
        else:
            y_i, y_q = int(samples_i[n - 1024]), int(samples_q[n - 1024])
            p_re = x_i * y_i + x_q * y_q
            p_im = x_q * y_i - x_i * y_q
        q_re, q_im = clamp16(p_re >> 7), clamp16(p_im >> 7)
        angle = ((n * tone_step) % 65536) >> 6
        quadrant, r = angle >> 8, angle & 255
        cs, sn = [(table[256 - r], table[r]), (-table[r], table[256 - r]),
                  (-table[256 - r], -table[r]), (table[r], -table[256 - r])][quadrant]
        d_re = clamp16((q_re * cs + q_im * sn) >> 14)
        d_im = clamp16((q_im * cs - q_re * sn) >> 14)
        old = window[n % 72] if n >= 72 else (0, 0)
        window[n % 72] = (d_re, d_im)
        s_re = (s_re + d_re - old[0]) & 0xFFFFFF
        s_im = (s_im + d_im - old[1]) & 0xFFFFFF
        signed_re = s_re - (1 << 24) if s_re & 0x800000 else s_re
        signed_im = s_im - (1 << 24) if s_im & 0x800000 else s_im
        metric.append((abs(signed_re) + abs(signed_im)) & 0xFFFFFF)
    return metric


def detector_saturations(samples_i, samples_q, tone_step):
    """Saturations of the scaled lag product and of the derotated product, as (part, sign)."""
    x_i = np.asarray(samples_i, dtype=np.int64)[model.LAG:]
    x_q = np.asarray(samples_q, dtype=np.int64)[model.LAG:]
    y_i = np.asarray(samples_i, dtype=np.int64)[:-model.LAG]
    y_q = np.asarray(samples_q, dtype=np.int64)[:-model.LAG]
    lag = set()
    derotated = set()
    cosine, sine = model.derotation(len(samples_i), tone_step)
    for n in range(len(x_i)):
        q_re = clamp_noted((int(x_i[n] * y_i[n] + x_q[n] * y_q[n])) >> 7, "re", lag)
        q_im = clamp_noted((int(x_q[n] * y_i[n] - x_i[n] * y_q[n])) >> 7, "im", lag)
        cs, sn = int(cosine[n + model.LAG]), int(sine[n + model.LAG])
        clamp_noted((q_re * cs + q_im * sn) >> 14, "re", derotated)
        clamp_noted((q_im * cs - q_re * sn) >> 14, "im", derotated)
    return lag, derotated


def synthetic_loop(config, peaks, samples=None, channels=32):
    """Timing loop driven by a metric that is 1000 at one fold position per fold and 0 elsewhere."""
    loop = model.TimingLoop(config, channels)
    count = samples if samples is not None else len(peaks) * model.FOLD
    decisions = []
    for n in range(count):
        fold = n // model.FOLD
        position = peaks[min(fold, len(peaks) - 1)]
        metric = 1000 if n % model.FOLD == position else 0
        _, decision = loop.step(n, n % model.RING, metric, False)
        if decision is not None:
            decisions.append(decision)
    return loop, decisions


class FftTest(unittest.TestCase):
    def test_against_numpy(self):
        rng = np.random.default_rng(7)
        for channels, bound in ((16, 4), (32, 4), (64, 5)):
            frames_re = rng.integers(-20000, 20000, (40, channels))
            frames_im = rng.integers(-20000, 20000, (40, channels))
            x_re, x_im = model.fft_frames(frames_re, frames_im)
            reference = np.fft.fft(frames_re + 1j * frames_im, axis=1) / channels
            error = np.abs(x_re + 1j * x_im - reference).max()
            self.assertLess(error, bound, f"{channels} channels")

    def test_bit_exact_against_the_butterfly_definition(self):
        rng = np.random.default_rng(11)
        for channels in (16, 32, 64):
            frames_re = rng.integers(-32768, 32768, (6, channels))
            frames_im = rng.integers(-32768, 32768, (6, channels))
            x_re, x_im = model.fft_frames(frames_re, frames_im)
            for frame in range(6):
                expected = scalar_fft(frames_re[frame], frames_im[frame])
                self.assertEqual(list(zip(x_re[frame].tolist(), x_im[frame].tolist())), expected)

    def test_single_tone_lands_in_its_channel(self):
        channels = 32
        n = np.arange(channels)
        tone = 16000 * np.exp(2j * np.pi * 5 * n / channels)
        x_re, x_im = model.fft_frames(np.round(tone.real)[None, :], np.round(tone.imag)[None, :])
        magnitude = np.hypot(x_re[0], x_im[0])
        self.assertEqual(int(np.argmax(magnitude)), 5)
        self.assertAlmostEqual(magnitude[5], 16000, delta=8)

    def test_twiddles_match_the_rom_generator(self):
        for channels in (16, 32, 64):
            w_re, w_im = model.twiddles(channels)
            for index in range(channels // 2):
                cosine, sine = gen_twiddles.twiddle(index, channels)
                self.assertEqual((w_re[index], w_im[index]), (cosine, -sine))

    def test_twiddles(self):
        w_re, w_im = model.twiddles(32)
        self.assertEqual((w_re[0], w_im[0]), (16384, 0))
        self.assertEqual((w_re[8], w_im[8]), (0, -16384))
        self.assertEqual((w_re[4], w_im[4]), (11585, -11585))


class PolyphaseTest(unittest.TestCase):
    def test_impulse_gives_the_coefficients(self):
        channels = 32
        table = coefficients(channels)
        count = 8 * channels
        samples = np.zeros(count, dtype=np.int64)
        branch = 9
        samples[branch] = 2048 - 1
        y_re, y_im = model.polyphase(samples, -samples, channels)
        for tap in range(4):
            expected = (table[tap * channels + branch] * 2047) >> 11
            self.assertEqual(y_re[branch + tap * channels], expected)
            self.assertEqual(y_im[branch + tap * channels], (-table[tap * channels + branch] * 2047) >> 11)
        others = np.delete(y_re, [branch + tap * channels for tap in range(4)])
        self.assertFalse(others.any())

    def test_start_index_sets_the_branch(self):
        channels = 32
        samples = np.zeros(64, dtype=np.int64)
        samples[0] = 1000
        y_re, _ = model.polyphase(samples, samples, channels, start_index=1500)
        self.assertEqual(y_re[0], (coefficients(channels)[1500 % 32] * 1000) >> 11)


class DetectorTest(unittest.TestCase):
    def test_constant_input(self):
        count = 1200
        samples_i = np.full(count, 300)
        samples_q = np.zeros(count, dtype=np.int64)
        metric = model.detector(samples_i, samples_q, 0)
        self.assertFalse(metric[:model.LAG].any())
        step = (300 * 300) >> 7
        self.assertEqual(metric[model.LAG], step)
        self.assertEqual(metric[model.LAG + model.WINDOW - 1], model.WINDOW * step)
        self.assertEqual(metric[-1], model.WINDOW * step)

    def test_bit_exact_against_the_sample_recursion(self):
        rng = np.random.default_rng(5)
        samples_i = rng.integers(-2048, 2048, 1400)
        samples_q = rng.integers(-2048, 2048, 1400)
        samples_i[1100:1180] = 2047
        samples_q[1100:1180] = -2048
        samples_i[76:156] = 2047
        samples_q[76:156] = 2047
        for tone_step in (0, 4096, 12345):
            vector = model.detector(samples_i, samples_q, tone_step).tolist()
            self.assertEqual(vector, scalar_detector(samples_i, samples_q, tone_step))

    def test_sine_table(self):
        table = model.sine_table()
        self.assertEqual(len(table), 257)
        self.assertEqual((table[0], table[128], table[256]), (0, 11585, 16384))
        self.assertEqual(list(table), [round(16384 * np.sin(2 * np.pi * i / 1024)) for i in range(257)])

    def test_derotation_quadrants(self):
        cosine, sine = model.derotation(5, 16384)
        self.assertEqual(list(cosine), [16384, 0, -16384, 0, 16384])
        self.assertEqual(list(sine), [0, 16384, 0, -16384, 0])

    def test_derotation_removes_the_chirp_tone(self):
        tone_step = 4096
        n = np.arange(3000)
        phase = 0.5 * (tone_step / 2 ** 26) * n.astype(float) ** 2
        signal = 1500 * np.exp(2j * np.pi * phase)
        samples_i = np.round(signal.real).astype(np.int64)
        samples_q = np.round(signal.imag).astype(np.int64)
        matched = model.detector(samples_i, samples_q, tone_step)[2000:]
        unmatched = model.detector(samples_i, samples_q, 0)[2000:]
        self.assertGreater(matched.min(), 72 * ((1500 * 1500) >> 7) * 0.9)
        self.assertLess(unmatched.max(), matched.min() / 10)

    def test_moving_sum_wraps_at_24_bits(self):
        self.assertEqual(model.to_signed24(np.array([1 << 23]))[0], -(1 << 23))
        self.assertEqual(model.to_signed24(np.array([-(1 << 23) - 1]))[0], (1 << 23) - 1)


class TimingLoopTest(unittest.TestCase):
    def test_peak_lock_and_decisions(self):
        config = model.Config(threshold=1000, lock_count=2, decay=3)
        position = 500
        loop, decisions = synthetic_loop(config, [position] * 5)
        self.assertEqual(loop.peak_bin, position >> 3)
        self.assertEqual([p[3] for p in loop.peaks], [False, True, True, True, True])
        self.assertEqual([p[4] for p in loop.peaks], [False, False, True, True, True])
        self.assertEqual([d.sample for d in decisions], [fold * model.FOLD + 503 for fold in (3, 4)])
        self.assertTrue(all(d.active for d in decisions))
        self.assertEqual(loop.active_count, 2)

    def test_threshold_compares_the_bin_sum(self):
        config = model.Config(threshold=1001, lock_count=1)
        loop, decisions = synthetic_loop(config, [500] * 4)
        self.assertTrue(decisions)
        self.assertFalse(any(d.active for d in decisions))
        self.assertEqual(loop.active_count, 0)

    def test_circular_stability(self):
        config = model.Config(lock_count=1, decay=1)
        loop, _ = synthetic_loop(config, [136 * 8, 136 * 8, 1 * 8 + 3, 3 * 8 + 3])
        self.assertEqual([p[1] for p in loop.peaks], [136, 136, 1, 3])
        self.assertEqual([p[3] for p in loop.peaks], [False, True, True, True])

        loop, _ = synthetic_loop(config, [136 * 8, 136 * 8, 2 * 8])
        self.assertEqual([p[3] for p in loop.peaks], [False, True, False])
        self.assertFalse(loop.locked)

    def test_ties_keep_the_lower_bin(self):
        loop = model.TimingLoop(model.Config(), 32)
        for n in range(model.FOLD):
            loop.step(n, n, 5 if n % model.FOLD in (40, 90) else 0, False)
        self.assertEqual(loop.peak_bin, 5)

    def sweep_hold_run(self, sweep_sample):
        config = model.Config(threshold=1000, lock_count=1)
        loop = model.TimingLoop(config, 32)
        decisions = []
        for n in range(6 * model.FOLD):
            metric = 1000 if n % model.FOLD == 500 and n < 3 * model.FOLD else 0
            _, decision = loop.step(n, n % model.RING, metric, n == sweep_sample)
            if decision is not None:
                decisions.append((decision.sample, decision.raw, decision.held, decision.active))
        return decisions

    def test_sweep_hold(self):
        decision_samples = [fold * model.FOLD + 503 for fold in range(2, 6)]
        decisions = self.sweep_hold_run(2700)
        self.assertEqual([d[0] for d in decisions], decision_samples)
        self.assertEqual([d[1:] for d in decisions],
                         [(True, False, True), (False, True, True), (False, False, False), (False, False, False)])

    def test_sweep_hold_span(self):
        decision = 3 * model.FOLD + 503
        self.assertTrue(self.sweep_hold_run(decision - 1119)[1][2])
        self.assertTrue(self.sweep_hold_run(decision)[1][2])
        self.assertFalse(self.sweep_hold_run(decision - 1120)[1][2])


class ExcisionTest(unittest.TestCase):
    def test_on_track_wraps(self):
        excision = model.Excision(model.Config(track_width=2048), 32)
        excision.position = 65000
        self.assertTrue(excision.on_track(0))
        self.assertTrue(excision.on_track(31))
        self.assertTrue(excision.on_track(1))
        self.assertFalse(excision.on_track(30))
        self.assertFalse(excision.on_track(2))

    def test_half_band_distance(self):
        excision = model.Excision(model.Config(track_width=31744), 32)
        self.assertFalse(excision.on_track(16))
        excision = model.Excision(model.Config(track_width=31745), 32)
        self.assertTrue(excision.on_track(16))

    def test_covered_band_does_not_depend_on_channels(self):
        for channels in (16, 32, 64):
            excision = model.Excision(model.Config(track_width=8192), channels)
            covered = [c * 65536 // channels for c in range(channels) if excision.on_track(c)]
            edges = sorted(((f + 32768) % 65536) - 32768 for f in covered)
            self.assertLess(edges[-1], 8192 + 32768 // channels)
            self.assertGreaterEqual(edges[-1] + 65536 // channels, 8192 + 32768 // channels)

    def test_four_frame_rule_and_fill(self):
        channels = 32
        config = model.Config(track_start=0, track_slope=0, track_width=0)
        excision = model.Excision(config, channels)
        hold = list(range(model.RING))
        for frame in range(10):
            excision.table_write(frame * channels, frame == 0, True)
        excision.mark_active(2, 2)
        excised = {}
        for slot in range(10 * channels):
            excised[slot] = excision.engine((slot + model.ENGINE_OFFSET) % model.RING, hold)
        channel_zero = [excised[frame * channels] for frame in range(10)]
        self.assertEqual(channel_zero, [False, False, True, True, True, True, False, False, False, False])
        self.assertFalse(any(excised[slot] for slot in range(10 * channels) if slot % channels))
        self.assertEqual(hold[2 * channels], 1 * channels)
        self.assertEqual(hold[5 * channels], 1 * channels)
        self.assertEqual(excision.fill[0], 9 * channels)

    def test_fill_is_zero_while_disabled(self):
        excision = model.Excision(model.Config(track_width=65535), 32)
        hold = [7] * model.RING
        excision.table_write(0, True, False)
        excision.mark_active(0, 0)
        self.assertFalse(excision.engine(model.ENGINE_OFFSET, hold))
        self.assertEqual(excision.fill[0], 0)


class StreamTest(unittest.TestCase):
    def test_first_three_frames_invalid(self):
        scenario = scenarios.quiet()
        result = model.run(scenario.config, scenario.samples_i[:1536], scenario.samples_q[:1536],
                           scenario.sweep[:1536])
        words = np.array(result.words)
        valid = (words >> 32) & 1
        first = (words >> 33) & 1
        self.assertFalse(valid[:3 * CHANNELS].any())
        self.assertTrue(valid[3 * CHANNELS:].all())
        self.assertFalse((words[:3 * CHANNELS] & 0xFFFF_FFFF).any())
        self.assertEqual(list(np.nonzero(first)[0]), list(range(0, len(words), CHANNELS)))

    def test_quiet_output_is_the_plain_channelizer(self):
        scenario = scenarios.quiet()
        result = model.run(scenario.config, scenario.samples_i, scenario.samples_q, scenario.sweep)
        words = np.array(result.words) & 0xFFFF_FFFF
        self.assertTrue((words[3 * CHANNELS:] == result.channel_words[3 * CHANNELS:len(words)]).all())

    def test_restart_inside_a_frame(self):
        scenario = scenarios.quiet()
        whole = model.run(scenario.config, scenario.samples_i, scenario.samples_q, scenario.sweep)
        restart = 1000
        part = model.run(scenario.config, scenario.samples_i[restart:], scenario.samples_q[restart:],
                         scenario.sweep[restart:], start_index=restart)
        words = np.array(part.words)
        valid = (words >> 32) & 1
        first_valid = (restart + CHANNELS - 1) // CHANNELS * CHANNELS + 3 * CHANNELS - restart
        self.assertFalse(valid[:first_valid].any())
        self.assertTrue(valid[first_valid:].all())
        self.assertEqual(part.words[first_valid:], whole.words[restart + first_valid:])

    def test_register_round_trip(self):
        config = model.Config(excise_enable=1, tone_step=4096, threshold=0x30000, track_start=45282,
                              track_slope=0xFF80, track_width=16896, decay=6, lock_count=0)
        self.assertEqual(model.Config.from_registers(config.register_writes()), config)
        self.assertEqual(model.Excision(config, 32).slope, -128)
        self.assertEqual(model.TimingLoop(config, 32).decay, 4)
        self.assertEqual(model.TimingLoop(config, 32).lock_threshold, 1)


class CaseTest(unittest.TestCase):
    def test_committed_cases_are_current(self):
        for name, build in scenarios.SCENARIOS.items():
            files, _ = make_cases.case_files(build(), CHANNELS)
            for suffix, text in files.items():
                path = make_cases.CASES / (name + suffix)
                self.assertTrue(path.exists(), str(path))
                self.assertEqual(path.read_text(), text, str(path))

    def test_vectors_reproduce_and_a_corrupted_word_is_found(self):
        stem = make_cases.CASES / "bursts"
        config, samples_i, samples_q, sweep = model.read_case(stem)
        result = model.run(config, samples_i, samples_q, sweep)
        expected = model.read_hex(str(stem) + ".out.hex")
        self.assertEqual(model.compare_words(expected, result.words), [])
        corrupted = list(expected)
        corrupted[5000] ^= 1 << 16
        self.assertEqual(model.compare_words(corrupted, result.words), [5000])
        self.assertEqual(model.compare_words(expected[:-1], result.words), [len(expected) - 1])

    def test_workload_covers_the_sweep_hold_and_the_long_prefix(self):
        scenario = scenarios.workload()
        result = model.run(scenario.config, scenario.samples_i, scenario.samples_q, scenario.sweep)
        held = [d for d in result.decisions if d.held]
        self.assertEqual(len(held), 1)
        self.assertTrue(held[0].active and not held[0].raw)
        self.assertTrue(any(d.active for d in result.decisions if d.sample < held[0].sample))

        long_symbol = next(s for s in scenario.symbols if s.prefix == scenarios.LONG_PREFIX and s.start > 0)
        self.assertEqual(long_symbol.start % CHANNELS, CHANNELS - 1)
        before = next(s for s in scenario.symbols if s.end == long_symbol.start - 1)
        self.assertFalse(before.active)
        frame = long_symbol.start >> LOG2C
        self.assertLess(frame * CHANNELS + CHANNELS - 1, len(result.words))
        self.assertTrue(result.excised[frame * CHANNELS:(frame + 1) * CHANNELS].any())
        self.assertFalse(result.excised[(frame - 4) * CHANNELS:(frame - 1) * CHANNELS].any())

    def test_bursts_keep_excising_for_three_frames(self):
        scenario = scenarios.bursts()
        result = model.run(scenario.config, scenario.samples_i, scenario.samples_q, scenario.sweep)
        frames = result.excised[:len(result.words) // CHANNELS * CHANNELS].reshape(-1, CHANNELS).any(axis=1)
        ends = [(a, b) for a, b in zip(result.decisions, result.decisions[1:]) if a.active and not b.active]
        self.assertTrue(ends)
        for last, _ in ends:
            frame = last.sample >> LOG2C
            self.assertEqual(list(frames[frame:frame + 5]), [True, True, True, True, False])

    def test_sweeps_start_in_every_frame_of_the_ring_while_excising(self):
        scenario = scenarios.sweeps()
        result = model.run(scenario.config, scenario.samples_i, scenario.samples_q, scenario.sweep)
        frames = model.RING // CHANNELS
        dense = scenario.sweep_starts[1:]
        self.assertEqual(sorted((s >> LOG2C) % frames for s in dense if s % CHANNELS), list(range(frames)))
        self.assertEqual(sorted((s >> LOG2C) % frames for s in dense if s % CHANNELS == 0), list(range(frames)))
        self.assertLess(dense[-1], len(result.words))
        for start in dense:
            frame = start >> LOG2C
            self.assertTrue(result.excised[frame * CHANNELS:(frame + 1) * CHANNELS].any(), str(start))

        # a start that the frame table misses moves the excised channels of its frame
        missed = scenario.sweep.copy()
        missed[dense[5]] = False
        other = model.run(scenario.config, scenario.samples_i, scenario.samples_q, missed)
        frame = dense[5] >> LOG2C
        self.assertNotEqual(list(other.excised[frame * CHANNELS:(frame + 1) * CHANNELS]),
                            list(result.excised[frame * CHANNELS:(frame + 1) * CHANNELS]))

    def test_threshold_decisions_lie_at_the_threshold(self):
        scenario = scenarios.threshold()
        result = model.run(scenario.config, scenario.samples_i, scenario.samples_q, scenario.sweep)
        threshold = scenario.config.threshold
        sums = [d.accumulator for d in result.decisions]
        self.assertGreaterEqual(len(sums), 4)
        self.assertIn(threshold, sums)
        self.assertEqual([d.active for d in result.decisions], [s >= threshold for s in sums])
        self.assertEqual(sorted(set(d.active for d in result.decisions)), [False, True])
        self.assertLess(max(abs(s - threshold) for s in sums), threshold // 200)

    def test_threshold_cases_bracket_the_gap_between_idle_and_active_sums(self):
        # The threshold case catches a metric that is one lower in its smallest active bin, the threshold_idle
        # case one that is one higher in its largest idle bin: both cases have the same input and decisions.
        below = scenarios.threshold()
        above = scenarios.threshold_idle()
        self.assertTrue(np.array_equal(below.samples_i, above.samples_i))
        self.assertTrue(np.array_equal(below.samples_q, above.samples_q))
        low = model.run(below.config, below.samples_i, below.samples_q, below.sweep)
        high = model.run(above.config, above.samples_i, above.samples_q, above.sweep)
        self.assertEqual([(d.accumulator, d.active) for d in low.decisions],
                         [(d.accumulator, d.active) for d in high.decisions])
        self.assertEqual(low.words, high.words)
        idle = [d.accumulator for d in high.decisions if not d.active]
        active = [d.accumulator for d in high.decisions if d.active]
        self.assertTrue(idle and active)
        self.assertEqual(max(idle) + 1, above.config.threshold)
        self.assertEqual(min(active), below.config.threshold)

        # a metric one higher at a single sample of the largest idle bin changes a decision of threshold_idle
        detector = model.detector
        peak = max((d for d in high.decisions if not d.active), key=lambda d: d.accumulator)

        def raised(samples_i, samples_q, tone_step):
            metric = detector(samples_i, samples_q, tone_step)
            metric[peak.sample] += 1
            return metric

        model.detector = raised
        try:
            changed = model.run(above.config, above.samples_i, above.samples_q, above.sweep)
        finally:
            model.detector = detector
        self.assertNotEqual([d.active for d in changed.decisions], [d.active for d in high.decisions])
        self.assertNotEqual(changed.status_word, high.status_word)

    def test_silence_leaves_one_lag_product(self):
        scenario = scenarios.silence()
        result = model.run(scenario.config, scenario.samples_i, scenario.samples_q, scenario.sweep)
        expected = np.zeros(len(result.metric), dtype=np.int64)
        expected[model.LAG:model.FOLD] = 1
        self.assertEqual(list(result.metric), list(expected))
        self.assertEqual((result.status["locked"], result.status["peak_bin"]), (1, model.LAG >> 3))

    def test_fullscale_saturates_both_ways(self):
        scenario = scenarios.fullscale()
        y_re, y_im = model.polyphase(scenario.samples_i, scenario.samples_q, CHANNELS)
        clipped = set()
        for frame in range(len(y_re) // CHANNELS):
            span = slice(frame * CHANNELS, (frame + 1) * CHANNELS)
            scalar_fft(y_re[span], y_im[span], clipped)
        self.assertEqual(clipped, {("re", 1), ("re", -1), ("im", 1), ("im", -1)})
        lag, derotated = detector_saturations(scenario.samples_i, scenario.samples_q, scenario.config.tone_step)
        self.assertEqual(lag, {("re", 1), ("re", -1), ("im", 1), ("im", -1)})
        self.assertEqual(derotated, {("re", 1), ("re", -1), ("im", 1), ("im", -1)})
        result = model.run(scenario.config, scenario.samples_i, scenario.samples_q, scenario.sweep)
        self.assertEqual([(d.accumulator, d.active) for d in result.decisions], [(scenario.config.threshold, True)])
        self.assertTrue(result.excised[:len(result.words)].any())

    def test_wideband_excises_whole_frames_with_fill(self):
        scenario = scenarios.wideband()
        result = model.run(scenario.config, scenario.samples_i, scenario.samples_q, scenario.sweep)
        count = len(result.words) // CHANNELS * CHANNELS
        frames = result.excised[:count].reshape(-1, CHANNELS)
        touched = frames.any(axis=1)
        self.assertGreater(touched.sum(), 100)
        self.assertTrue(frames[touched].all())
        words = np.array(result.words[:count]) & 0xFFFF_FFFF
        self.assertTrue(words[result.excised[:count]].any())

    def test_status_that_moves_near_the_end_is_refused(self):
        scenario = scenarios.workload()
        cut = 13455
        scenario.samples_i = scenario.samples_i[:cut]
        scenario.samples_q = scenario.samples_q[:cut]
        scenario.sweep = scenario.sweep[:cut]
        with self.assertRaises(SystemExit):
            make_cases.case_files(scenario, CHANNELS)


if __name__ == "__main__":
    unittest.main()
