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

    def test_burst(self):
        case = CASES["burst"]
        checked = [tag for tag in case.tags if tag not in case.unchecked]
        self.check_stream(case, erasures_allowed=True, tags=checked)
        self.check_stream(case, "exp1", first_field=1, erasures_allowed=True, tags=checked)
        erased = {byte.tag for byte in case.expected["exp"] + case.expected["exp1"] if byte.erasure}
        self.assertEqual(erased, set(case.tags))

        # every symbol of the burst and the probe after it is blanked, so the threshold at the
        # probe is below a quarter over the threshold at the burst
        between, length, before, at_probe, probe = case.figures
        self.assertGreaterEqual(length, 128)
        self.assertEqual(between, length + 1)
        self.assertLess(at_probe, probe)
        self.assertEqual(probe, 5 * before // 4)

    # the model applies a setting at the word where its frame starts, the chip once the frame
    # has ended, about 255 words later
    def test_burst_settings_timing(self):
        case = CASES["burst"]
        outputs = []
        for delay in (0, 150, make_cases.FRAME_WORDS):
            path_writes, settings = make_cases.model_writes(case.spi, delay)
            decoder = Decoder()
            sent = decoder.run(case.words, path_writes, settings=settings)
            outputs.append((sent, decoder.blanked_words))
        for sent, blanked_words in outputs[1:]:
            self.assertEqual(sent, outputs[0][0])
            self.assertEqual(blanked_words, outputs[0][1])

    # the model restarts every channel at the field sync after the soft reset; the chip drops
    # the words while the reset is set and restarts when it clears
    def test_burst_soft_reset_timing(self):
        case = CASES["burst"]
        soft_word = next(index for index, address, data in case.spi if address == make_cases.CONTROL_ADDRESS)
        path_writes, settings = make_cases.model_writes(case.spi)
        lock = {tag: case.marks[tag][1] for tag in case.tags}
        reference = [(b.tag, b.data, b.erasure, b.seg_start) for b in case.expected["exp1"]]
        for set_delay, clear_delay in ((200, 700), (255, 800), (300, 1000)):
            words = list(case.words)
            start = soft_word + set_delay
            end = soft_word + clear_delay
            words[start:end] = [0] * (end - start)
            resets = [(index, tag) for index in (start, end) for tag in case.tags]
            decoder = Decoder()
            sent = decoder.run(words, path_writes, resets, settings)
            after = [(b.tag, b.data, b.erasure, b.seg_start) for b in sent if b.word_index >= lock[b.tag]]
            self.assertEqual(after, reference, f"soft reset from word {start} to {end}")
            self.assertEqual([entry for entry in decoder.blanked_words if entry[0] >= end], case.blanked_words["exp1"])

    def test_levelstep(self):
        case = CASES["levelstep"]
        tag, step, above, first, length, burst_tag = case.figures
        stream = case.streams[0]
        self.assertLess(np.abs(stream.symbols[stream.field_starts[0]:step]).max(), 130)
        self.assertGreater(np.abs(stream.symbols[step:]).max(), 440)
        reads = [data for _, address, data in case.spi if address & make_cases.READ_CHECK]
        self.assertEqual(reads[0], 0)
        self.assertGreater(reads[1], 0)
        self.assertEqual(set(reads[1:]), {case.blanked})

        # The threshold passes 448 and stays above it after the step's last blank, and nothing
        # of the channel is blanked later, so the testbench finds that blank between two reads.
        self.assertLessEqual(first, above)
        self.assertLessEqual(length, above)
        self.assertLessEqual(above, 1100)
        _, flags = make_cases.blanker_trace(stream.symbols)
        self.assertFalse(flags[step + above:].any())

        # a burst over the whole comparison window leaves both sums at zero, so channel 6 turns
        # direct and decodes the second field with wrong bytes and no erasures
        self.assertEqual(burst_tag, 6)
        self.assertEqual(decisions(case, 6), [COMB, DIRECT])
        self.assertEqual(case.comparisons[6][1], (0, 0))
        self.assertEqual((case.status >> 14) & 1, 0)
        out = per_channel(case.expected["exp"])[6]
        reference = transmitted(case, 6)
        field_bytes = len(case.streams[1].tx_bytes[0])
        self.assertEqual(out[:field_bytes], [(byte, False, k % 207 == 0) for k, byte in enumerate(reference[:field_bytes])])
        second = [(data, erasure) for data, erasure, _ in out[field_bytes:]]
        self.assertFalse(any(erasure for _, erasure in second))
        self.assertGreater(sum(data != byte for (data, _), byte in zip(second, reference[field_bytes:])), 0)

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
