#!/usr/bin/env python3
"""Cycle model of the key-credit loops between the crossbar and the partition queues."""

import argparse
import random
import sys

PARTS = 4
SLOTS = 8
DELIVERY = 4
DISPATCH = 2

# edges from the credit check to the queue write and to the first dispatch
QUEUE_WRITE_EDGES = 2
DISPATCH_EDGES = 3


def sustained_rate(rule, keys, depth=16, loop=6, cycles=40000, warmup=2000, seed=1):
    """Lookups dispatched per cycle with the ingress always full and every egress credit free.

    rule is "cycle" (credit checked for each cycle's delivery) or "beat" (for the whole beat at once).
    keys is "uniform" or "repeat" (every slot of every beat goes to partition 0).
    loop is the number of cycles from spending a credit to spending it again.
    """
    rng = random.Random(seed)
    horizon = loop + DISPATCH_EDGES + 1
    credit = [depth] * PARTS
    returning = [[0] * PARTS for _ in range(horizon)]
    writing = [[0] * PARTS for _ in range(horizon)]
    queue = [0] * PARTS
    remaining = None
    checked = False
    dispatched = 0

    for cycle in range(cycles):
        slot = cycle % horizon
        for p in range(PARTS):
            credit[p] += returning[slot][p]
            returning[slot][p] = 0

        # next beat into the crossbar stage
        if remaining is None:
            remaining = [0] * PARTS
            for _ in range(SLOTS):
                remaining[rng.randrange(PARTS) if keys == "uniform" else 0] += 1
            checked = False

        # first four ranks of each partition this cycle, all or nothing
        now = [min(count, DELIVERY) for count in remaining]
        if rule == "cycle":
            go = all(credit[p] >= now[p] for p in range(PARTS))
            spend = now
        elif not checked:
            go = all(credit[p] >= remaining[p] for p in range(PARTS))
            spend = remaining
            checked = go
        else:
            go = True
            spend = [0] * PARTS
        if go:
            for p in range(PARTS):
                credit[p] -= spend[p]
                writing[(cycle + QUEUE_WRITE_EDGES) % horizon][p] += now[p]
                remaining[p] -= now[p]
            if not any(remaining):
                remaining = None

        # dispatch in queue order, two a cycle
        for p in range(PARTS):
            taken = min(DISPATCH, queue[p])
            queue[p] -= taken
            returning[(cycle + loop - DISPATCH_EDGES) % horizon][p] += taken
            if cycle >= warmup:
                dispatched += taken

        # queue writes land after this edge's dispatch
        for p in range(PARTS):
            queue[p] += writing[slot][p]
            writing[slot][p] = 0
            if queue[p] > depth:
                raise RuntimeError(f"queue {p} overflows at cycle {cycle}")

    return dispatched / (cycles - warmup)


def table(depth, loop, cycles, seed):
    rows = []
    for rule in ("beat", "cycle"):
        uniform = sustained_rate(rule, "uniform", depth, loop, cycles, seed=seed)
        repeat = sustained_rate(rule, "repeat", depth, loop, cycles, seed=seed)
        rows.append((rule, uniform, repeat))
    return rows


def print_table(depth, loop, rows):
    print(f"queue depth {depth}, credit loop {loop} cycles")
    print(f"{'credit check':<14}{'uniform':>10}{'repeat':>10}")
    for rule, uniform, repeat in rows:
        name = "whole beat" if rule == "beat" else "per cycle"
        print(f"{name:<14}{uniform:>10.2f}{repeat:>10.2f}")


def self_test(loop, cycles, seed):
    # design review findings R1 and R2 at depth 16, where the uniform figures are given to about 0.05
    expected = [
        ("beat", "uniform", 16, loop, 6.33),
        ("beat", "repeat", 16, loop, 1.78),
        ("cycle", "uniform", 16, loop, 6.4),
        ("cycle", "repeat", 16, loop, 2.00),
        ("cycle", "uniform", 16, loop + 1, 5.9),
        ("cycle", "uniform", 12, loop, 5.0),
        ("cycle", "uniform", 20, loop, 6.9),
        ("cycle", "uniform", 8, loop, 3.1),
    ]
    failures = 0
    print(f"{'rule':<7}{'keys':<9}{'depth':>6}{'loop':>6}{'model':>8}{'review':>8}")
    for rule, keys, depth, cycle_loop, figure in expected:
        rate = sustained_rate(rule, keys, depth, cycle_loop, cycles, seed=seed)
        tolerance = 0.005 if keys == "repeat" else 0.05
        good = abs(rate - figure) <= tolerance
        failures += not good
        print(f"{rule:<7}{keys:<9}{depth:>6}{cycle_loop:>6}{rate:>8.2f}{figure:>8.2f}  {'ok' if good else 'FAIL'}")
    print("credit model: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth", type=int, default=16)
    parser.add_argument("--loop", type=int, default=6)
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check", action="store_true", help="compare with the review's figures")
    args = parser.parse_args()
    if args.loop < DISPATCH_EDGES + 1:
        parser.error(f"a credit loop is at least {DISPATCH_EDGES + 1} cycles")

    if args.check:
        return self_test(args.loop, args.cycles, args.seed)
    print_table(args.depth, args.loop, table(args.depth, args.loop, args.cycles, args.seed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
