#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import csid_model as model

LAYOUT_CODES = {(4, 4): 0, (8, 2): 1, (16, 1): 2}
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def profile_register(L, Mv, N3, layout, max_knz):
    l_code = {2: 0, 4: 1, 6: 2}[L]
    mv_code = {1: 0, 2: 1, 4: 2}[Mv]
    return l_code | mv_code << 2 | N3 << 4 | LAYOUT_CODES[layout] << 9 | max_knz << 16


def mask(width):
    return (1 << width) - 1


def ceil_div(a, b):
    return -(-a // b)


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, width):
        assert 0 <= value < 1 << width
        self.value |= value << self.length
        self.length += width


class Intent:
    def __init__(self, malformed, level, framing):
        self.malformed = malformed
        self.level = level
        self.framing = framing


class Case:
    def __init__(self, name, seed, profiles):
        self.name = name
        self.rng = random.Random(seed)
        self.profiles = profiles
        self.beats = []
        self.intents = []
        self.next_id = self.rng.randrange(256)

    def profile(self, index):
        value, _ = self.profiles[index]
        copy = model.decode_profile(value, True)
        assert copy is not None
        return copy

    def part1(self, profile, rank, knz, length):
        report_id = self.next_id
        self.next_id = (self.next_id + 1) % 256
        data = (report_id | (rank - 1) << 8 | self.rng.randrange(16) << 10 | knz << 14
                | profile << 22 | length << 24)
        # unused part-1 bits carry noise so that the parser is seen to ignore them
        return data | self.rng.getrandbits(27) << 37

    def stray(self, count, tlast_at=None):
        for index in range(count):
            self.beats.append((self.rng.getrandbits(64), 0, int(index == tlast_at)))

    def send(self, part1, payload_beats, ending=None, extra=0):
        """Append one packet. ending is None, "early", "late" or "cut"."""
        payload = list(payload_beats)
        if ending in ("early", "cut"):
            assert extra >= 1 and extra <= len(payload)
            payload = payload[:-extra]
        elif ending == "late":
            payload += [self.rng.getrandbits(64) for _ in range(extra)]
        packet = [(part1, 1)] + [(data, 0) for data in payload]
        for index, (data, tuser) in enumerate(packet):
            last = index == len(packet) - 1 and ending != "cut"
            self.beats.append((data, tuser, int(last)))

    def malformed_report(self, profile, rank, knz, length, ending=None, extra=0):
        part1 = self.part1(profile, rank, knz, length)
        payload = [self.rng.getrandbits(64) for _ in range(ceil_div(length, 64))]
        self.send(part1, payload, ending, extra)
        self.intents.append(Intent(True, 3, ending is not None))

    def report(self, profile, rank, knz=None, level=0, length=None, bitmap="exact",
               strongest=None, fields=None, beams=None, q=None, freq=None, refs=None,
               padding="random", ending=None, extra=0):
        rng = self.rng
        copy = self.profile(profile)
        L, Mv = copy.L, copy.Mv
        positions = rank * 2 * L * Mv
        if knz is None:
            low = rank + 1 if level == 1 else rank
            knz = rng.randint(low, min(positions, copy.max_knz))
        sizes = model.group_sizes(L, Mv, rank, knz)

        # group 0 content
        q1, q2 = q if q is not None else (rng.randrange(4), rng.randrange(4))
        if beams is None:
            beams = [rng.randrange(16) for _ in range(L)]
        if strongest is None:
            strongest = [rng.randrange(2 * L) for _ in range(rank)]
        if freq is None:
            freq = [[rng.randrange(32) for _ in range(Mv)] for _ in range(rank)]
        if refs is None:
            refs = [rng.randrange(16) for _ in range(rank)]

        # bitmap
        strongest_positions = {layer + rank * (sci if sci < 2 * L else 0)
                               for layer, sci in enumerate(strongest)}
        if bitmap == "exact":
            others = [pos for pos in range(positions) if pos not in strongest_positions]
            chosen = set(rng.sample(others, knz - rank))
            bits = [int(pos in chosen or (pos in strongest_positions and rng.random() < 0.5))
                    for pos in range(positions)]
        elif bitmap == "dense":
            bits = [1] * positions
        elif isinstance(bitmap, float):
            bits = [int(rng.random() < bitmap) for _ in range(positions)]
        else:
            bits = [int(pos in bitmap) for pos in range(positions)]

        field_count = sizes.F1 + sizes.F2
        if fields is None:
            fields = [rng.randrange(128) for _ in range(field_count)]
        elif callable(fields):
            fields = [fields(j) for j in range(field_count)]

        writer = BitWriter()
        writer.put(q1, 2)
        writer.put(q2, 2)
        for beam in beams:
            writer.put(beam, 4)
        for layer in range(rank):
            writer.put(strongest[layer], 4)
            for m in range(Mv):
                writer.put(freq[layer][m], 5)
        assert writer.length == sizes.G0
        for layer in range(rank):
            writer.put(refs[layer], 4)
        for pos in range(sizes.B1):
            writer.put(bits[pos], 1)
        for j in range(sizes.F1):
            writer.put(fields[j], 7)
        assert writer.length == sizes.G0 + sizes.G1
        for pos in range(sizes.B1, positions):
            writer.put(bits[pos], 1)
        for j in range(sizes.F1, field_count):
            writer.put(fields[j], 7)
        total = writer.length
        assert total == sizes.G0 + sizes.G1 + sizes.G2

        # part-2 length for the wanted omission level
        if length is None:
            if level == 0:
                length = rng.randint(total, min(4096, total + 100))
            elif level == 1:
                length = rng.randint(sizes.G0 + sizes.G1, total - 1)
            elif level == 2:
                length = rng.randint(sizes.G0, sizes.G0 + sizes.G1 - 1)
            else:
                length = rng.randint(0, sizes.G0 - 1)
        level = model.omission_level(length, sizes)

        # padding past the content or past LEN, whichever comes first
        kept = min(total, length)
        payload_bits = ceil_div(length, 64) * 64
        if padding == "ones":
            noise = mask(payload_bits)
        else:
            noise = rng.getrandbits(payload_bits) if payload_bits else 0
        content = (writer.value & mask(kept)) | (noise & mask(payload_bits) & ~mask(kept))
        payload = [(content >> (64 * index)) & mask(64) for index in range(payload_bits // 64)]

        self.send(self.part1(profile, rank, knz, length), payload, ending, extra)
        self.intents.append(Intent(False, level, ending is not None))
        return sizes, length


def check_intents(case, result):
    assert not any(not report.ended for report in result.reports), case.name
    assert len(result.reports) == len(case.intents), case.name
    for index, (report, intent) in enumerate(zip(result.reports, case.intents)):
        where = f"{case.name} report {index}"
        assert report.malformed == intent.malformed, where
        assert report.level == intent.level, where
        assert report.framing_error == intent.framing, where


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_case(folder, profiles, beats, result):
    os.makedirs(folder, exist_ok=True)

    lines = [f"{value:08x}" for value, _ in profiles]
    lines += [f"{int(committed):08x}" for _, committed in profiles]
    write_lines(os.path.join(folder, "profiles.hex"), lines)

    write_lines(os.path.join(folder, "beats.hex"),
                [f"{tlast << 65 | tuser << 64 | tdata:017x}" for tdata, tuser, tlast in beats])

    lines = []
    vector_beat = 0
    for report in result.reports:
        count = 4 * len(report.vectors)
        fields = (report.first_beat, report.beat_count, vector_beat, count)
        assert all(0 <= field < 1 << 16 for field in fields)
        lines.append("".join(f"{field:04x}" for field in fields))
        vector_beat += count
    write_lines(os.path.join(folder, "reports.hex"), lines)

    write_lines(os.path.join(folder, "descs.hex"),
                [f"{word:08x}" for word in result.descriptors])

    lines = []
    for vector in result.vectors:
        for index, data in enumerate(vector.beats):
            lines.append(f"{int(index == 3) << 272 | vector.tuser << 256 | data:069x}")
    write_lines(os.path.join(folder, "vectors.hex"), lines)

    counters = result.counters
    meta = (len(result.reports), len(beats), 4 * len(result.vectors),
            counters["malformed"], counters["framing"])
    write_lines(os.path.join(folder, "meta.hex"), [f"{value:08x}" for value in meta])


def workload():
    case = Case("workload", 101, [
        (profile_register(6, 4, 13, (4, 4), 255), True),
        (profile_register(2, 1, 1, (4, 4), 255), True),
        (profile_register(4, 2, 4, (8, 2), 255), True),
        (profile_register(2, 2, 2, (16, 1), 255), True),
    ])
    for rank in (2, 4, 1, 3, 1, 1):
        case.report(0, rank)
    return [case]


def omission():
    case = Case("omission", 102, [
        (profile_register(4, 2, 2, (4, 4), 40), True),
        (profile_register(2, 1, 3, (8, 2), 255), True),
        (profile_register(6, 4, 1, (16, 1), 255), True),
        (3 | 1 << 4 | 255 << 16, True),
    ])
    rng = case.rng

    # group 2 cut with fields past LEN that a position-only rule would read
    sizes = model.group_sizes(4, 2, 1, 8)
    case.report(0, 1, knz=8, bitmap=range(8), strongest=[0],
                length=sizes.G0 + sizes.G1, padding="ones")

    # strongest coefficient in group 2 of an omitted report
    sizes = model.group_sizes(2, 1, 1, 2)
    case.report(1, 1, knz=2, bitmap=[1, 3], strongest=[3],
                length=sizes.G0 + sizes.G1 + 3, padding="ones")

    # every level on every valid profile
    for profile in range(3):
        for level in range(4):
            rank = (profile + level) % 4 + 1
            bitmap = rng.choice(["exact", 0.3, 0.6])
            case.report(profile, rank, level=level, bitmap=bitmap)

    # K_NZ from v to 2v, where F1 is 0
    for rank in range(1, 5):
        for knz in range(rank, 2 * rank + 1):
            level = 1 if knz == 2 * rank else 0
            case.report(2, rank, knz=knz, level=level)

    # part-2 lengths at the edges
    case.report(0, 2, length=0)
    sizes = model.group_sizes(2, 1, 3, 6)
    case.report(1, 3, knz=6, length=sizes.G0 - 1)
    case.report(2, 4, length=4096)

    # malformed reports
    case.malformed_report(3, 2, 10, 200)
    case.malformed_report(0, 3, 2, 150)
    case.malformed_report(0, 4, 50, 900)
    case.malformed_report(1, 1, 5, 40)
    case.malformed_report(2, 1, 10, 4097)

    # SCI of 2L or more reads as 0
    case.report(0, 2, strongest=[9, 15])
    case.report(1, 1, knz=2, strongest=[4], level=2)
    case.report(2, 3, strongest=[12, 3, 13], level=1)

    # bitmap claiming more and fewer coefficients than K_NZ
    case.report(0, 1, knz=6, bitmap=list(range(1, 12)), strongest=[0])
    case.report(0, 1, knz=10, bitmap=[2, 5, 9, 14], strongest=[0])
    return [case]


def dense():
    case = Case("dense", 103, [
        (profile_register(2, 4, 2, (4, 4), 255), True),
        (profile_register(6, 4, 2, (8, 2), 255), True),
        (profile_register(2, 2, 3, (16, 1), 255), True),
        (profile_register(4, 2, 1, (4, 4), 255), True),
    ])
    case.report(0, 4, knz=64, bitmap="dense")
    case.report(1, 4, knz=192, bitmap="dense")
    case.report(2, 3, knz=24, bitmap="dense")
    case.report(0, 3, knz=48, bitmap="dense")
    case.report(1, 2, knz=96, bitmap="dense")
    case.report(1, 3, knz=144, bitmap="dense")
    case.report(3, 2, knz=20, bitmap="dense")
    case.report(0, 4, knz=64, bitmap="dense", level=1)

    # in-phase coefficients of full amplitude drive the weights into sat16
    for phase in (0, 8):
        case.report(1, 1, knz=48, bitmap="dense", fields=lambda j, phase=phase: phase << 3 | 7,
                    beams=[0] * 6, q=(0, 0), freq=[[0] * 4], refs=[15])
    return [case]


def framing():
    case = Case("framing", 104, [
        (profile_register(2, 2, 2, (4, 4), 255), True),
        (profile_register(4, 1, 3, (8, 2), 255), True),
        (profile_register(6, 2, 2, (16, 1), 255), False),
        (2 | 1 << 2 | 0 << 4 | 255 << 16, True),
    ])
    case.stray(2, tlast_at=1)
    case.report(0, 2)
    case.report(1, 1, knz=8, level=0, ending="early", extra=1)
    case.report(1, 2)
    case.report(0, 1, ending="late", extra=2)
    case.stray(3, tlast_at=1)
    case.report(1, 3, knz=20, ending="cut", extra=1)
    case.report(0, 1)
    case.report(0, 1, length=0)
    case.report(1, 1, knz=3, length=100, ending="early", extra=2)
    case.malformed_report(2, 2, 12, 300)
    case.malformed_report(3, 1, 4, 120, ending="late", extra=1)
    case.report(0, 2, level=3, length=30, ending="early", extra=1)
    case.report(1, 2, level=0, ending="late", extra=66)
    case.report(0, 3, length=500, ending="cut", extra=8)
    case.report(0, 2)
    case.report(1, 3)
    case.report(0, 4)
    case.stray(1)
    return [case]


def mixed():
    case = Case("mixed", 105, [
        (profile_register(2, 1, 3, (4, 4), 255), True),
        (profile_register(4, 2, 2, (8, 2), 100), True),
        (profile_register(6, 4, 1, (16, 1), 255), True),
        (profile_register(4, 4, 4, (4, 4), 255), True),
    ])
    rng = case.rng
    vectors = 0
    index = 0
    while vectors < 120:
        profile = index % 4 if index < 8 else rng.randrange(4)
        rank = (index % 4) + 1 if index < 8 else rng.randint(1, 4)
        level = rng.choice([0, 0, 0, 0, 1, 1, 2, 3])
        bitmap = rng.choice(["exact", "exact", 0.2, 0.5, 0.8])
        case.report(profile, rank, level=level, bitmap=bitmap)
        if level < 3:
            vectors += case.profile(profile).N3 * rank
        index += 1
    return [case]


def profile_pair():
    others = [
        (profile_register(2, 1, 2, (16, 1), 255), True),
        (profile_register(6, 2, 1, (8, 2), 255), True),
        (profile_register(4, 1, 2, (4, 4), 255), True),
    ]
    first = Case("profile_a", 106, [(profile_register(4, 2, 2, (4, 4), 60), True)] + others)
    plan = [(0, 1, 0), (1, 2, 0), (0, 2, 0), (2, 1, 0), (0, 3, 0), (3, 2, 0),
            (0, 4, 1), (1, 1, 0), (0, 2, 2), (2, 3, 0), (0, 1, 0), (3, 4, 1)]
    for profile, rank, level in plan:
        knz = 40 if (profile, rank) == (0, 3) else None
        bitmap = "exact" if level == 0 else 0.5
        first.report(profile, rank, knz=knz, level=level, bitmap=bitmap)

    # same stream, expected after profile 0 is rewritten
    second = Case("profile_b", 106, [(profile_register(2, 4, 3, (8, 2), 30), True)] + others)
    second.beats = first.beats
    second.intents = None
    return [first, second]


def rate():
    cases = []
    for name, seed, L, Mv in (("rate_l6", 108, 6, 4), ("rate_l2", 109, 2, 1)):
        case = Case(name, seed, [(profile_register(L, Mv, 1, (4, 4), 255), True)] + [(0, False)] * 3)

        # one vector a report, LEN exactly G0 + G1 + G2
        for _ in range(184):
            knz = case.rng.randint(1, 2 * L * Mv)
            sizes = model.group_sizes(L, Mv, 1, knz)
            case.report(0, 1, knz=knz, length=sizes.G0 + sizes.G1 + sizes.G2)
        cases.append(case)
    return cases


CASES = (workload, omission, dense, framing, mixed, profile_pair, rate)


def write_readme(folder, summary):
    lines = [
        "Generated test cases",
        "====================",
        "",
        "Every file in this folder is generated by model/gen_cases.py and must not",
        "be edited. Change the generator and run ``python3 model/gen_cases.py``",
        "instead.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Reports",
        "     - Beats",
        "     - Vectors",
        "     - Malformed",
        "     - Framing errors",
    ]
    for name, result, beats in summary:
        counters = result.counters
        lines += [
            f"   * - {name}",
            f"     - {len(result.reports)}",
            f"     - {beats}",
            f"     - {counters['vectors']}",
            f"     - {counters['malformed']}",
            f"     - {counters['framing']}",
        ]
    write_lines(os.path.join(folder, "README.rst"), lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    summary = []
    for build in CASES:
        for case in build():
            result = model.run(case.profiles, case.beats)
            if case.intents is not None:
                check_intents(case, result)
            else:
                assert not any(not report.ended for report in result.reports), case.name
            write_case(os.path.join(arguments.out, case.name), case.profiles, case.beats, result)
            summary.append((case.name, result, len(case.beats)))
            if arguments.verbose:
                counters = result.counters
                print(f"{case.name:10} reports {len(result.reports):3} beats {len(case.beats):4} "
                      f"vectors {counters['vectors']:3} malformed {counters['malformed']} "
                      f"framing {counters['framing']} saturated {result.saturations[0]}")
    write_readme(arguments.out, summary)


if __name__ == "__main__":
    main()
