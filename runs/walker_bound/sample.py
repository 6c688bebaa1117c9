#!/usr/bin/env python3
# random set-bit counts per chunk for ranks 2 to 4, every shape, on the LANES 12 bench
import concurrent.futures as futures
import os
import json
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import exhaust


def items_for(L, Mv, v, rng, count):
    P = v * 2 * L * Mv
    chunks = (P + 15) // 16
    limits = [min(16, P - 16 * c) for c in range(chunks)]
    limits[0] -= v
    items = []
    for _ in range(count):
        knz = rng.choice([P, P, P - 1, rng.randint(v, P)])
        mode = rng.random()
        if mode < 0.4:
            counts = [rng.randint(0, n) for n in limits]
        elif mode < 0.8:
            counts = [rng.choice([0, n, n, rng.randint(0, n)]) for n in limits]
        else:
            counts = list(limits)
        while sum(counts) > knz - v:
            c = rng.randrange(chunks)
            if counts[c] > 0:
                counts[c] -= 1
        items.append((knz, tuple(counts)))
    return items


def main():
    runs = int(sys.argv[1])
    jobs = []
    index = 100000
    for L in (2, 4, 6):
        for Mv in (1, 2, 4):
            for v in (2, 3, 4):
                rng = random.Random(L * 100 + Mv * 10 + v)
                for _ in range(runs):
                    jobs.append((index, L, Mv, v, items_for(L, Mv, v, rng, 175)))
                    index += 1
    rows = []
    bad = 0
    with futures.ThreadPoolExecutor(max_workers=4) as pool:
        for ok, part in pool.map(exhaust.run, jobs):
            bad += not ok
            rows.extend(part)
    print("runs", len(jobs), "failed", bad)
    json.dump(rows, open(sys.argv[2], "w"))


if __name__ == "__main__":
    main()
