"""Word FIFO schedule between the frame builder and the encoders."""

import argparse
import sys

METAFRAME_CYCLES = 2048
DATA_WORDS = 1920
PAIR_DATA_WORDS = 64
PAIR_CYCLES = 68
SLOT_WORDS = 15
SLOT_CYCLES = 16
FIFO_DEPTH = 16


def read_cycle(q):
    return PAIR_CYCLES * (q // PAIR_DATA_WORDS) + q % PAIR_DATA_WORDS


def write_cycle(q, start):
    return SLOT_CYCLES * (q // SLOT_WORDS) + q % SLOT_WORDS + start


def late_words(start):
    """Data words that would not be written at least one cycle before they are read."""
    return [q for q in range(DATA_WORDS) if write_cycle(q, start) > read_cycle(q) - 1]


def latest_start():
    return min(read_cycle(q) - 1 - write_cycle(q, 0) for q in range(DATA_WORDS))


def occupancy(start):
    """Words held at the start of every cycle of one metaframe, with its neighbours running.

    A word written on cycle t is held from cycle t + 1, and a word read on cycle t is gone from
    cycle t + 1, so a count equals what the FIFO's flops hold during that cycle.
    """
    writes = []
    reads = []
    for metaframe in (-1, 0, 1):
        offset = METAFRAME_CYCLES * metaframe
        writes += [write_cycle(q, start) + offset for q in range(DATA_WORDS)]
        reads += [read_cycle(q) + offset for q in range(DATA_WORDS)]
    return {cycle: sum(1 for w in writes if w < cycle) - sum(1 for r in reads if r < cycle)
            for cycle in range(METAFRAME_CYCLES)}


def report(start):
    held = occupancy(start)
    most = max(held.values())
    read_cycles = {read_cycle(q) for q in range(DATA_WORDS)}
    least = min(held[cycle] for cycle in read_cycles)
    late = late_words(start)
    print("start %d: first write of slot 0 on cycle %d" % (start, start))
    print("  late words %d" % len(late) + ("" if not late else ", first data word %d" % late[0]))
    print("  occupancy at the metaframe boundary (cycle 0) %d" % held[0])
    print("  occupancy at the first read of the second pair (cycle %d) %d" % (PAIR_CYCLES, held[PAIR_CYCLES]))
    print("  maximum occupancy %d, on cycles %s" % (most, [c for c in held if held[c] == most]))
    print("  minimum occupancy on a read cycle %d" % least)
    print("  depth %d, margin %d words" % (FIFO_DEPTH, FIFO_DEPTH - most))
    return not late and most <= FIFO_DEPTH and least >= 1


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", type=int, help="evaluate this start instead of the latest one")
    options = parser.parse_args(arguments)

    latest = latest_start()
    binding = [q for q in range(DATA_WORDS) if write_cycle(q, latest) == read_cycle(q) - 1]
    print("latest start %d, binding on %d words (%d to %d)" % (latest, len(binding), binding[0], binding[-1]))
    print("start %d is late for %d words" % (latest + 1, len(late_words(latest + 1))))
    start = latest if options.start is None else options.start
    return 0 if report(start) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
