#!/usr/bin/env python3
"""Lone-lane grant rate against the depth of the write-back queue, by the arbiter's rule."""

import argparse
import random


def lone_lane(series, depth):
    """Grants one lane's messages in order and returns (cycles, refused reads)."""
    granted = []
    queues = {bank: set() for bank in range(8)}
    index = 0
    refused = 0
    while index < len(series):
        bank, word = series[index] & 7, series[index] >> 3
        recent = granted[-2:]
        forwarded = (bank, word) in recent
        due = granted[-3] if len(granted) >= 3 else None
        full = len(queues[bank]) >= depth
        if forwarded or not (due is not None and due[0] == bank and full):
            grant = (bank, word)
            index += 1
        else:
            grant = None
            refused += 1

        # Each bank's port: a read first, then the due write-back, then a queued word.
        for port in range(8):
            reads = grant is not None and grant[0] == port and not forwarded
            writing = due[1] if due is not None and due[0] == port else None
            if reads and writing is not None:
                queues[port].add(writing)
            elif writing is not None:
                queues[port].discard(writing)
            elif not reads and queues[port]:
                queues[port].pop()
        granted.append(grant)
    return len(granted), refused


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--messages", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    spread = [rng.randrange(16384) for _ in range(args.messages)]
    one_bank = [(8 * (k + 1)) % 16384 for k in range(2000)]
    print("depth  random: records/cycle  refused    one bank: records/cycle")
    for depth in range(5):
        cycles, refused = lone_lane(spread, depth)
        bank_cycles, _ = lone_lane(one_bank, depth)
        print("%5d  %22.5f  %7d  %20.4f" % (depth, len(spread) / cycles, refused, len(one_bank) / bank_cycles))


if __name__ == "__main__":
    main()
