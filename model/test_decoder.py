import functools
import unittest

import numpy as np

from . import make_cases, transmitter
from .decoder import COMB, DIRECT, MEAN_LIMIT, SEGMENT_LENGTH, Channel, Decoder, Registers, per_channel, pn_reference
from .transmitter import Impairments, make_channel, segment_index


def decode(stream, path_writes=(), resets=(), registers=None, hook=None):
    """decode one channel that has the bus to itself, so word index = symbol index"""
    words = transmitter.bus_words([stream], transmitter.single_channel_edges(stream))
    decoder = Decoder(registers)
    decoder.hook = hook
    sent = decoder.run(words, path_writes, [(index, stream.tag) for index in resets])
    return decoder, sent


def transmitted(stream):
    return [byte for field_bytes in stream.tx_bytes for byte in field_bytes]


def next_turn(stream, index):
    """stream index of the same encoder's next data symbol"""
    encoder = stream.encoders[index]
    later = np.nonzero(stream.encoders[index + 1:] == encoder)[0]
    return index + 1 + int(later[0])


def path_history(history):
    def hook(channel, encoder, position, value, blank):
        if not history or history[-1] != channel.path:
            history.append(channel.path)
    return hook


class CleanDecoding(unittest.TestCase):
    def check_exact(self, stream, sent, missing=60):
        out = per_channel(sent)[stream.tag]
        reference = transmitted(stream)
        self.assertGreater(len(out), len(reference) - missing)
        self.assertEqual([data for data, _, _ in out], reference[:len(out)])
        self.assertFalse(any(erasure for _, erasure, _ in out))
        self.assertEqual([k for k, (_, _, start) in enumerate(out) if start], list(range(0, len(out), 207)))

    def test_direct(self):
        stream = make_channel(2, 2, 4, Impairments(), 11, lead_in=60)
        decoder, sent = decode(stream)
        self.check_exact(stream, sent)
        self.assertEqual(decoder.channels[2].path, DIRECT)

    def test_comb(self):
        stream = make_channel(4, 2, 4, Impairments(interference=15), 12, lead_in=300)
        decoder, sent = decode(stream)
        self.check_exact(stream, sent)
        self.assertEqual(decoder.channels[4].path, COMB)

    def test_switches(self):
        stream = make_channel(6, 3, 4, Impairments(interference=15, field_interference=(1, 0, 1)), 13, lead_in=10)

        def middle(field_index, segment):
            return segment_index(stream.field_starts, field_index, segment) + 400

        writes = [(middle(1, 1), 2 << 12), (middle(1, 3), 1 << 12), (middle(1, 4), 0)]
        history = []
        decoder, sent = decode(stream, writes, hook=path_history(history))
        self.check_exact(stream, sent)
        self.assertEqual(history, [COMB, DIRECT, COMB, DIRECT, COMB])


class EncoderIndex(unittest.TestCase):
    def test_first_data_symbol_of_every_field(self):
        stream = make_channel(1, 3, 12, Impairments(noise=2), 21, lead_in=200)
        firsts = []

        def hook(channel, encoder, position, value, blank):
            if channel.field_first and position == 4:
                firsts.append(encoder)

        decoder, sent = decode(stream, hook=hook)
        self.assertEqual(firsts, [0, 0, 0])
        out = per_channel(sent)[1]
        self.assertEqual([data for data, _, _ in out], transmitted(stream)[:len(out)])

    def test_no_slip_across_field_syncs(self):
        stream = make_channel(3, 4, 4, Impairments(noise=2), 22, lead_in=500)
        decoded = []
        decode(stream, hook=lambda channel, encoder, *rest: decoded.append(encoder))
        after_lock = np.arange(len(stream.symbols)) >= stream.field_starts[0]
        expected = stream.encoders[after_lock & (stream.encoders >= 0)]
        self.assertEqual(len(decoded), len(expected))
        self.assertTrue(np.array_equal(np.array(decoded), expected))


class Blanker(unittest.TestCase):
    def nominal(self, rng, count):
        levels = 16 * (2 * rng.integers(0, 8, count) - 7)
        return np.rint(levels + 3 * np.clip(rng.standard_normal(count), -3, 3)).astype(int)

    def test_fixed_point_at_nominal_noise(self):
        rng = np.random.default_rng(31)
        for factor in (12, 8):
            channel = Channel(0, Registers(blank_factor=factor))
            blanked = 0
            means = []
            for x in self.nominal(rng, 20000):
                blanked += channel.blanker(int(x))
                means.append(channel.mean)
            self.assertEqual(blanked, 0)
            self.assertAlmostEqual(np.mean(means) / 32, 64, delta=1.5)

    def test_recovers_after_silence(self):
        rng = np.random.default_rng(32)
        channel = Channel(0, Registers())
        for x in self.nominal(rng, 3000):
            channel.blanker(int(x))
        for _ in range(5000):
            self.assertFalse(channel.blanker(0))
        self.assertEqual(channel.mean, 0)
        blanked = 0
        means = []
        for x in self.nominal(rng, 3000):
            blanked += channel.blanker(int(x))
            means.append(channel.mean)
        self.assertEqual(blanked, 0)
        self.assertAlmostEqual(np.mean(means[200:]) / 32, 64, delta=3)


def release_1_0_blanker(channel, symbol):
    magnitude = min(abs(symbol), 511)
    threshold = channel.threshold()
    channel.mean += ((min(magnitude, threshold) << 5) - channel.mean) >> 4
    return magnitude > threshold


def full_scale(rng, count):
    return [int(sign) * 511 for sign in rng.choice((-1, 1), count)]


class Bursts(unittest.TestCase):
    BURST = 128

    def nominal(self, rng, count):
        levels = 16 * (2 * rng.integers(0, 8, count) - 7)
        return [int(x) for x in np.rint(levels + 3 * np.clip(rng.standard_normal(count), -3, 3))]

    def steady(self, seed):
        rng = np.random.default_rng(seed)
        channel = Channel(0, Registers())
        for x in self.nominal(rng, 2000):
            channel.blanker(x)
        return rng, channel

    def burst_flags(self, channel, symbols, rule=Channel.blanker):
        return [rule(channel, x) for x in symbols]

    def test_burst_blanked_throughout(self):
        for seed in range(50):
            rng, channel = self.steady(seed)
            flags = self.burst_flags(channel, full_scale(rng, self.BURST))
            self.assertEqual(sum(flags), self.BURST, f"seed {seed}")

    def test_threshold_after_burst(self):
        rises = []
        for seed in range(50):
            rng, channel = self.steady(seed)
            before = channel.threshold()
            self.burst_flags(channel, full_scale(rng, self.BURST))
            after = channel.threshold()
            self.assertLessEqual(4 * after, 5 * before, f"seed {seed}: {before} before the burst, {after} after")
            rises.append(after / before)
        self.assertGreater(max(rises), 1.0)

    def test_burst_from_reset_mean(self):
        channel = Channel(0, Registers())
        count = 0
        while channel.blanker(511):
            count += 1
        self.assertEqual(count, 3424)

        channel = Channel(0, Registers())
        self.burst_flags(channel, [511] * self.BURST)
        self.assertEqual((channel.mean, channel.threshold()), (2048 + 128, 204))

    # the burst checks above must fail on release 1.0's rule, which blanked 9 symbols
    def test_release_1_0_rule_fails_burst_check(self):
        channel = Channel(0, Registers())
        flags = self.burst_flags(channel, [511] * self.BURST, release_1_0_blanker)
        self.assertEqual(sum(flags), 9)
        self.assertEqual(flags[:9], [True] * 9)
        rng, channel = self.steady(1)
        before = channel.threshold()
        self.burst_flags(channel, full_scale(rng, self.BURST), release_1_0_blanker)
        self.assertGreater(4 * channel.threshold(), 5 * before)

    # from the reset mean (64, threshold 192) a quarter more is 240, which 543 blanked symbols
    # reach and 544 pass
    def test_burst_rise_bound(self):
        for length, threshold in ((543, 240), (544, 243)):
            channel = Channel(0, Registers())
            before = channel.threshold()
            flags = self.burst_flags(channel, full_scale(np.random.default_rng(length), length))
            self.assertEqual(sum(flags), length)
            self.assertEqual(channel.threshold(), threshold)
            self.assertEqual(4 * channel.threshold() <= 5 * before, length == 543, f"{length} symbols")

    def test_constant_magnitude(self):
        channel = Channel(0, Registers())
        blanked = np.nonzero(self.burst_flags(channel, [448] * 8000))[0] + 1
        self.assertEqual(blanked[-1], (-(-448 // 3) - 64) * 32)
        self.assertEqual(blanked[-1], 2752)
        self.assertEqual(len(blanked), 2752)

    def test_silence_then_signal(self):
        for registers in (Registers(), Registers(blank_floor=0)):
            rng, channel = self.steady(2)
            channel.registers = registers
            for _ in range(2000):
                channel.blanker(0)
            self.assertEqual(channel.mean, 0)
            flags = [channel.blanker(x) for x in self.nominal(rng, 6000)]
            self.assertFalse(any(flags[-3000:]), f"floor {registers.blank_floor}")
            if registers.blank_floor:
                self.assertFalse(any(flags))

        # release 1.0 with floor 0 never left a silence
        rng, channel = self.steady(2)
        channel.registers = Registers(blank_floor=0)
        for _ in range(2000):
            release_1_0_blanker(channel, 0)
        flags = [release_1_0_blanker(channel, x) for x in self.nominal(rng, 6000)]
        self.assertTrue(all(flags[-3000:]))

    def test_mean_saturates(self):
        channel = Channel(0, Registers(blank_factor=0, blank_floor=0))
        means = []
        for _ in range(16000):
            self.assertTrue(channel.blanker(1))
            means.append(channel.mean)
        self.assertEqual(means.index(MEAN_LIMIT), MEAN_LIMIT - 2048 - 1)
        self.assertEqual(max(means), MEAN_LIMIT)
        self.assertEqual(means[-1], MEAN_LIMIT)

        # the first symbol under the threshold leaves the saturated mean by the normal rule
        channel.registers.blank_factor = 15
        self.assertFalse(channel.blanker(200))
        self.assertEqual(channel.mean, MEAN_LIMIT - 624)


class LevelStep(unittest.TestCase):
    # symbols of the new level's largest level, with the noise of 3 clipped at three sigma
    LARGEST = range(make_cases.LARGEST_STEP_LEVEL - 9, make_cases.LARGEST_STEP_LEVEL + 10)

    def stream(self, seed, offset, noise=3):
        """two fields, stepped by four at offset symbols from the second field sync"""
        stream = make_channel(0, 2, 4, Impairments(noise=noise, gain_step=(1, 0, offset, 4)), seed)
        return stream, stream.field_starts[1] + offset

    def test_level_step_by_four(self):
        longest = {"data": 0, "field sync": 0}
        for seed in range(1000):
            # odd seeds step in the last data segment before the field sync or inside it
            rng = np.random.default_rng(seed)
            offset = int(rng.integers(-SEGMENT_LENGTH if seed % 2 else -4 * SEGMENT_LENGTH, SEGMENT_LENGTH))
            stream, step = self.stream(seed, offset)
            thresholds, flags = make_cases.blanker_trace(stream.symbols)
            figures = make_cases.step_figures(thresholds, step)
            self.assertIsNotNone(figures, f"seed {seed}")
            above = figures[1]
            self.assertLessEqual(above, 1100, f"seed {seed}, step {offset} symbols from the field sync")
            group = "data" if offset < -SEGMENT_LENGTH else "field sync"
            longest[group] = max(longest[group], above)

            # Once the threshold has stayed above 448, a symbol is blanked only where a run of
            # small symbols has pulled the mean down, and only a symbol of the largest level.
            for index in np.nonzero(flags[step + above:])[0] + step + above:
                self.assertIn(abs(int(stream.symbols[index])), self.LARGEST, f"seed {seed}, symbol {index - step}")

        self.assertLessEqual(longest["data"], 310)
        self.assertGreater(longest["field sync"], longest["data"])

    # Below a factor of 3.0 the passing symbols of the lowest level hold the mean near 65, so
    # three levels in four of clean data stay blanked.
    def test_factor_below_three(self):
        rng = np.random.default_rng(3)
        for trial in range(10):
            symbols = 64 * (2 * rng.integers(0, 8, 4 * 828) - 7)
            for factor in (12, 13, 11):
                registers = Registers(blank_factor=factor)
                thresholds, flags = make_cases.blanker_trace(symbols, registers)
                figures = make_cases.step_figures(thresholds, 0, registers)
                if factor >= 12:
                    self.assertIsNotNone(figures, f"trial {trial}, factor {factor}")
                    self.assertLessEqual(figures[1], 1100)
                else:
                    self.assertIsNone(figures, f"trial {trial}")
                    self.assertLess(thresholds.max(), 192)
                    self.assertAlmostEqual(flags[-828:].mean(), 0.75, delta=0.05)

    # the same over transmitted fields, from the mean that the data before the step leaves
    def test_factor_below_three_over_fields(self):
        for seed in range(10):
            stream, step = self.stream(seed, 400 - 3 * SEGMENT_LENGTH, noise=0)
            before_sync = slice(stream.field_starts[1] - SEGMENT_LENGTH, stream.field_starts[1])
            for factor in (12, 13, 11):
                with self.subTest(seed=seed, factor=factor):
                    registers = Registers(blank_factor=factor)
                    thresholds, flags = make_cases.blanker_trace(stream.symbols, registers)
                    figures = make_cases.step_figures(thresholds, step, registers)
                    if factor >= 12:
                        self.assertIsNotNone(figures)
                        self.assertLessEqual(figures[1], 1100)
                    else:
                        self.assertLess(thresholds[before_sync].max(), 192)
                        self.assertAlmostEqual(flags[before_sync].mean(), 0.75, delta=0.05)
                        self.assertIsNone(figures)


class ReleaseComparison(unittest.TestCase):
    SEEDS = range(5)

    def compare(self, interference, seed):
        """blanker traces (flag, mean) and decoder outputs of release 1.1 and release 1.0"""
        stream = make_channel(0, 2, 4, Impairments(interference=interference, noise=3), seed, lead_in=100)
        words = transmitter.bus_words([stream], transmitter.single_channel_edges(stream))
        traces = []
        outputs = []
        for rule in (Channel.blanker, release_1_0_blanker):
            channel = Channel(0, Registers())
            traces.append([(rule(channel, int(x)), channel.mean) for x in stream.symbols])
            decoder = Decoder()
            for channel in decoder.channels:
                channel.blanker = functools.partial(rule, channel)
            sent = decoder.run(words)
            outputs.append(([(byte.data, byte.erasure) for byte in sent], decoder.channels[0].blanked))
        return traces, outputs

    def test_strong_interference(self):
        for seed in self.SEEDS:
            traces, outputs = self.compare(80, seed)
            first = [flag for flag, _ in traces[0]].index(True)
            self.assertEqual(traces[0][:first], traces[1][:first], f"seed {seed}")
            self.assertEqual(traces[0][first][0], traces[1][first][0])
            self.assertNotEqual(traces[0][first][1], traces[1][first][1])
            self.assertNotEqual(outputs[0][1], outputs[1][1], f"seed {seed}: BLANKED")

    def test_moderate_interference(self):
        for seed in self.SEEDS:
            with self.subTest(seed=seed):
                traces, outputs = self.compare(60, seed)
                self.assertEqual(outputs[0][1], outputs[1][1], "BLANKED")
                self.assertEqual(outputs[0][0], outputs[1][0], "bytes and erasures")
                self.assertEqual(traces[0], traces[1], "blanker")


class Impulses(unittest.TestCase):
    def check_flags(self, stream, sent, must_erase):
        out = per_channel(sent)[stream.tag]
        reference = transmitted(stream)
        for k, (data, erasure, _) in enumerate(out):
            if not erasure:
                self.assertEqual(data, reference[k], f"byte {k} wrong and not flagged")
        for byte in must_erase:
            self.assertTrue(out[byte][1], f"byte {byte} not flagged")

    def test_comb_impulse_flags_next_symbol(self):
        bursts = ((0, 1, 300, 1), (0, 2, 517, 3), (0, 3, 12, 2), (1, 1, 250, 1), (1, 3, 700, 4))
        stream = make_channel(0, 2, 4, Impairments(interference=15, noise=3, impulses=bursts), 41, lead_in=30)
        decoder, sent = decode(stream)
        self.assertEqual(decoder.channels[0].path, COMB)
        must_erase = []
        for field_index, segment, position, length in bursts:
            start = segment_index(stream.field_starts, field_index, segment) + position
            for index in range(start, start + length):
                must_erase += [stream.byte_index[index], stream.byte_index[next_turn(stream, index)]]
        self.check_flags(stream, sent, must_erase)

    def test_direct_blanked_last_dibit_flags_next_byte(self):
        stream = make_channel(5, 2, 4, Impairments(noise=3), 42, lead_in=30)
        candidates = np.nonzero(stream.dibit_index == 3)[0]
        chosen = [int(candidates[k]) for k in (100, 420, 830, 1200, 1500)]
        bursts = []
        for index in chosen:
            field_index = int(np.searchsorted(stream.field_starts, index, side="right")) - 1
            offset = index - stream.field_starts[field_index]
            bursts.append((field_index, offset // SEGMENT_LENGTH, offset % SEGMENT_LENGTH, 1))
        stream = make_channel(5, 2, 4, Impairments(noise=3, impulses=tuple(bursts)), 42, lead_in=30)
        decoder, sent = decode(stream)
        self.assertEqual(decoder.channels[5].path, DIRECT)
        must_erase = []
        for index in chosen:
            following = stream.byte_index[next_turn(stream, index)]
            self.assertNotEqual(following, stream.byte_index[index])
            must_erase += [stream.byte_index[index], following]
        self.check_flags(stream, sent, must_erase)


class Comparator(unittest.TestCase):
    def expected_sums(self, stream):
        start = stream.field_starts[0]
        x = stream.symbols[start:start + SEGMENT_LENGTH].astype(int)
        direct = comb = 0
        for position in range(16, 515):
            reference = pn_reference(position)
            error = x[position] - reference
            direct += min(255, abs(error)) ** 2 >> 4
            error = (x[position] - x[position - 12]) - (reference - pn_reference(position - 12))
            comb += min(255, abs(error)) ** 2 >> 4
        return direct, comb

    def test_sums_and_decision_near_switch_point(self):
        choices = []
        for amplitude in (3, 4, 4.5, 5, 6):
            stream = make_channel(0, 1, 4, Impairments(interference=amplitude, noise=3), 51, lead_in=100)
            decoder, _ = decode(stream)
            direct, comb = self.expected_sums(stream)
            self.assertEqual(decoder.channels[0].comparisons[0], (direct, comb))
            self.assertEqual(decoder.channels[0].auto_path, COMB if comb < direct else DIRECT)
            choices.append(decoder.channels[0].auto_path)
        self.assertEqual(choices[0], DIRECT)
        self.assertEqual(choices[-1], COMB)

    def test_previous_segment_does_not_bias(self):
        stream = make_channel(0, 1, 4, Impairments(interference=6, noise=3), 52, lead_in=100)
        decoder, _ = decode(stream)
        sums = decoder.channels[0].comparisons[0]
        self.assertEqual(decoder.channels[0].auto_path, COMB)
        rng = np.random.default_rng(53)
        stream.symbols[:100] = rng.integers(-112, 113, 100)
        decoder, _ = decode(stream)
        self.assertEqual(decoder.channels[0].comparisons[0], sums)


class Reset(unittest.TestCase):
    def test_no_byte_from_before_the_reset(self):
        stream = make_channel(7, 3, 4, Impairments(noise=3), 61, lead_in=40)
        reference = transmitted(stream)
        for reset in (segment_index(stream.field_starts, 0, 2) + 517, stream.field_starts[1]):
            _, sent = decode(stream, resets=[reset])
            before = [byte.data for byte in sent if byte.word_index < reset]
            after = [byte.data for byte in sent if byte.word_index >= reset]
            self.assertEqual(before, reference[:len(before)])
            self.assertGreater(len(after), 2 * 828 - 60)
            self.assertEqual(after, reference[828:828 + len(after)])


class SavedSign(unittest.TestCase):
    def test_inverted_comb_precoder_state(self):
        stream = make_channel(3, 2, 4, Impairments(noise=3), 71, lead_in=20)
        switch = segment_index(stream.field_starts, 0, 3)
        writes = [(0, 2 << 6), (switch - 400, 1 << 6)]
        data_symbols = np.nonzero((stream.encoders >= 0) & (np.arange(len(stream.symbols)) >= stream.field_starts[0]))[0]
        targets = [k for k, index in enumerate(data_symbols) if switch - 200 <= index < switch - 188]
        history = []
        record = path_history(history)
        calls = [0]

        def hook(channel, encoder, position, value, blank):
            record(channel, encoder, position, value, blank)
            if calls[0] in targets:
                channel.contexts[encoder].q ^= 1
            calls[0] += 1

        _, sent = decode(stream, writes, hook=hook)
        self.assertEqual(history, [COMB, DIRECT])
        out = per_channel(sent)[3]
        self.assertEqual([data for data, _, _ in out], transmitted(stream)[:len(out)])
        self.assertFalse(any(erasure for _, erasure, _ in out))


if __name__ == "__main__":
    unittest.main()
