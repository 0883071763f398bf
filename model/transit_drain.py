#!/usr/bin/env python3
"""Drain rate of one transit queue at 4:1 with both mesh ports sending one class, by queue organisation."""

import random

CYCLES = 200000
CREDITS = 32


# Each router sends whenever it holds a credit, to a destination drawn from 0 to 31, as in the shared-class run.
# Even destinations turn clockwise and odd ones counter-clockwise, and each lane takes one word per mesh cycle.
def drain(organisation, window=2, seed=1):
    rng = random.Random(seed)
    stored = []
    credits = [CREDITS, CREDITS]
    left = 0
    for _ in range(CYCLES):
        taken = []
        for lane in (0, 1):
            if organisation == "window":
                candidates = [i for i, word in enumerate(stored[:window]) if word[0] == lane and i not in taken]
            elif organisation == "per_port":
                candidates = []
                for port in (0, 1):
                    heads = [i for i, word in enumerate(stored) if word[1] == port]
                    if heads and stored[heads[0]][0] == lane and heads[0] not in taken:
                        candidates.append(heads[0])
                candidates.sort()
            elif organisation == "per_lane":
                candidates = [i for i, word in enumerate(stored) if word[0] == lane and i not in taken]
            if candidates:
                taken.append(candidates[0])
        for i in sorted(taken, reverse=True):
            credits[stored[i][1]] += 1
            del stored[i]
        left += len(taken)
        for port in (0, 1):
            if credits[port]:
                credits[port] -= 1
                stored.append((rng.randrange(32) % 2, port))
    return left / CYCLES


if __name__ == "__main__":
    rows = [
        ("one head register (the RTL)", drain("window", window=1)),
        ("two heads, order kept per lane", drain("window", window=2)),
        ("four heads, order kept per lane", drain("window", window=4)),
        ("eight heads, order kept per lane", drain("window", window=8)),
        ("one list per source port", drain("per_port")),
        ("one list per lane", drain("per_lane")),
    ]
    for name, rate in rows:
        print(f"{name:36s} {rate:.3f} words per mesh cycle")
