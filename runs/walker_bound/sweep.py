#!/usr/bin/env python3
# generate rate streams and run the LANES 12 bench on each, four at a time
import concurrent.futures as futures
import json
import os
import re
import subprocess
import sys

TOP = os.environ["WALKER_BOUND_DIR"]
REPO = TOP + "/repo"
BENCH = os.environ.get("BENCH", TOP + "/build12/obj/bench")
LOGS = TOP + "/logs"
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_stream


def run(spec):
    name, L, Mv, rank, knz, bitmap, seed = spec
    gen_stream.stream(name, L, Mv, rank, knz, bitmap, seed=seed)
    log = os.path.join(LOGS, name + ".log")
    with open(log, "w") as out:
        subprocess.run(["nice", "-n", "10", BENCH, "+verilator+seed+1", "+test=rate", "+rate_cases=" + name,
                        "+rate_measure", "+walker_trace", "+period_ns=0.888"], cwd=REPO, stdout=out,
                       stderr=subprocess.STDOUT, timeout=900)
    text = open(log).read()
    result = {"name": name, "L": L, "Mv": Mv, "rank": rank, "knz": knz, "bitmap": bitmap, "seed": seed,
              "pass": "BENCH PASS" in text and "BENCH FAIL" not in text}
    m = re.search(r"RATE \S+ vectors (\d+) per_vector ([\d.]+)", text)
    if m:
        result["vectors"] = int(m.group(1))
        result["per_report"] = float(m.group(2)) * rank
    m = re.search(r"WALKER \S+ reports (\d+) avg ([\d.]+) max (\d+) own_max (\d+) clean_max (\d+) fill_max (\d+) "
                  r"slot_waits (\d+) credit_waits (\d+) fill_waits (\d+) grant_misses (\d+)", text)
    if m:
        keys = ["reports", "avg", "max", "own_max", "clean_max", "fill_max", "slot_waits", "credit_waits",
                "fill_waits", "grant_misses"]
        for key, value in zip(keys, m.groups()):
            result[key] = float(value) if key == "avg" else int(value)
    walks = []
    for m in re.finditer(r"WALK \S+ (\d+) span (\d+) wait (\d+) header (\d+) bitmap (\d+) walk (\d+) drain (\d+) "
                         r"chunks (\d+) slot (\d+) credit (\d+) fill (\d+) miss (\d+) hpass (\d+) bpass (\d+) fpass (\d+) zero (\d+)", text):
        walks.append([int(g) for g in m.groups()])
    result["walks"] = walks
    return result


def main():
    specs = json.load(open(sys.argv[1]))
    os.makedirs(LOGS, exist_ok=True)
    results = []
    with futures.ThreadPoolExecutor(max_workers=4) as pool:
        for result in pool.map(run, [tuple(s) for s in specs]):
            results.append(result)
            print(result["name"], result.get("per_report"), result.get("avg"), result.get("max"),
                  result.get("own_max"), result.get("grant_misses"), result["pass"], flush=True)
    json.dump(results, open(sys.argv[2], "w"))


if __name__ == "__main__":
    main()
