#!/usr/bin/env python3
# every set-bit count per chunk at L6 Mv4 rank 1, K_NZ 1 to 48, on the LANES 12 bench
import concurrent.futures as futures
import itertools
import json
import os
import re
import subprocess
import sys

TOP = os.environ["WALKER_BOUND_DIR"]
REPO = TOP + "/repo"
BENCH = os.environ.get("BENCH", TOP + "/build12/obj/bench")
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_pattern

WALK = re.compile(r"WALK \S+ (\d+) span (\d+) wait (\d+) header (\d+) bitmap (\d+) walk (\d+) drain (\d+) chunks (\d+) "
                  r"slot (\d+) credit (\d+) fill (\d+) miss (\d+) hpass (\d+) bpass (\d+) fpass (\d+) zero (\d+)")


def run(job):
    index, L, Mv, rank, items = job
    name = f"e{index}"
    gen_pattern.stream(name, L, Mv, rank, items, seed=index + 11)
    out = subprocess.run(["nice", "-n", "10", BENCH, "+verilator+seed+1", "+test=rate", "+rate_cases=" + name,
                          "+rate_measure", "+walker_trace", "+period_ns=0.888"], cwd=REPO, capture_output=True,
                         text=True, timeout=900).stdout
    ok = "BENCH PASS" in out and "BENCH FAIL" not in out
    walks = [[int(g) for g in m.groups()] for m in WALK.finditer(out)]
    full = [items[0]] * 8 + list(items) + [items[-1]]
    rows = []
    for w in walks:
        knz, counts = full[w[0]]
        rows.append([L, Mv, rank, knz, list(counts)] + w)
    subprocess.run(["rm", "-rf", os.path.join(REPO, "tests", "cases", name)])
    return ok, rows


def main():
    L, Mv, rank = (int(x) for x in sys.argv[1:4])
    P = rank * 2 * L * Mv
    chunks = (P + 15) // 16
    limits = [min(16, P - 16 * c) for c in range(chunks)]
    limits[0] -= rank
    combos = []
    for knz in range(rank, P + 1):
        for counts in itertools.product(*[range(n + 1) for n in limits]):
            if sum(counts) <= knz - rank:
                combos.append((knz, counts))
    jobs = [(i, L, Mv, rank, combos[at:at + 175]) for i, at in enumerate(range(0, len(combos), 175))]
    print(len(combos), len(jobs), flush=True)
    rows = []
    bad = 0
    with futures.ThreadPoolExecutor(max_workers=4) as pool:
        for ok, part in pool.map(run, jobs):
            bad += not ok
            rows.extend(part)
    print("failed runs", bad)
    json.dump(rows, open(sys.argv[4], "w"))


if __name__ == "__main__":
    main()
