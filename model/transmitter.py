from dataclasses import dataclass

import numpy as np

from .decoder import ENCODER_INDEX_RULE, ENCODERS, PACKET_BYTES, PN511, SEGMENT_LENGTH

SEGMENT_SYNC = (80, -80, -80, 80)
SYMBOL_RATE = 10.762e6
EDGE_RATE = 100e6

# NTSC carriers sit close to multiples of a twelfth of the symbol rate: visual
# at 1, colour at 5 and sound at 6 twelfths
NTSC_TONES = ((1, 1.0), (5, 0.35), (6, 0.15))

# our own choices for the field sync content that the decoder never reads
VSB_MODE_BITS = 0x0F5AF5


def pn63():
    bits = [1, 0, 0, 1, 1, 1]
    for n in range(63 - 6):
        bits.append(bits[n + 1] ^ bits[n])
    return bits


PN63 = pn63()


def encoder_of(segment, position, continuous_slot):
    """encoder of a data-segment slot, with segment -1 the one before field 0"""
    if ENCODER_INDEX_RULE == "hold":
        return (4 + continuous_slot) % ENCODERS
    return (4 * segment + position - 4) % ENCODERS


@dataclass
class Impairments:
    interference: float = 0.0
    field_interference: tuple = ()
    noise: float = 0.0
    impulses: tuple = ()
    silent_segments: tuple = ()
    drift: float = 2e-5
    sync_interference: float = 0.0
    sync_noise: float = 0.0
    steps: tuple = ()
    step_spacing: int = 48
    bursts: tuple = ()
    gain_step: tuple = ()
    tones: float = 0.0


@dataclass
class ChannelStream:
    tag: int
    symbols: np.ndarray
    seg_sync: np.ndarray
    field_sync: np.ndarray
    field_starts: list
    tx_bytes: list
    encoders: np.ndarray
    byte_index: np.ndarray
    dibit_index: np.ndarray


class Encoders:
    def __init__(self, rng):
        self.previous = list(rng.integers(0, 2, ENCODERS))
        self.states = [(int(a), int(b)) for a, b in rng.integers(0, 2, (ENCODERS, 2))]

    def level(self, encoder, dibit):
        x2, x1 = dibit >> 1, dibit & 1
        z2 = x2 ^ self.previous[encoder]
        self.previous[encoder] = z2
        s1, s0 = self.states[encoder]
        self.states[encoder] = (s0, s1 ^ x1)
        return 16 * (2 * (4 * z2 + 2 * x1 + s0) - 7)


def field_sync_levels(previous_tail, field_index, rng):
    levels = list(SEGMENT_SYNC)
    levels += [80 if bit else -80 for bit in PN511]
    for k in range(3):
        invert = k == 1 and field_index % 2 == 1
        levels += [80 if bit ^ invert else -80 for bit in PN63]
    levels += [80 if (VSB_MODE_BITS >> (23 - i)) & 1 else -80 for i in range(24)]
    levels += list(rng.choice((-80, 80), 92))
    levels += list(previous_tail)
    assert len(levels) == SEGMENT_LENGTH
    return levels


def interleave_field(data_segments, first_slot):
    """transport byte and dibit index of every data symbol of one field, in symbol order"""
    turns = [0] * ENCODERS
    bytes_of = [[] for _ in range(ENCODERS)]
    slots = []
    next_byte = 0
    slot = first_slot
    for segment in range(data_segments):
        for position in range(SEGMENT_LENGTH):
            if position >= 4:
                encoder = encoder_of(segment, position, slot)
                turn = turns[encoder]
                turns[encoder] += 1
                if turn % 4 == 0:
                    bytes_of[encoder].append(next_byte)
                    next_byte += 1
                slots.append((segment, position, encoder, bytes_of[encoder][turn // 4], turn % 4))
            slot += 1
    assert next_byte == PACKET_BYTES * data_segments
    assert all(turn % 4 == 0 for turn in turns)
    return slots


def make_channel(tag, fields, data_segments, impairments, seed, lead_in=0):
    """symbols of one channel: lead-in, then fields of one field sync and data segments"""
    assert data_segments % 4 == 0
    rng = np.random.default_rng(seed)
    encoders = Encoders(rng)
    levels = []
    seg_sync = []
    field_sync = []
    encoder_trace = []
    byte_trace = []
    dibit_trace = []
    tx_bytes = []
    field_starts = []

    # segment before the first field, of which only the tail is sent
    slot = 0
    previous = []
    previous_encoders = []
    for position in range(SEGMENT_LENGTH):
        if position < 4:
            previous.append(SEGMENT_SYNC[position])
            previous_encoders.append(-1)
        else:
            encoder = encoder_of(-1, position, slot)
            previous.append(encoders.level(encoder, int(rng.integers(0, 4))))
            previous_encoders.append(encoder)
        slot += 1
    start = SEGMENT_LENGTH - lead_in
    levels += previous[start:]
    seg_sync += [position == 0 for position in range(start, SEGMENT_LENGTH)]
    field_sync += [False] * lead_in
    encoder_trace += previous_encoders[start:]
    byte_trace += [-1] * lead_in
    dibit_trace += [-1] * lead_in
    tail = previous[-12:]

    for field_index in range(fields):
        field_starts.append(len(levels))
        levels += field_sync_levels(tail, field_index, rng)
        seg_sync += [True] + [False] * (SEGMENT_LENGTH - 1)
        field_sync += [True] + [False] * (SEGMENT_LENGTH - 1)
        encoder_trace += [-1] * SEGMENT_LENGTH
        byte_trace += [-1] * SEGMENT_LENGTH
        dibit_trace += [-1] * SEGMENT_LENGTH

        transport = rng.integers(0, 256, PACKET_BYTES * data_segments)
        tx_bytes.append([int(byte) for byte in transport])
        slots = interleave_field(data_segments, slot)
        segment_levels = [list(SEGMENT_SYNC) + [0] * (SEGMENT_LENGTH - 4) for _ in range(data_segments)]
        segment_encoders = [[-1] * SEGMENT_LENGTH for _ in range(data_segments)]
        segment_bytes = [[-1] * SEGMENT_LENGTH for _ in range(data_segments)]
        segment_dibits = [[-1] * SEGMENT_LENGTH for _ in range(data_segments)]
        first_byte = PACKET_BYTES * data_segments * field_index
        for segment, position, encoder, byte, index in slots:
            dibit = (int(transport[byte]) >> (6 - 2 * index)) & 3
            segment_levels[segment][position] = encoders.level(encoder, dibit)
            segment_encoders[segment][position] = encoder
            segment_bytes[segment][position] = first_byte + byte
            segment_dibits[segment][position] = index
        for segment in range(data_segments):
            levels += segment_levels[segment]
            seg_sync += [True] + [False] * (SEGMENT_LENGTH - 1)
            field_sync += [False] * SEGMENT_LENGTH
            encoder_trace += segment_encoders[segment]
            byte_trace += segment_bytes[segment]
            dibit_trace += segment_dibits[segment]
        slot += data_segments * SEGMENT_LENGTH
        tail = segment_levels[-1][-12:]

    symbols = impair(np.array(levels, dtype=np.int64), field_starts, impairments, rng)
    return ChannelStream(tag, symbols, np.array(seg_sync), np.array(field_sync), field_starts, tx_bytes,
                         np.array(encoder_trace), np.array(byte_trace), np.array(dibit_trace))


def segment_index(field_starts, field_index, segment):
    """stream index of a segment: segment 0 is the field sync, 1 and up the data segments"""
    return field_starts[field_index] + segment * SEGMENT_LENGTH


def impair(ideal, field_starts, impairments, rng):
    count = len(ideal)
    n = np.arange(count)
    signal = ideal.astype(float)

    # level step: (field, segment, position, gain), held to the end
    if impairments.gain_step:
        field_index, segment, position, gain = impairments.gain_step
        signal[segment_index(field_starts, field_index, segment) + position:] *= gain

    # NTSC co-channel
    if impairments.interference:
        scale = np.full(count, 1.0)
        if impairments.field_interference:
            for field_index, start in enumerate(field_starts):
                scale[start:] = impairments.field_interference[field_index]
            scale[:field_starts[0]] = impairments.field_interference[0]
        envelope = 1.0 + 0.2 * np.sin(2 * np.pi * n / 40000.0 + rng.uniform(0, 2 * np.pi))
        tones = np.zeros(count)
        for twelfths, weight in NTSC_TONES:
            phase = rng.uniform(0, 2 * np.pi) + 2 * np.pi * impairments.drift * n
            tones += weight * np.cos(2 * np.pi * twelfths * n / 12.0 + phase)
        signal += impairments.interference * scale * envelope * tones

    # NTSC carriers held on exact twelfths, which the comb removes entirely
    if impairments.tones:
        for twelfths, weight in NTSC_TONES:
            phase = rng.uniform(0, 2 * np.pi)
            signal += impairments.tones * weight * np.cos(2 * np.pi * twelfths * n / 12.0 + phase)

    # white noise, truncated at three sigma
    if impairments.noise:
        signal += impairments.noise * np.clip(rng.standard_normal(count), -3, 3)

    symbols = np.clip(np.rint(signal), -512, 511).astype(np.int64)

    # impulse bursts: (field, segment, position, length)
    for field_index, segment, position, length in impairments.impulses:
        start = segment_index(field_starts, field_index, segment) + position
        signs = rng.choice((-1, 1), length)
        symbols[start:start + length] = signs * rng.integers(420, 512, length)
    symbols = np.clip(symbols, -512, 511)

    # full-scale bursts, which may start in the lead-in (negative position)
    for field_index, segment, position, length in impairments.bursts:
        start = segment_index(field_starts, field_index, segment) + position
        symbols[max(start, 0):start + length] = rng.choice((-1, 1), length)[max(-start, 0):] * 511

    for field_index, segment in impairments.silent_segments:
        start = segment_index(field_starts, field_index, segment)
        symbols[start:start + SEGMENT_LENGTH] = 0

    # interference and noise over PN511 alone, where only the path comparator looks
    if impairments.sync_interference or impairments.sync_noise:
        tones = np.zeros(count)
        for twelfths, weight in NTSC_TONES:
            tones += weight * np.cos(2 * np.pi * twelfths * n / 12.0 + rng.uniform(0, 2 * np.pi))
        extra = impairments.sync_interference * tones
        extra += impairments.sync_noise * np.clip(rng.standard_normal(count), -3, 3)
        for start in field_starts:
            window = slice(start + 4, start + 4 + len(PN511))
            symbols[window] = np.clip(np.rint(symbols[window] + extra[window]), -512, 511)

    # single impulses of graded size on outer-level data symbols, at least step_spacing apart,
    # keeping the symbol's sign so that an impulse left unblanked still points at its level
    if impairments.steps:
        outer = np.nonzero((np.abs(ideal) == 112) & (n >= field_starts[0] + SEGMENT_LENGTH))[0]
        last = -impairments.step_spacing
        k = 0
        for index in outer:
            if index - last >= impairments.step_spacing:
                symbols[index] = np.sign(ideal[index]) * impairments.steps[k % len(impairments.steps)]
                last = index
                k += 1
    return symbols


def schedule(streams, rates, seed=0):
    """bus order of the channels' symbols, one entry per rx_clk edge, None for an idle edge"""
    rng = np.random.default_rng(seed)
    periods = [1.0 / rate for rate in rates]
    due = [float(rng.uniform(0, max(period - 1, 0))) for period in periods]
    lengths = [len(stream.symbols) for stream in streams]
    issued = [0] * len(streams)
    ready = []
    edges = []
    edge = 0
    while any(issued[c] < lengths[c] for c in range(len(streams))) or ready:
        for c in range(len(streams)):
            if c not in ready and issued[c] < lengths[c] and due[c] <= edge:
                ready.append(c)
        ready.sort(key=lambda c: (due[c], streams[c].tag))
        if ready:
            c = ready.pop(0)
            edges.append((c, issued[c]))
            issued[c] += 1
            due[c] += periods[c]
        else:
            edges.append(None)
        edge += 1
    if len(edges) % 2:
        edges.append(None)
    return edges


def single_channel_edges(stream):
    return [(0, index) for index in range(len(stream.symbols))]


def bus_words(streams, edges):
    words = []
    for entry in edges:
        if entry is None:
            words.append(0)
            continue
        c, index = entry
        stream = streams[c]
        words.append((1 << 15) | (int(stream.field_sync[index]) << 14) | (int(stream.seg_sync[index]) << 13)
                     | (stream.tag << 10) | (int(stream.symbols[index]) & 0x3FF))
    return words


def word_indices(streams, edges):
    """bus word index of every symbol of every stream"""
    indices = [np.zeros(len(stream.symbols), dtype=np.int64) for stream in streams]
    for word, entry in enumerate(edges):
        if entry is not None:
            indices[entry[0]][entry[1]] = word
    return indices
