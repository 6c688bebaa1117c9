#!/usr/bin/env python3
# short reports ahead of a stream of slow ones change the payload-slot order
import concurrent.futures as futures
import os
import re
import subprocess
import sys

TOP = os.environ["WALKER_BOUND_DIR"]
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_pattern


def run(job):
    lanes, j, knz0 = job
    name = f"p{lanes}_{j}_{knz0}"
    gen_pattern.stream(name, 6, 4, 1, [(knz0, (0, 0, 0))] * j + [(42, (5, 0, 16))] * (175 - j), seed=300 + j)
    out = subprocess.run(["nice", "-n", "10", f"{TOP}/build{lanes}/obj/bench", "+verilator+seed+1", "+test=rate",
                          "+rate_cases=" + name, "+rate_measure", "+walker_trace", "+period_ns=0.888"],
                         cwd=TOP + "/repo", capture_output=True, text=True).stdout
    subprocess.run(["rm", "-rf", f"{TOP}/repo/tests/cases/{name}"])
    walks = [[int(x) for x in m.groups()] for m in re.finditer(r"WALK \S+ (\d+) span (\d+) .*? miss (\d+)", out)]
    tail = [w for w in walks if w[0] >= 8 + j + 8]
    conflict = sum(1 for w in tail if w[2] > 0) / max(1, len(tail))
    spans = [w[1] for w in tail]
    rate = re.search(r"RATE \S+ vectors (\d+) per_vector ([\d.]+)", out)
    return j, knz0, round(conflict, 2), max(spans), round(sum(spans) / len(spans), 2), rate.group(2)


with futures.ThreadPoolExecutor(max_workers=4) as pool:
    for r in pool.map(run, [(int(sys.argv[1]), j, k) for j in range(0, 16) for k in (1, 20)]):
        print(*r, flush=True)
