#!/usr/bin/env python3
import argparse
import random
from collections import deque

BANKS = 4
PARTITIONS = 8
GAP_DELAY = 6         # cycles from lk_hold to the first empty cycle at the bank
GAP_CYCLES = 2


def simulate(threshold, cycles, seed, rule):
    rng = random.Random(seed)
    queues = [deque() for _ in range(BANKS)]
    write_pending = [False] * BANKS
    stalled = [0] * BANKS
    gap_cycles = set()
    last_hold = -threshold
    holds = 0
    worst_write = 0

    for cycle in range(cycles):

        # removal and notice of one victim every four cycles
        if cycle % 4 == 0:
            queues[rng.randrange(BANKS)].append(cycle)
            queues[rng.randrange(BANKS)].append(cycle)

        # one lookup a cycle unless the arbiter left a gap
        if cycle in gap_cycles:
            gap_cycles.discard(cycle)
            lookup_bank = None
        else:
            lookup_bank = rng.randrange(BANKS)

        # read, then write in the next free bank cycle
        blocked = [False] * BANKS
        for bank in range(BANKS):
            if bank == lookup_bank:
                blocked[bank] = bool(queues[bank])
                continue
            if write_pending[bank]:
                write_pending[bank] = False
                accepted = queues[bank].popleft()
                worst_write = max(worst_write, cycle - accepted)
            elif queues[bank]:
                write_pending[bank] = True

        # hold when the oldest update of a bank reaches the threshold
        if rule == "age":
            fire = cycle - last_hold >= threshold and any(
                queue and cycle - queue[0] >= threshold for queue in queues)
        else:
            # cycles in a row in which a lookup takes a bank with work waiting, as the RTL counts
            fire = any(blocked[bank] and stalled[bank] == threshold - 1 for bank in range(BANKS))
            for bank in range(BANKS):
                stalled[bank] = 0 if fire or not blocked[bank] else stalled[bank] + 1
        if fire:
            holds += 1
            last_hold = cycle
            for step in range(GAP_CYCLES):
                gap_cycles.add(cycle + GAP_DELAY + step)

    return holds, worst_write


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=2_000_000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--thresholds", type=int, nargs="+", default=[8, 12, 16, 20])
    parser.add_argument("--rule", choices=["age", "stall"], default="age",
                        help="age: oldest update since acceptance; stall: cycles in which lookups take a bank with work waiting")
    args = parser.parse_args()

    print(f"rule {args.rule}, {args.cycles} cycles, seed {args.seed}")
    print(f"{'threshold':>9} {'holds':>7} {'per cycle':>10} {'worst write':>11} {'lookup loss':>11}")
    for threshold in args.thresholds:
        holds, worst_write = simulate(threshold, args.cycles, args.seed, args.rule)
        rate = holds / args.cycles
        loss = rate * GAP_CYCLES * PARTITIONS
        print(f"{threshold:>9} {holds:>7} {rate:>10.2e} {worst_write:>11} {loss:>10.2%}")


if __name__ == "__main__":
    main()
