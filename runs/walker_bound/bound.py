#!/usr/bin/env python3
# the walker bound, from the pass counts of csid_walker
import math


def sizes(L, Mv, v, knz):
    P = v * 2 * L * Mv
    F1 = max(0, -(-knz // 2) - v)
    F2 = knz - v - F1
    B2 = knz // 2
    B1 = P - B2
    G0 = 4 + 4 * L + v * (4 + 5 * Mv)
    G1 = 4 * v + B1 + 7 * F1
    G2 = B2 + 7 * F2
    return P, F1, F2, B1, B2, G0, G1, G2


def chunk_passes(counts, F1, F2):
    """field passes of each chunk, as chunk_passes in csid_walker"""
    passes = []
    count = 0
    for n in counts:
        valid = min(16, max(0, F1 + F2 - count))
        fields = min(n, valid)
        run2_start = min(16, max(0, F1 - count))
        run1_end = min(fields, run2_start)
        p = int(fields > run2_start and fields > 8) + int(run1_end > 8) \
            + int(fields > run2_start and run2_start < 8) + int(run1_end != 0)
        passes.append(p)
        count += n
    return passes


def terms(L, Mv, v, knz, counts):
    P, F1, F2, B1, B2, G0, G1, G2 = sizes(L, Mv, v, knz)
    chunks = -(-P // 16)
    header = v + 2
    bitmap = -(-P // 48) + int(B1 % 48 != 0)
    passes = chunk_passes(counts, F1, F2)
    walk = sum(max(2, p + 1) for p in passes)
    beats = -(-(G0 + G1 + G2) // 64)
    return chunks, header, bitmap, passes, walk, beats


def base(L, Mv, v, knz, counts):
    chunks, header, bitmap, passes, walk, beats = terms(L, Mv, v, knz, counts)
    return 11 + header + bitmap + walk
