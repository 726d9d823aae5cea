import multiprocessing
import tempfile
import unittest
from pathlib import Path

import numpy as np

from . import make_cases, workload_path
from .decoder import COMB, DIRECT, Decoder, Registers, per_channel

CASES = {}


def setUpModule():
    with multiprocessing.Pool(2) as pool:
        for case in pool.map(make_cases.build, make_cases.case_list()):
            CASES[case.name] = case


def transmitted(case, tag, first_field=0):
    stream = case.streams[case.tags.index(tag)]
    return [byte for field_bytes in stream.tx_bytes[first_field:] for byte in field_bytes]


def decisions(case, tag):
    return [COMB if comb < direct else DIRECT for direct, comb in case.comparisons[tag]]


class Cases(unittest.TestCase):
    def check_stream(self, case, key="exp", first_field=0, erasures_allowed=False, missing=60, tags=None):
        streams = per_channel(case.expected[key])
        self.assertEqual(sorted(streams), sorted(case.tags))
        for tag in tags or case.tags:
            out = streams[tag]
            reference = transmitted(case, tag, first_field)
            self.assertGreater(len(out), len(reference) - missing, f"{case.name} channel {tag}")
            for k, (data, erasure, seg_start) in enumerate(out):
                self.assertEqual(seg_start, k % 207 == 0)
                if not (erasures_allowed and erasure):
                    self.assertEqual((data, erasure), (reference[k], False), f"{case.name} channel {tag} byte {k}")

    def test_files_are_current(self):
        with tempfile.TemporaryDirectory() as scratch:
            for case in CASES.values():
                make_cases.write_files(case, Path(scratch))
            generated = sorted(Path(scratch).glob("*.hex"))
            committed = sorted(make_cases.CASES_DIR.glob("*.hex"))
            self.assertEqual([path.name for path in generated], [path.name for path in committed])
            for new, old in zip(generated, committed):
                self.assertEqual(new.read_bytes(), old.read_bytes(), f"{old.name} is stale, rerun make cases")

    def test_file_format(self):
        for path in make_cases.CASES_DIR.glob("*.hex"):
            lines = path.read_text().split()
            self.assertEqual(int(lines[0], 16), len(lines) - 1, path.name)
            width = {"marks": 8, "spi": 14}.get(path.name.split(".")[1], 4)
            self.assertTrue(all(len(line) == width for line in lines[1:]), path.name)

    def test_workload(self):
        case = CASES["workload"]
        for tag in case.tags:
            self.assertEqual(decisions(case, tag), [COMB, COMB])
        self.check_stream(case)
        words = len(case.words)
        valid = sum(word >> 15 for word in case.words)
        self.assertAlmostEqual(valid / words, 8 * make_cases.WORKLOAD_RATE, delta=0.01)

    def test_direct(self):
        case = CASES["direct"]
        for tag in case.tags:
            self.assertEqual(decisions(case, tag), [DIRECT, DIRECT])
        self.check_stream(case, erasures_allowed=True)
        flagged = {byte.tag for byte in case.expected["exp"] if byte.erasure}
        self.assertEqual(flagged, {2, 5})
        self.assertEqual(case.spi, [(0, make_cases.PATH_MODE_ADDRESS, 0xFFFF)])
        self.assertEqual((case.status, case.blanked), (0x00FF, 28))

    def test_switch(self):
        case = CASES["switch"]
        for tag in case.tags:
            self.assertEqual(decisions(case, tag), [COMB, DIRECT, COMB])
        self.check_stream(case)
        self.assertEqual([data >> 14 for _, _, data in case.spi], [2, 1, 0])
        history = {}

        def hook(channel, encoder, position, value, blank):
            paths = history.setdefault(channel.tag, [])
            if not paths or paths[-1] != channel.path:
                paths.append(channel.path)

        decoder = Decoder()
        decoder.hook = hook
        decoder.run(case.words, [(index, data) for index, _, data in case.spi])
        self.assertEqual(history[7], [COMB, DIRECT, COMB, DIRECT, COMB])
        self.assertEqual(history[0], [COMB, DIRECT, COMB])

    def test_backtoback(self):
        case = CASES["backtoback"]
        valid = [word >> 15 for word in case.words]
        self.assertEqual(valid[:sum(valid)], [1] * sum(valid))
        self.assertLessEqual(len(valid) - sum(valid), 1)
        self.assertEqual(decisions(case, 5), [COMB, COMB])
        self.check_stream(case)

    def test_impulses(self):
        case = CASES["impulses"]
        for tag in case.tags:
            self.assertEqual(decisions(case, tag), [COMB, COMB] if tag < 4 else [DIRECT, DIRECT])
        self.check_stream(case, erasures_allowed=True)
        flagged = {byte.tag for byte in case.expected["exp"] if byte.erasure}
        self.assertEqual(flagged, set(case.tags))

    def test_silent(self):
        case = CASES["silent"]
        streams = per_channel(case.expected["exp"])
        for tag in case.tags:
            out = [data for data, _, _ in streams[tag]]
            reference = transmitted(case, tag)
            before = 828 + 207 - 12
            self.assertEqual(out[:before], reference[:before])
            # the precoder restarts from a decision made on silence, so each encoder's first byte may be wrong
            self.assertEqual(out[2 * 828 + 12:], reference[2 * 828 + 12:len(out)])
            self.assertFalse(any(erasure for _, erasure, _ in streams[tag]))

    def test_resetwork(self):
        case = CASES["resetwork"]
        for stream in case.streams:
            self.assertLess(np.abs(stream.symbols).max(), Registers().blank_floor - 10)
        self.check_stream(case)
        self.check_stream(case, "exp1", first_field=1)
        self.check_stream(case, "exp2", first_field=2)

    def test_margins(self):
        case = CASES["margins"]
        self.assertEqual([decisions(case, tag)[0] for tag in range(4)], [DIRECT, DIRECT, DIRECT, COMB])
        for tag in (1, 2):
            direct, comb = case.comparisons[tag][0]
            self.assertTrue(0.8 * comb < direct < comb, f"channel {tag} sums {direct} {comb}")
        self.check_stream(case, erasures_allowed=True, tags=range(4))
        self.assertEqual(case.status, 0x38FF)

        # noisy channels on forced paths: the comb ones decode with errors that only the model predicts
        self.assertEqual(case.path_mode >> 8, 0x5A)
        streams = per_channel(case.expected["exp"])
        for tag in (4, 5):
            wrong = sum(1 for (data, erasure, _), byte in zip(streams[tag], transmitted(case, tag))
                        if data != byte and not erasure)
            self.assertGreater(wrong, 20, f"channel {tag}")

        # graded impulses straddle the blanker threshold
        for tag in case.unchecked:
            stream = case.streams[case.tags.index(tag)]
            steps = int(np.count_nonzero(np.abs(stream.symbols) >= make_cases.STEPS[0]))
            self.assertGreater(steps, 60)
            self.assertTrue(0.2 * steps < case.channel_blanked[tag] < 0.8 * steps,
                            f"channel {tag}: {case.channel_blanked[tag]} of {steps} blanked")

    def test_marks(self):
        for case in CASES.values():
            for tag in case.tags:
                for index in case.marks[tag]:
                    word = case.words[index]
                    self.assertEqual((word >> 13) & 7, 7)
                    self.assertEqual((word >> 10) & 7, tag)

    # power is measured with every channel on the comb path
    def test_workload_comb_path(self):
        for tag, switches, first_byte in workload_path.path_changes():
            self.assertTrue(switches, f"channel {tag} never leaves the direct path")
            self.assertTrue(all(path == COMB for _, path in switches), f"channel {tag}: {switches}")
            self.assertLess(switches[-1][0], first_byte, f"channel {tag}")


if __name__ == "__main__":
    unittest.main()
