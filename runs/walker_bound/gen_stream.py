#!/usr/bin/env python3
# one-profile rate streams, N3 = 1, LEN exact, 184 reports
import os
import sys

REPO = os.path.join(os.environ["WALKER_BOUND_DIR"], "repo")
sys.path.insert(0, os.path.join(REPO, "model"))
import csid_model as model
import gen_cases as gen


def stream(name, L, Mv, rank, knz, bitmap="exact", count=184, seed=1):
    case = gen.Case(name, seed, [(gen.profile_register(L, Mv, 1, (4, 4), 255), True)] + [(0, False)] * 3)
    positions = rank * 2 * L * Mv
    for _ in range(count):
        k = case.rng.randint(rank, positions) if knz == "rand" else knz
        sizes = model.group_sizes(L, Mv, rank, k)
        case.report(0, rank, knz=k, length=sizes.G0 + sizes.G1 + sizes.G2, bitmap=bitmap)
    result = model.run(case.profiles, case.beats)
    gen.write_case(os.path.join(REPO, "tests", "cases", name), case.profiles, case.beats, result)


if __name__ == "__main__":
    # name L Mv rank knz [bitmap] [seed]
    name, L, Mv, rank, knz = sys.argv[1:6]
    bitmap = sys.argv[6] if len(sys.argv) > 6 else "exact"
    seed = int(sys.argv[7]) if len(sys.argv) > 7 else 1
    stream(name, int(L), int(Mv), int(rank), knz if knz == "rand" else int(knz), bitmap, seed=seed)
