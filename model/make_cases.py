import argparse
import multiprocessing
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from . import transmitter
from .decoder import COMB, Decoder, per_channel
from .transmitter import Impairments

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
WORKLOAD_RATE = transmitter.SYMBOL_RATE / transmitter.EDGE_RATE
PATH_MODE_ADDRESS = 0x02
NO_MARK = 0xFFFFFFFF

INTERFERENCE = 15.0
NOISE = 3.0
IMPULSES_DIRECT = ((0, 1, 300, 3), (0, 2, 517, 1), (0, 3, 101, 4), (1, 1, 250, 2), (1, 3, 700, 3),
                   (1, 4, 402, 1))
IMPULSES_MIXED = ((0, 0, 100, 3), (0, 0, 400, 2), (0, 1, 0, 4), (0, 2, 2, 3), (0, 2, 500, 4),
                  (0, 3, 205, 1), (0, 4, 820, 4), (1, 0, 2, 3), (1, 0, 300, 4), (1, 0, 700, 3),
                  (1, 0, 825, 3), (1, 2, 100, 4), (1, 3, 831, 1), (1, 4, 1, 2), (1, 4, 610, 4))
IMPULSES_MARGINS = ((0, 1, 300, 1), (0, 2, 500, 2), (0, 3, 17, 1))

# margins case: PN511 interference graded about the comparator's switch point, with enough
# noise there that the squared terms use their upper bits, impulses graded about the blanker
# threshold, and trellis inputs noisy enough that near ties decide the bytes
SYNC_NOISE = 16.0
SYNC_INTERFERENCE = (12.0, 18.0, 20.0, 26.0)
STEPS = tuple(range(150, 260, 6))
MARGINS_PATH_MODE = 0x5ACC


@dataclass
class Case:
    name: str
    tags: tuple
    fields: int
    rates: tuple
    impairments: dict
    seed: int
    path_writes: tuple = ()
    path_mode: int = 0
    unchecked: tuple = ()
    reset_fields: tuple = ()
    lead_in: int = 120
    streams: list = field(default_factory=list)
    edges: list = field(default_factory=list)
    words: list = field(default_factory=list)
    marks: dict = field(default_factory=dict)
    spi: list = field(default_factory=list)
    expected: dict = field(default_factory=dict)
    comparisons: dict = field(default_factory=dict)
    status: int = 0
    blanked: int = 0
    channel_blanked: dict = field(default_factory=dict)


def case_list():
    mixed = {tag: Impairments(interference=INTERFERENCE if tag < 4 else 0.0, noise=NOISE, impulses=IMPULSES_MIXED)
             for tag in range(8)}
    margins = {tag: Impairments(noise=NOISE, sync_noise=SYNC_NOISE, sync_interference=SYNC_INTERFERENCE[tag],
                                impulses=IMPULSES_MARGINS) for tag in range(4)}
    margins.update({tag: Impairments(noise=10.0 if tag < 6 else 8.0, steps=STEPS) for tag in range(4, 8)})
    return [
        Case("workload", tuple(range(8)), 2, (WORKLOAD_RATE,) * 8,
             {tag: Impairments(interference=INTERFERENCE, noise=NOISE) for tag in range(8)}, 100),
        Case("direct", tuple(range(8)), 2, (1 / 8,) * 8,
             {tag: Impairments(noise=NOISE, impulses=IMPULSES_DIRECT if tag in (2, 5) else ())
              for tag in range(8)}, 200, path_mode=0xFFFF),
        Case("switch", (0, 3, 5, 7), 3, (1 / 4,) * 4,
             {tag: Impairments(interference=INTERFERENCE, field_interference=(1, 0, 1), noise=NOISE)
              for tag in (0, 3, 5, 7)}, 300,
             path_writes=((7, 1, 1, 2), (7, 1, 3, 1), (7, 1, 4, 0))),
        Case("backtoback", (5,), 2, (1.0,), {5: Impairments(interference=INTERFERENCE, noise=NOISE)}, 400),
        Case("impulses", tuple(range(8)), 2, (1 / 8,) * 8, mixed, 500),
        Case("silent", (1, 6), 3, (1 / 2,) * 2,
             {tag: Impairments(noise=NOISE, silent_segments=((1, 2), (1, 3), (1, 4))) for tag in (1, 6)}, 600),
        Case("resetwork", tuple(range(8)), 3, (WORKLOAD_RATE,) * 8,
             {tag: Impairments(interference=INTERFERENCE, noise=NOISE) for tag in range(8)}, 700,
             reset_fields=(1, 2)),
        Case("margins", tuple(range(8)), 1, (1 / 8,) * 8, margins, 800, path_mode=MARGINS_PATH_MODE,
             unchecked=(4, 5, 6, 7)),
    ]


def build(case):
    """transmit, schedule and decode one case"""
    rng = np.random.default_rng(case.seed)
    for tag in case.tags:
        lead_in = int(rng.integers(0, case.lead_in + 1))
        case.streams.append(transmitter.make_channel(tag, case.fields, 4, case.impairments[tag],
                                                     case.seed + tag, lead_in))
    case.edges = transmitter.schedule(case.streams, case.rates, case.seed)
    case.words = transmitter.bus_words(case.streams, case.edges)
    indices = transmitter.word_indices(case.streams, case.edges)
    case.marks = {stream.tag: [int(indices[k][start]) for start in stream.field_starts]
                  for k, stream in enumerate(case.streams)}

    # PATH_MODE as the bus starts, then writes in mid-segment: (channel, field, segment, value)
    path_mode = case.path_mode
    if path_mode:
        case.spi.append((0, PATH_MODE_ADDRESS, path_mode))
    for tag, field_index, segment, value in case.path_writes:
        k = case.tags.index(tag)
        start = transmitter.segment_index(case.streams[k].field_starts, field_index, segment)
        path_mode = (path_mode & ~(3 << (2 * tag))) | (value << (2 * tag))
        case.spi.append((int(indices[k][start + 416]), PATH_MODE_ADDRESS, path_mode))
    path_writes = [(index, data) for index, _, data in case.spi]

    decoder = Decoder()
    case.expected["exp"] = decoder.run(case.words, path_writes)
    case.comparisons = {tag: decoder.channels[tag].comparisons for tag in case.tags}
    for channel in decoder.channels:
        if channel.locked:
            case.status |= 1 << channel.tag
            case.status |= (channel.path == COMB) << (8 + channel.tag)
    case.channel_blanked = {tag: decoder.channels[tag].blanked for tag in case.tags}
    case.blanked = min(sum(case.channel_blanked.values()), 0xFFFF)
    for field_index in case.reset_fields:
        resets = [(case.marks[tag][field_index], tag) for tag in case.tags]
        sent = Decoder().run(case.words, path_writes, resets)
        after = dict((tag, index) for index, tag in resets)
        case.expected[f"exp{field_index}"] = [byte for byte in sent if byte.word_index >= after[byte.tag]]
    return case


def byte_line(tag, data, erasure, seg_start):
    return f"{(int(seg_start) << 12) | (int(erasure) << 11) | (tag << 8) | data:04x}"


def write_files(case, directory):
    directory.mkdir(parents=True, exist_ok=True)
    written = []

    def write(suffix, lines):
        path = directory / f"{case.name}.{suffix}.hex"
        path.write_text(f"{len(lines):08x}\n" + "".join(line + "\n" for line in lines))
        written.append(path)

    write("in", [f"{word:04x}" for word in case.words])
    for key, sent in case.expected.items():
        write(key, [byte_line(b.tag, b.data, b.erasure, b.seg_start) for b in sent])
    fields = case.fields
    marks = []
    for tag in range(8):
        marks += [f"{index:08x}" for index in case.marks.get(tag, [NO_MARK] * fields)]
    write("marks", marks)
    if case.spi:
        write("spi", [f"{index:08x}{address:02x}{data:04x}" for index, address, data in case.spi])
    write("status", [f"{case.status:04x}", f"{case.blanked:04x}"])
    transmitted = []
    for stream in sorted(case.streams, key=lambda s: s.tag):
        if stream.tag in case.unchecked:
            continue
        for field_bytes in stream.tx_bytes:
            transmitted += [byte_line(stream.tag, byte, False, k % 207 == 0) for k, byte in enumerate(field_bytes)]
    write("tx", transmitted)
    return written


def summary(case):
    lines = [f"{case.name}: {len(case.words)} words, "
             + ", ".join(f"{key} {len(sent)} bytes {sum(b.erasure for b in sent)} erasures"
                         for key, sent in case.expected.items())
             + f", STATUS {case.status:04x}, BLANKED {case.blanked}"]
    for tag in case.tags:
        stream = case.streams[case.tags.index(tag)]
        sent = per_channel(case.expected["exp"]).get(tag, [])
        transmitted = [byte for field_bytes in stream.tx_bytes for byte in field_bytes]
        wrong = sum(1 for (data, erasure, _), byte in zip(sent, transmitted) if data != byte and not erasure)
        sums = " ".join(f"{d}/{c}" for d, c in case.comparisons[tag])
        lines.append(f"  channel {tag}: direct/comb {sums}, {len(sent)} bytes, {wrong} wrong unflagged, "
                     f"peak |x| {int(np.abs(stream.symbols).max())}")
    return "\n".join(lines)


def build_and_write(name, directory):
    case = build(next(case for case in case_list() if case.name == name))
    write_files(case, directory)
    return summary(case)


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    names = arguments.names or [case.name for case in case_list()]
    with multiprocessing.Pool(arguments.jobs) as pool:
        for text in pool.starmap(build_and_write, [(name, arguments.out) for name in names]):
            print(text)


if __name__ == "__main__":
    main()
