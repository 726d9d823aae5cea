import argparse
import multiprocessing
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from . import transmitter
from .decoder import COMB, Channel, Decoder, Registers, per_channel
from .transmitter import Impairments

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
WORKLOAD_RATE = transmitter.SYMBOL_RATE / transmitter.EDGE_RATE
CONTROL_ADDRESS = 0x01
PATH_MODE_ADDRESS = 0x02
BLANKED_ADDRESS = 0x09
SETTINGS = {0x03: "blank_factor", 0x04: "blank_floor"}
READ_CHECK = 0x80
NO_MARK = 0xFFFFFFFF

# largest symbol and mean magnitude of the levels after a step by four
LARGEST_STEP_LEVEL = 4 * 112
STEP_LEVEL_MEAN = 4 * 64

# an SPI frame lasts 2.55 us (255 bus words), and a BLANKED read samples within its first
# 100 words, so a read needs that many words free of counted blanks and of other frames
FRAME_WORDS = 300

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

# burst case: full-scale bursts of 128 symbols and more, (field, segment, position, length).
# Channel 0 is direct with a burst from its steady level and a probe on the symbol after it,
# then bursts at factor 15. Channel 1 is comb, with bursts across a segment sync and across its
# switch to direct. Channel 2 is comb, with a burst across the field sync where it locks again
# after the soft reset. Channel 3 starts in a burst that runs into its first field sync, takes
# the soft reset in mid-burst, and has a silent segment while the floor is 0.
BURSTS = {
    0: Impairments(noise=NOISE, bursts=((0, 2, 300, 128), (1, 2, 100, 300), (1, 4, 300, 128))),
    1: Impairments(interference=INTERFERENCE, noise=NOISE, bursts=((0, 1, 760, 128), (1, 1, 770, 128))),
    2: Impairments(interference=INTERFERENCE, noise=NOISE, bursts=((0, 4, 760, 200),)),
    3: Impairments(noise=NOISE, bursts=((0, 0, -1000, 1128), (0, 4, 100, 400)), silent_segments=((1, 2),)),
}
# Channel 1's switch seeds the precoder from burst symbols in the delay line, and channel 3
# decodes silence, so both send wrong bytes unflagged and only the model judges them.
# (channel, field, segment, position, address, value): factor 15 in mid-burst, floor 0 in silence
BURST_SETTINGS = ((0, 1, 2, 150, 0x03, 15), (3, 1, 2, 400, 0x04, 0))

# steady NTSC carriers whose strongest is one level spacing high
TONES = 32.0

# level step case: channel 5 steps by four in a data segment and stays there. Channel 6 needs the
# comb and takes a burst over the whole comparison window of its second field sync, so both sums
# stay zero and its automatic choice falls to direct for the field that follows
LEVEL_STEP = {
    5: Impairments(noise=NOISE, gain_step=(0, 2, 400, 4)),
    6: Impairments(interference=INTERFERENCE, noise=NOISE, bursts=((1, 0, 10, 510),)),
}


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
    settings: tuple = ()
    soft_reset: tuple = ()
    reads: tuple = ()
    step_reads: int = 0
    transmitted_fields: dict = field(default_factory=dict)
    probe: tuple = ()
    figures: list = field(default_factory=list)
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
    blanked_words: dict = field(default_factory=dict)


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
        Case("burst", (0, 1, 2, 3), 2, (1 / 4,) * 4, BURSTS, 900, path_writes=((1, 1, 1, 1),),
             reset_fields=(1,), settings=BURST_SETTINGS, soft_reset=(3, 0, 4, 200), unchecked=(1, 3),
             reads=((0, 0, 2, 220), (0, 0, 2, 480)), probe=(0, 0, 2, 428)),
        Case("levelstep", (5, 6), 2, (1 / 4,) * 2, LEVEL_STEP, 1000, unchecked=(5,), step_reads=8,
             transmitted_fields={6: 1}),
        Case("clean_direct", (0, 1, 2, 3), 1, (1 / 4,) * 4, {tag: Impairments() for tag in range(4)}, 1100,
             path_mode=0x5555),
        Case("clean_comb", (4, 5, 6, 7), 1, (1 / 4,) * 4, {tag: Impairments() for tag in range(4, 8)}, 1200,
             path_mode=0xAAAA),
        Case("tones", (1, 2, 5, 6), 2, (1 / 4,) * 4, {tag: Impairments(tones=TONES) for tag in (1, 2, 5, 6)},
             1300),
    ]


def build(case):
    """transmit, schedule and decode one case"""
    rng = np.random.default_rng(case.seed)
    for tag in case.tags:
        lead_in = int(rng.integers(0, case.lead_in + 1))
        case.streams.append(transmitter.make_channel(tag, case.fields, 4, case.impairments[tag],
                                                     case.seed + tag, lead_in))
    if case.probe:
        case.figures = place_probe(case)
    case.edges = transmitter.schedule(case.streams, case.rates, case.seed)
    case.words = transmitter.bus_words(case.streams, case.edges)
    indices = transmitter.word_indices(case.streams, case.edges)
    case.marks = {stream.tag: [int(indices[k][start]) for start in stream.field_starts]
                  for k, stream in enumerate(case.streams)}

    def word_of(tag, field_index, segment, position):
        k = case.tags.index(tag)
        start = transmitter.segment_index(case.streams[k].field_starts, field_index, segment)
        return int(indices[k][start + position])

    # PATH_MODE as the bus starts, then writes in mid-segment: (channel, field, segment, value)
    path_mode = case.path_mode
    if path_mode:
        case.spi.append((0, PATH_MODE_ADDRESS, path_mode))
    for tag, field_index, segment, value in case.path_writes:
        path_mode = (path_mode & ~(3 << (2 * tag))) | (value << (2 * tag))
        case.spi.append((word_of(tag, field_index, segment, 416), PATH_MODE_ADDRESS, path_mode))

    # blanker settings: (channel, field, segment, position, address, value)
    for tag, field_index, segment, position, address, value in case.settings:
        case.spi.append((word_of(tag, field_index, segment, position), address, value))

    # soft reset set, BLANKED cleared under it, soft reset cleared
    soft_word = None
    if case.soft_reset:
        soft_word = word_of(*case.soft_reset)
        case.spi += [(soft_word, CONTROL_ADDRESS, 1), (soft_word, BLANKED_ADDRESS, 0),
                     (soft_word, CONTROL_ADDRESS, 0)]
    case.spi.sort(key=lambda entry: entry[0])
    path_writes, settings = model_writes(case.spi)

    decoder = Decoder()
    case.expected["exp"] = decoder.run(case.words, path_writes, settings=settings)
    case.blanked_words["exp"] = decoder.blanked_words
    case.comparisons = {tag: decoder.channels[tag].comparisons for tag in case.tags}
    final = decoder
    for field_index in case.reset_fields:
        resets = [(case.marks[tag][field_index], tag) for tag in case.tags]
        reset_decoder = Decoder()
        sent = reset_decoder.run(case.words, path_writes, resets, settings)
        after = dict((tag, index) for index, tag in resets)
        case.expected[f"exp{field_index}"] = [byte for byte in sent if byte.word_index >= after[byte.tag]]
        case.blanked_words[f"exp{field_index}"] = [(index, tag) for index, tag in reset_decoder.blanked_words
                                                   if index >= after[tag]]
        if soft_word is not None and field_index == restart_field(case, soft_word):
            final = reset_decoder

    # STATUS and BLANKED as the case ends; a soft reset clears BLANKED and restarts the streams
    for channel in final.channels:
        if channel.locked:
            case.status |= 1 << channel.tag
            case.status |= (channel.path == COMB) << (8 + channel.tag)
    case.channel_blanked = {tag: final.channels[tag].blanked for tag in case.tags}
    case.blanked = min(sum(case.channel_blanked.values()), 0xFFFF)

    add_reads(case, word_of, soft_word)
    return case


def model_writes(spi, delay=0):
    """PATH_MODE writes and blanker settings for the model, each delayed by some bus words"""
    path_writes = [(index, data) for index, address, data in spi if address == PATH_MODE_ADDRESS]
    settings = [(index + delay, SETTINGS[address], data) for index, address, data in spi if address in SETTINGS]
    return path_writes, settings


def place_probe(case):
    """set the symbol after a burst a quarter above the threshold at the burst's first symbol,
    so that it is blanked only if the threshold has risen by less than that"""
    tag, field_index, segment, position = case.probe
    stream = case.streams[case.tags.index(tag)]
    index = transmitter.segment_index(stream.field_starts, field_index, segment) + position
    start = index
    while abs(int(stream.symbols[start - 1])) == 511:
        start -= 1
    thresholds, _ = blanker_trace(stream.symbols[:index + 1])
    magnitude = 5 * thresholds[start] // 4
    stream.symbols[index] = magnitude if stream.symbols[index] >= 0 else -magnitude
    return [index - start, thresholds[start], thresholds[index], magnitude]


def blanker_trace(symbols, registers=None):
    """threshold that each symbol of one channel meets from reset, and its blank flag"""
    channel = Channel(0, registers or Registers())
    thresholds = []
    flags = []
    for symbol in symbols:
        thresholds.append(channel.threshold())
        flags.append(channel.blanker(int(symbol)))
    return np.array(thresholds), np.array(flags)


def step_figures(thresholds, step, registers=None):
    """symbols from a level step to the first threshold above the new level's largest symbol, to
    the first from which the threshold stays above it until it reaches the new level's own
    threshold, and to that; None when the threshold never gets there"""
    registers = registers or Registers()
    settled_threshold = max((registers.blank_factor * STEP_LEVEL_MEAN) >> 2, registers.blank_floor)
    after = thresholds[step:]
    if not (after >= settled_threshold).any():
        return None
    settled = int(np.argmax(after >= settled_threshold))
    first = int(np.argmax(after > LARGEST_STEP_LEVEL))
    above = int(np.nonzero(after[:settled] <= LARGEST_STEP_LEVEL)[0][-1]) + 1
    return first, above, settled


def restart_field(case, soft_word):
    """field sync at which every channel locks again after the soft reset at soft_word"""
    fields = {next(f for f, mark in enumerate(case.marks[tag]) if mark > soft_word) for tag in case.tags}
    assert len(fields) == 1, "the soft reset is too near a field sync"
    field_index = fields.pop()
    clear_word = soft_word + 3 * FRAME_WORDS
    for tag in case.tags:
        assert min(abs(mark - clear_word) for mark in case.marks[tag]) > FRAME_WORDS, "soft reset ends at a field sync"
        assert case.marks[tag][field_index] > clear_word
    return field_index


def add_reads(case, word_of, soft_word):
    """BLANKED reads with the model's count, each in a window free of counted blanks"""
    def blanks(index):
        key = "exp"
        if soft_word is not None and index >= soft_word:
            key = f"exp{restart_field(case, soft_word)}"
        return case.blanked_words[key]

    def blanked_before(index):
        return sum(1 for word, _ in blanks(index) if word < index)

    def quiet(index):
        return not any(index <= word < index + FRAME_WORDS for word, _ in blanks(index))

    anchors = [word_of(*anchor) for anchor in case.reads]

    # after a level step, reads as often as the frames allow until blanking has long ended
    if case.step_reads:
        tag = case.tags[0]
        field_index, segment, position, _ = case.impairments[tag].gain_step
        step_word = word_of(tag, field_index, segment, position)
        anchors.append(step_word - FRAME_WORDS)
        index = step_word
        while len(anchors) < case.step_reads + 1:
            if quiet(index):
                anchors.append(index)
                index += FRAME_WORDS
            else:
                index += 4

    reads = []
    for index in anchors:
        assert quiet(index), f"{case.name}: counted blanks within a read at word {index}"
        reads.append((index, BLANKED_ADDRESS | READ_CHECK, blanked_before(index)))
    case.spi = sorted(case.spi + reads, key=lambda entry: entry[0])

    # frames run one after another, and a read must start at its own word
    free = 0
    for index, address, _ in case.spi:
        assert not address & READ_CHECK or index >= free, f"{case.name}: read at word {index} starts late"
        free = max(free, index) + FRAME_WORDS

    # figures for the run record: the count between the first two reads, or for a level step
    # the channel, the step's symbol, the symbols from the step to the first whose threshold is
    # above the new level's largest symbol and to the step's last blanked one, and the channel
    # that takes the burst over the comparison window
    if len(case.reads) >= 2:
        case.figures = [reads[1][2] - reads[0][2]] + case.figures
    if case.step_reads:
        stream = case.streams[0]
        field_index, segment, position, _ = case.impairments[stream.tag].gain_step
        step = transmitter.segment_index(stream.field_starts, field_index, segment) + position
        indices = transmitter.word_indices(case.streams, case.edges)[0]
        symbol_of = {int(word): index for index, word in enumerate(indices)}
        last = max(symbol_of[word] for word, tag in case.blanked_words["exp"] if tag == stream.tag)
        first, above, _ = step_figures(blanker_trace(stream.symbols)[0], step)
        case.figures = [stream.tag, step, above, first, last - step + 1, case.tags[1]]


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
    write("status", [f"{case.status:04x}", f"{case.blanked:04x}"] + [f"{value:04x}" for value in case.figures])
    transmitted = []
    for stream in sorted(case.streams, key=lambda s: s.tag):
        if stream.tag in case.unchecked:
            continue
        for field_bytes in stream.tx_bytes[:case.transmitted_fields.get(stream.tag)]:
            transmitted += [byte_line(stream.tag, byte, False, k % 207 == 0) for k, byte in enumerate(field_bytes)]
    write("tx", transmitted)
    return written


def summary(case):
    lines = [f"{case.name}: {len(case.words)} words, "
             + ", ".join(f"{key} {len(sent)} bytes {sum(b.erasure for b in sent)} erasures"
                         for key, sent in case.expected.items())
             + f", STATUS {case.status:04x}, BLANKED {case.blanked}"
             + (f", figures {' '.join(str(value) for value in case.figures)}" if case.figures else "")]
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
