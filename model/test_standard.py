import unittest

import numpy as np

from . import make_cases
from .decoder import COMB_BRANCHES, DIRECT_BRANCHES, ENCODERS, PN511, per_channel, pn_reference
from .transmitter import Encoders, Impairments, make_channel

# PN511 of the field sync begins with these bits and has the generator
# x^9 + x^7 + x^6 + x^4 + x^3 + x + 1 (ATSC A/53 Part 2, data field sync)
PN511_START = "0000 0001 0111 1111 1100 1010 1010 1110"
PN511_POWERS = (7, 6, 4, 3, 1, 0)

LEVELS = tuple(16 * (2 * code - 7) for code in range(8))


class StandardEncoder:
    """one precoder and trellis encoder as drawn in ATSC A/53 Part 2, trellis encoder. Z1 is X1
    and Z0 the second delay's output, the first delay takes Z0, and X1 is added between the two"""

    def __init__(self, first_delay, second_delay, precoder):
        self.first_delay = first_delay
        self.second_delay = second_delay
        self.precoder = precoder

    def code(self, dibit):
        x2, x1 = dibit >> 1, dibit & 1
        z2 = x2 ^ self.precoder
        z0 = self.second_delay
        self.precoder = z2
        self.first_delay, self.second_delay = z0, self.first_delay ^ x1
        return 4 * z2 + 2 * x1 + z0


def mapped(code):
    return 16 * (2 * code - 7)


def code_of(level):
    return (level // 16 + 7) // 2


def check_encoder(test, turns, label):
    """turns of one encoder as (dibit, level); the first two fix the delays and the precoder,
    and every turn must then follow the standard's encoder and symbol mapper"""
    for k, (_, level) in enumerate(turns):
        test.assertIn(level, LEVELS, f"{label} turn {k}")
    (dibit0, level0), (_, level1) = turns[0], turns[1]
    code0 = code_of(level0)
    code1 = code_of(level1)
    encoder = StandardEncoder((code1 & 1) ^ (dibit0 & 1), code0 & 1, (code0 >> 2) ^ (dibit0 >> 1))
    for k, (dibit, level) in enumerate(turns):
        test.assertEqual(level, mapped(encoder.code(dibit)), f"{label} turn {k}")


class TrellisCode(unittest.TestCase):
    def test_encoders_turn_by_turn(self):
        rng = np.random.default_rng(61)
        encoders = Encoders(rng)
        turns = [[] for _ in range(ENCODERS)]
        for k in range(ENCODERS * 400):
            encoder = k % ENCODERS
            dibit = int(rng.integers(0, 4))
            turns[encoder].append((dibit, int(encoders.level(encoder, dibit))))
        for encoder in range(ENCODERS):
            check_encoder(self, turns[encoder], f"encoder {encoder}")

    def test_channel_symbols(self):
        stream = make_channel(3, 2, 4, Impairments(), 62, lead_in=200)
        transport = [byte for field_bytes in stream.tx_bytes for byte in field_bytes]
        turns = [[] for _ in range(ENCODERS)]
        for index in np.nonzero(stream.byte_index >= 0)[0]:
            byte = transport[stream.byte_index[index]]
            dibit = (byte >> (6 - 2 * int(stream.dibit_index[index]))) & 3
            turns[stream.encoders[index]].append((dibit, int(stream.symbols[index])))
        self.assertEqual(sum(len(encoder_turns) for encoder_turns in turns), 2 * 4 * 828)
        for encoder in range(ENCODERS):
            check_encoder(self, turns[encoder], f"channel 3 encoder {encoder}")

    def test_direct_trellis(self):
        want = [[None, None] for _ in range(4)]
        for first in (0, 1):
            for second in (0, 1):
                for x1 in (0, 1):
                    successor = 2 * second + (first ^ x1)
                    want[successor][x1] = (2 * first + second, 2 * x1 + second, x1)
        self.assertEqual([[tuple(entry) for entry in row] for row in DIRECT_BRANCHES], want)

    def test_comb_trellis(self):
        # state (s1, s0, previous Z1), whose previous Z0 is s1, and the label is the coded
        # difference 2*(Z1 - Z1p) + (Z0 - Z0p)
        want = [[None, None] for _ in range(8)]
        for first in (0, 1):
            for second in (0, 1):
                for previous_z1 in (0, 1):
                    for x1 in (0, 1):
                        successor = 4 * second + 2 * (first ^ x1) + x1
                        difference = 2 * (x1 - previous_z1) + (second - first)
                        want[successor][previous_z1] = (4 * first + 2 * second + previous_z1, difference, x1)
        self.assertEqual([[tuple(entry) for entry in row] for row in COMB_BRANCHES], want)


class FieldSyncSequence(unittest.TestCase):
    def test_published_start(self):
        published = PN511_START.replace(" ", "")
        self.assertEqual("".join(str(bit) for bit in PN511[:32]), published)
        self.assertEqual([pn_reference(position) for position in range(4, 36)],
                         [80 if bit == "1" else -80 for bit in published])

    def test_generator_and_period(self):
        self.assertEqual(len(PN511), 511)
        for n in range(511):
            feedback = 0
            for power in PN511_POWERS:
                feedback ^= PN511[(n + power) % 511]
            self.assertEqual(PN511[(n + 9) % 511], feedback, f"bit {(n + 9) % 511}")
        for shift in (7, 73):
            self.assertNotEqual(PN511[shift:] + PN511[:shift], PN511, f"repeats after {shift} bits")
        self.assertEqual(sum(PN511), 256)


class ConformanceCases(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        names = ("clean_direct", "clean_comb", "tones")
        cls.cases = {case.name: make_cases.build(case) for case in make_cases.case_list() if case.name in names}

    def check_exact(self, case):
        sent = per_channel(case.expected["exp"])
        self.assertEqual(sorted(sent), sorted(case.tags))
        for stream in case.streams:
            transport = [byte for field_bytes in stream.tx_bytes for byte in field_bytes]
            out = sent[stream.tag]
            self.assertEqual(len(out), len(transport) - 48, f"{case.name} channel {stream.tag}")
            self.assertEqual([data for data, _, _ in out], transport[:len(out)], f"{case.name} channel {stream.tag}")
            self.assertEqual(sum(erasure for _, erasure, _ in out), 0, f"{case.name} channel {stream.tag}")

    def test_clean_direct(self):
        case = self.cases["clean_direct"]
        self.assertEqual(case.spi, [(0, make_cases.PATH_MODE_ADDRESS, 0x5555)])
        self.check_exact(case)
        self.assertEqual((case.status, case.blanked), (0x000F, 0))

    def test_clean_comb(self):
        case = self.cases["clean_comb"]
        self.assertEqual(case.spi, [(0, make_cases.PATH_MODE_ADDRESS, 0xAAAA)])
        self.check_exact(case)
        self.assertEqual((case.status, case.blanked), (0xF0F0, 0))

    def test_tones(self):
        # the tones repeat every 12 symbols, so the comb sum is exactly 0
        case = self.cases["tones"]
        self.assertEqual(case.spi, [])
        for tag in case.tags:
            self.assertEqual(len(case.comparisons[tag]), 2)
            for direct, comb in case.comparisons[tag]:
                self.assertEqual(comb, 0)
                self.assertGreater(direct, 10000)
        self.check_exact(case)
        self.assertEqual((case.status, case.blanked), (0x6666, 0))
        peak = max(int(np.abs(stream.symbols).max()) for stream in case.streams)
        self.assertGreater(peak, 112 + 32)


if __name__ == "__main__":
    unittest.main()
