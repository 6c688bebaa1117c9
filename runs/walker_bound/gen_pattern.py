#!/usr/bin/env python3
# streams of rank-v reports with chosen set-bit counts per chunk, LEN exact
import os
import sys

REPO = os.path.join(os.environ["WALKER_BOUND_DIR"], "repo")
sys.path.insert(0, os.path.join(REPO, "model"))
import csid_model as model
import gen_cases as gen


def positions_for(counts, rank, strongest_positions, P):
    chosen = set()
    for chunk, n in enumerate(counts):
        free = [p for p in range(16 * chunk, min(16 * chunk + 16, P)) if p not in strongest_positions]
        assert n <= len(free), (counts, chunk)
        chosen.update(free[:n])
    return chosen


def stream(name, L, Mv, rank, items, seed=1):
    """items: list of (knz, counts); the first is repeated eight times ahead and the last once behind"""
    case = gen.Case(name, seed, [(gen.profile_register(L, Mv, 1, (4, 4), 255), True)] + [(0, False)] * 3)
    P = rank * 2 * L * Mv
    strongest = [0] * rank
    strongest_positions = {layer for layer in range(rank)}
    for knz, counts in [items[0]] * 8 + list(items) + [items[-1]]:
        sizes = model.group_sizes(L, Mv, rank, knz)
        bits = positions_for(counts, rank, strongest_positions, P)
        case.report(0, rank, knz=knz, length=sizes.G0 + sizes.G1 + sizes.G2, bitmap=bits, strongest=strongest)
    result = model.run(case.profiles, case.beats)
    gen.write_case(os.path.join(REPO, "tests", "cases", name), case.profiles, case.beats, result)
