from dataclasses import dataclass

SEGMENT_LENGTH = 832
ENCODERS = 12
CHANNELS = 8
PACKET_BYTES = 207
SURVIVOR_DEPTH = 16
DIRECT = 0
COMB = 1
MEAN_LIMIT = (1 << 14) - 1

# readings of the specification where it is open or inconsistent
#
# ENCODER_INDEX_RULE "hold": the index is set to 8 when the channel locks, then
# advances on every slot of a data segment and holds through every field sync
# segment. "restart": it is set to 8 after every field sync. The two agree only
# when the data segments per field are a multiple of 3. With 4, "restart" makes
# the comb compare the first 12 data symbols of a field with other encoders'
# symbols and breaks the 228-slot send rule across the field sync.
ENCODER_INDEX_RULE = "hold"
#
# Candidate n of a state is the predecessor with X1 = n (direct) or z1p = n
# (comb). The best-state search and the comb-to-direct conversion compare with
# the modular less-than of add-compare-select. Path metrics of states 4 to 7 are
# written as zeros on the direct path. A field_sync flag without seg_sync is
# ignored. The comparator and the blanker run whether or not the channel is
# locked. Position, slot counter and delay line reset to zero (never observable).
# BLANKED counts positions 4 to 831 of data segments of a locked channel.


@dataclass
class Registers:
    blank_factor: int = 12
    blank_floor: int = 160
    blank_mean: int = 64


@dataclass
class SentByte:
    tag: int
    data: int
    erasure: bool
    seg_start: bool
    word_index: int


def signed_symbol(word):
    value = word & 0x3FF
    return value - 1024 if value & 0x200 else value


def pn511():
    bits = [0, 0, 0, 0, 0, 0, 0, 1, 0]
    for n in range(511 - 9):
        bits.append(bits[n + 7] ^ bits[n + 6] ^ bits[n + 4] ^ bits[n + 3] ^ bits[n + 1] ^ bits[n])
    return bits


PN511 = pn511()


def pn_reference(position):
    return 80 if PN511[position - 4] else -80


def comparator_term(error):
    error = max(-255, min(255, error))
    return (error * error) >> 4


def modular_less(u, w):
    return ((u - w) & 511) >= 256


def distance(value, reference):
    return min(abs(value - reference) >> 3, 31)


# trellis tables: (predecessor, label, X1) for candidates 0 and 1

def direct_branches():
    table = []
    for state in range(4):
        a, b = state >> 1, state & 1
        table.append([(2 * (b ^ i) + a, 2 * i + a, i) for i in (0, 1)])
    return table


def comb_branches():
    table = []
    for state in range(8):
        a, b, z = state >> 2, (state >> 1) & 1, state & 1
        row = []
        for j in (0, 1):
            difference = 2 * (z - j) + (a - (b ^ z))
            row.append((4 * (b ^ z) + 2 * a + j, difference, z))
        table.append(row)
    return table


DIRECT_BRANCHES = direct_branches()
COMB_BRANCHES = comb_branches()


def direct_metrics(value):
    metrics = []
    for label in range(4):
        low = 16 * (2 * label - 7)
        d0 = distance(value, low)
        d1 = distance(value, low + 128)
        metrics.append((min(d0, d1), int(d1 < d0)))
    return metrics


def comb_metrics(value):
    metrics = {}
    for difference in range(-3, 4):
        centre = 32 * difference
        d0 = distance(value, centre)
        d1 = min(distance(value, centre + 128), distance(value, centre - 128))
        metrics[difference] = (min(d0, d1), int(d1 < d0))
    return metrics


def best_state(metrics, live):
    winners = list(range(live))
    while len(winners) > 1:
        winners = [b if modular_less(metrics[b], metrics[a]) else a
                   for a, b in zip(winners[0::2], winners[1::2])]
    return winners[0]


class Context:
    """one encoder's trellis state and byte assembly"""

    def __init__(self, depth):
        self.depth = depth
        self.start(DIRECT, 0)
        self.turn_index = 0
        self.partial = None
        self.pending = None

    def start(self, path, previous_sign):
        self.metrics = [0] * 8
        self.survivors = [0] * 8
        self.history = 0
        self.path = path
        self.count = self.depth - 1
        self.q = previous_sign
        self.saved = 0

    def convert(self, path, previous_sign):
        metrics = self.metrics
        survivors = self.survivors
        if path == COMB:
            self.metrics = [(metrics[j >> 1] + (64 if (j & 1) != (survivors[j >> 1] & 1) else 0)) & 511
                            for j in range(8)]
            self.survivors = [survivors[j >> 1] for j in range(8)]
        else:
            chosen = [2 * i + 1 if modular_less(metrics[2 * i + 1], metrics[2 * i]) else 2 * i
                      for i in range(4)]
            self.metrics = [metrics[s] for s in chosen] + [0] * 4
            self.survivors = [survivors[s] for s in chosen] + [0] * 4
            self.saved = previous_sign
        self.path = path

    def turn(self, value, blank, path, start, previous_sign, out_enable):
        depth = self.depth
        if start:
            self.start(path, previous_sign)
        if path != self.path:
            self.convert(path, previous_sign)
            self.count = 0
        else:
            self.count = min(self.count + 1, depth - 1)

        # add, compare, select
        if path == COMB:
            branches = COMB_BRANCHES
            metrics = comb_metrics(value)
        else:
            branches = DIRECT_BRANCHES
            metrics = direct_metrics(value)
        mask = (1 << (2 * depth)) - 1
        new_metrics = [0] * 8
        new_survivors = [0] * 8
        for state, candidates in enumerate(branches):
            sums = []
            for predecessor, label, x1 in candidates:
                metric, decision = (0, 0) if blank else metrics[label]
                sums.append(((self.metrics[predecessor] + metric) & 511, predecessor, decision * 2 + x1))
            chosen = sums[1] if modular_less(sums[1][0], sums[0][0]) else sums[0]
            new_metrics[state] = chosen[0]
            new_survivors[state] = ((self.survivors[chosen[1]] << 2) | chosen[2]) & mask
        self.metrics = new_metrics
        self.survivors = new_survivors
        self.history = ((self.history << 1) | int(blank)) & ((1 << (depth + 1)) - 1)

        best = best_state(new_metrics, 8 if path == COMB else 4)
        dibit = (new_survivors[best] >> (2 * (depth - 1))) & 3
        if not out_enable:
            return None

        # postcoder and precoder state
        old_path = self.count < depth - 1
        decided = 1 - path if old_path else path
        upper = dibit >> 1
        if decided == DIRECT:
            x2 = upper ^ self.q
            self.q = upper
        else:
            x2 = upper
            if old_path and path == DIRECT and self.count == depth - 2:
                self.q = self.saved
            else:
                self.q ^= x2
        erasure = bool((self.history >> (depth - 1)) & 1)
        if decided == DIRECT and (self.history >> depth) & 1:
            erasure = True
        return (x2 << 1) | (dibit & 1), erasure


class Channel:
    def __init__(self, tag, registers, depth=SURVIVOR_DEPTH):
        self.tag = tag
        self.registers = registers
        self.depth = depth
        self.first_output = 4 + 12 * (depth - 1)
        self.skip_window_end = 12 * (depth + 2) + 4
        self.comparisons = []
        self.reset()

    def reset(self):
        self.locked = False
        self.position = 0
        self.field_segment = False
        self.lock_pending = False
        self.after_field_sync = False
        self.first_segment = False
        self.field_first = False
        self.encoder = 8
        self.mean = self.registers.blank_mean << 5
        self.delay = [(0, False)] * ENCODERS
        self.slot = 0
        self.direct_sum = 0
        self.comb_sum = 0
        self.auto_path = DIRECT
        self.path = DIRECT
        self.contexts = [Context(self.depth) for _ in range(ENCODERS)]
        self.sent_count = 0
        self.blanked = 0

    def threshold(self):
        registers = self.registers
        return max((registers.blank_factor * (self.mean >> 5)) >> 2, registers.blank_floor)

    def blanker(self, symbol):
        magnitude = min(abs(symbol), 511)
        threshold = self.threshold()
        if magnitude > threshold:
            self.mean = min(self.mean + 1, MEAN_LIMIT)
            return True
        self.mean += ((magnitude << 5) - self.mean) >> 4
        return False

    def segment_start(self, path_mode):
        if self.field_segment:
            if not self.locked:
                self.locked = True
                self.lock_pending = True
                self.encoder = 8
            if ENCODER_INDEX_RULE == "restart":
                self.encoder = 8
            self.after_field_sync = True
            self.direct_sum = 0
            self.comb_sum = 0
        else:
            self.first_segment = self.lock_pending
            self.field_first = self.after_field_sync
            self.lock_pending = False
            self.after_field_sync = False
            self.path = {0: self.auto_path, 1: DIRECT, 2: COMB, 3: self.auto_path}[path_mode]

    def word(self, symbol, seg_sync, field_sync, path_mode, hook=None):
        # framing
        if seg_sync:
            self.position = 0
            self.field_segment = bool(field_sync)
        else:
            self.position += 1
            if self.position == SEGMENT_LENGTH:
                self.position = 0
                self.field_segment = False
        position = self.position
        if position == 0:
            self.segment_start(path_mode)

        # blanker and comb
        blank = self.blanker(symbol)
        delayed, delayed_blank = self.delay[self.slot]
        if position >= 4:
            self.delay[self.slot] = (symbol, blank)
        self.slot = (self.slot + 1) % ENCODERS
        comb = symbol - delayed
        comb_blank = blank or delayed_blank

        # path comparator
        if self.field_segment and 16 <= position <= 514:
            reference = pn_reference(position)
            if not blank:
                self.direct_sum += comparator_term(symbol - reference)
            if not comb_blank:
                self.comb_sum += comparator_term(comb - (reference - pn_reference(position - 12)))
        if self.field_segment and position == 515:
            assert self.direct_sum < 1 << 21 and self.comb_sum < 1 << 21
            self.auto_path = COMB if self.comb_sum < self.direct_sum else DIRECT
            self.comparisons.append((self.direct_sum, self.comb_sum))

        if not self.locked or self.field_segment:
            return None
        if position >= 4 and blank:
            self.blanked += 1

        encoder = self.encoder
        self.encoder = (encoder + 1) % ENCODERS
        context = self.contexts[encoder]
        sent = None
        if context.pending is not None:
            sent = self.send(context.pending)
            context.pending = None
        if position < 4:
            return sent

        # one turn of the context
        if self.field_first and position < 16:
            context.turn_index = 0
        else:
            context.turn_index += 1
        start = self.first_segment and position < 16
        out_enable = not (self.first_segment and position < self.first_output)
        value, value_blank = (comb, comb_blank) if self.path == COMB else (symbol, blank)
        if hook is not None:
            hook(self, encoder, position, value, value_blank)
        output = context.turn(value, value_blank, self.path, start, int(delayed > 0), out_enable)
        if output is None:
            return sent

        # byte assembly
        dibit, erasure = output
        phase = (context.turn_index - (self.depth - 1)) % 4
        if phase == 0:
            context.partial = [dibit, erasure, self.field_first and position == self.first_output]
        else:
            context.partial[0] = (context.partial[0] << 2) | dibit
            context.partial[1] |= erasure
        if phase == 3:
            complete = tuple(context.partial)
            context.partial = None
            if position % 12 < 4 and position < self.skip_window_end:
                assert sent is None
                sent = self.send(complete)
            else:
                context.pending = complete
        return sent

    def send(self, complete):
        data, erasure, field_byte_zero = complete
        if field_byte_zero:
            self.sent_count = 0
        else:
            self.sent_count = (self.sent_count + 1) % PACKET_BYTES
        return data, erasure, self.sent_count == 0


class Decoder:
    def __init__(self, registers=None, depth=SURVIVOR_DEPTH):
        self.registers = registers or Registers()
        self.channels = [Channel(tag, self.registers, depth) for tag in range(CHANNELS)]
        self.hook = None
        self.blanked_words = []

    def run(self, words, path_writes=(), resets=(), settings=()):
        """decode bus words; path_writes and resets are (word index, value) pairs, settings are
        (word index, Registers field, value) writes"""
        writes = sorted(path_writes)
        resets = sorted(resets)
        settings = sorted(settings)
        path_mode = 0
        sent = []
        for index, word in enumerate(words):
            while writes and writes[0][0] <= index:
                path_mode = writes.pop(0)[1]
            while resets and resets[0][0] <= index:
                self.channels[resets.pop(0)[1]].reset()
            while settings and settings[0][0] <= index:
                _, name, value = settings.pop(0)
                setattr(self.registers, name, value)
            if not (word >> 15) & 1:
                continue
            tag = (word >> 10) & 7
            channel = self.channels[tag]
            blanked = channel.blanked
            result = channel.word(signed_symbol(word), (word >> 13) & 1, (word >> 14) & 1,
                                  (path_mode >> (2 * tag)) & 3, self.hook)
            if channel.blanked != blanked:
                self.blanked_words.append((index, tag))
            if result is not None:
                sent.append(SentByte(tag, result[0], result[1], result[2], index))
        return sent


def per_channel(sent):
    streams = {}
    for byte in sent:
        streams.setdefault(byte.tag, []).append((byte.data, byte.erasure, byte.seg_start))
    return streams
