#!/usr/bin/env python3
# rank-1 streams at a given LANES; the rate holds when the vector spacing from the ninth vector is at most 240/LANES
import concurrent.futures as futures
import itertools
import json
import os
import re
import subprocess
import sys

TOP = os.environ["WALKER_BOUND_DIR"]
REPO = TOP + "/repo"
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_pattern
import gen_stream


def run(job):
    lanes, name, kind, args = job
    if kind == "uniform":
        gen_stream.stream(name, *args)
    else:
        gen_pattern.stream(name, *args)
    out = subprocess.run(["nice", "-n", "10", f"{TOP}/build{lanes}/obj/bench", "+verilator+seed+1", "+test=rate",
                          "+rate_cases=" + name, "+rate_measure", "+period_ns=0.888"], cwd=REPO,
                         capture_output=True, text=True, timeout=900).stdout
    subprocess.run(["rm", "-rf", os.path.join(REPO, "tests", "cases", name)])
    rate = re.search(r"RATE \S+ vectors (\d+) per_vector ([\d.]+)", out)
    loop = re.search(r"SLOTLOOP \S+ hold_min (\d+) hold_max (\d+) emit_to_fill_max (\d+)", out)
    walker = re.search(r"WALKER \S+ reports \d+ avg ([\d.]+) max (\d+) own_max (\d+)", out)
    ok = "BENCH PASS" in out and "BENCH FAIL" not in out
    return dict(lanes=lanes, name=name, ok=ok, per_vector=float(rate.group(2)) if rate else None,
                hold=(int(loop.group(1)), int(loop.group(2)), int(loop.group(3))) if loop else None,
                avg=float(walker.group(1)) if walker else None, max=int(walker.group(2)) if walker else None,
                own=int(walker.group(3)) if walker else None)


def jobs_for(lanes, L, Mv):
    P = 2 * L * Mv
    jobs = []
    for k in range(1, P + 1):
        jobs.append((lanes, f"v{lanes}_l{L}m{Mv}k{k}", "uniform", (L, Mv, 1, k)))
    for seed in (7, 8):
        jobs.append((lanes, f"v{lanes}_l{L}m{Mv}x{seed}", "uniform", (L, Mv, 1, "rand", "exact", 184, seed)))
    limits = [min(16, P - 16 * c) for c in range((P + 15) // 16)]
    limits[0] -= 1
    combos = [(k, c) for k in range(1, P + 1) for c in itertools.product(*[range(n + 1) for n in limits])
              if sum(c) <= k - 1]
    for i, at in enumerate(range(0, len(combos), 175)):
        jobs.append((lanes, f"v{lanes}_l{L}m{Mv}e{i}", "pattern", (L, Mv, 1, combos[at:at + 175], 50 + i)))
    return jobs


def main():
    lanes = int(sys.argv[1])
    shapes = [tuple(int(x) for x in s.split(",")) for s in sys.argv[2:-1]]
    jobs = [j for L, Mv in shapes for j in jobs_for(lanes, L, Mv)]
    results = []
    with futures.ThreadPoolExecutor(max_workers=4) as pool:
        for r in pool.map(run, jobs):
            results.append(r)
    json.dump(results, open(sys.argv[-1], "w"))
    slot = 240 / lanes
    for L, Mv in shapes:
        rs = [r for r in results if f"_l{L}m{Mv}" in r["name"]]
        worst = max(rs, key=lambda r: r["per_vector"] or 1e9)
        print(f"LANES {lanes} L{L} Mv{Mv}: runs {len(rs)}, failed {sum(not r['ok'] for r in rs)}, "
              f"largest spacing {worst['per_vector']} ({worst['name']}), slot {slot:g}, "
              f"over {sum(r['per_vector'] > slot + 1e-9 for r in rs)}, walker max {max(r['max'] for r in rs)}, "
              f"hold {min(r['hold'][0] for r in rs if r['hold'])}..{max(r['hold'][1] for r in rs if r['hold'])}, "
              f"emit_to_fill {max(r['hold'][2] for r in rs if r['hold'])}" if any(r['hold'] for r in rs) else "")


if __name__ == "__main__":
    main()
