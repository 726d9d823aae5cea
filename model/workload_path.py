"""Each channel's trellis path through the workload case, as the model chooses it.

The power and IR figures are taken over the workload's steady window, which begins at the
last channel's first output byte. The script lists, for every channel, the bus word at which
its path changes and the bus word of its first byte, and fails unless every channel is on the
comb path from before its first byte to the end of the case.
"""
import sys

from . import decoder, make_cases, transmitter
from .decoder import COMB


def path_changes(name="workload", interference=None):
    case = next(case for case in make_cases.case_list() if case.name == name)
    if interference is not None:
        for impairments in case.impairments.values():
            impairments.interference = interference
    symbols = {}
    changes = {}
    word = decoder.Channel.word
    segment_start = decoder.Channel.segment_start

    def counted_word(channel, *arguments, **keywords):
        symbols[channel.tag] = symbols.get(channel.tag, 0) + 1
        return word(channel, *arguments, **keywords)

    def tracked_segment_start(channel, path_mode):
        before = channel.path
        segment_start(channel, path_mode)
        if channel.path != before:
            changes.setdefault(channel.tag, []).append((symbols[channel.tag] - 1, channel.path))

    decoder.Channel.word = counted_word
    decoder.Channel.segment_start = tracked_segment_start
    try:
        case = make_cases.build(case)
    finally:
        decoder.Channel.word = word
        decoder.Channel.segment_start = segment_start
    indices = transmitter.word_indices(case.streams, case.edges)
    first_bytes = {}
    for byte in case.expected["exp"]:
        first_bytes.setdefault(byte.tag, byte.word_index)
    rows = []
    for k, tag in enumerate(case.tags):
        switches = [(int(indices[k][position]), path) for position, path in changes.get(tag, [])]
        rows.append((tag, switches, first_bytes.get(tag)))
    return rows


def main():
    interference = float(sys.argv[1]) if len(sys.argv) > 1 else None
    failed = False
    for tag, switches, first_byte in path_changes(interference=interference):
        names = ", ".join(f"{'comb' if path == COMB else 'direct'} at word {index}" for index, path in switches)
        on_comb = (first_byte is not None and len(switches) > 0 and switches[-1][1] == COMB
                   and switches[-1][0] < first_byte and all(path == COMB for _, path in switches))
        failed |= not on_comb
        print(f"channel {tag}: {names or 'direct throughout'}; first byte at word {first_byte}; "
              f"{'comb path before its first byte and after' if on_comb else 'NOT on the comb path throughout'}")
    print("WORKLOAD PATH " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
