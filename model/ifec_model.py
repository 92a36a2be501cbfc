#!/usr/bin/env python3
"""Reference model of the MAINLAND-IFEC far end and of one lane's receive output."""

import argparse
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# LINE FORMAT
SOFT_BITS = 192
BRANCH_BITS = 64
BRANCHES = 3
BRANCH_STEP = 40                   # far-end delay per branch, in cycles
DEINT_DEPTH = 80
CW_BITS = 128
CW_DATA = 120
BLOCK_BITS = 384
BLOCK_DATA = 360
OUT_BITS = 180
SYMBOLS_PER_CYCLE = 18
RS_LANE_SYMBOLS = 68
SYNC_PATTERN = 0xE4B16A3D0F97C258
FIELD_BITS = 9
FIELD_COPIES = 5
MODE_FEC = 0
MODE_PLAIN = 1
METRIC_LIMIT = 7
CASE_MAGIC = 0x1FECCA5E


def package_constant(name, default):
    """Reads a localparam from ifec_pkg so the model follows the sizing parameter."""
    try:
        text = (ROOT / "rtl" / "ifec_pkg.sv").read_text()
    except OSError:
        return default
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)" % name, text)
    return int(match.group(1)) if match else default


LRP_COUNT = package_constant("LRP_COUNT", 2)


# HAMMING(128,120)

def build_columns():
    columns = [v for v in range(3, 128) if v & (v - 1)]
    assert len(columns) == CW_DATA
    columns += [1 << k for k in range(7)]
    columns.append(0)
    return columns


COLUMNS = build_columns()
POSITION_OF_COLUMN = {}
for position, value in enumerate(COLUMNS):
    POSITION_OF_COLUMN[value] = position


def syndrome(bits):
    value = 0
    for position, bit in enumerate(bits):
        if bit:
            value ^= COLUMNS[position]
    return value


def encode(data):
    """120 data bits to a 128-bit codeword (list of 0/1)."""
    assert len(data) == CW_DATA
    word = list(data) + [0] * 8
    check = syndrome(word)
    for k in range(7):
        word[CW_DATA + k] = (check >> k) & 1
    word[127] = sum(word[:127]) & 1
    return word


def is_codeword(bits):
    return syndrome(bits) == 0 and sum(bits) % 2 == 0


# CHASE DECODER

def least_reliable(rel, count):
    order = sorted(range(CW_BITS), key=lambda position: (rel[position], position))
    return order[:count]


def chase_decode(hard, rel, lrp_count=None, limit=METRIC_LIMIT):
    """Returns (120 data bits, positions changed, uncorrectable flag)."""
    if lrp_count is None:
        lrp_count = LRP_COUNT
    lrp = least_reliable(rel, lrp_count)
    best = None
    for pattern in range(1 << lrp_count):
        word = list(hard)
        for i, position in enumerate(lrp):
            if (pattern >> i) & 1:
                word[position] ^= 1
        check = syndrome(word)
        if sum(word) % 2:
            word[POSITION_OF_COLUMN[check]] ^= 1
        elif check:
            continue
        metric = sum(2 * rel[j] + 1 for j in range(CW_BITS) if word[j] != hard[j])
        if best is None or metric < best[0]:
            best = (metric, pattern, word)
    if best is None or best[0] > limit:
        return list(hard[:CW_DATA]), 0, 1
    word = best[2]
    changed = sum(1 for j in range(CW_BITS) if word[j] != hard[j])
    return word[:CW_DATA], changed, 0


# MARKERS

def pack_field(countdown, pending, current, index, lane):
    return (countdown & 3) | (pending & 1) << 2 | (current & 1) << 3 | (index & 3) << 4 | (lane & 7) << 6


def unpack_field(field):
    return {
        "countdown": field & 3,
        "pending": (field >> 2) & 1,
        "current": (field >> 3) & 1,
        "index": (field >> 4) & 3,
        "lane": (field >> 6) & 7,
    }


def vote_field(copies):
    field = 0
    for bit in range(FIELD_BITS):
        ones = sum((copy >> bit) & 1 for copy in copies)
        if ones * 2 > len(copies):
            field |= 1 << bit
    return field


def marker_cycles(field_copies):
    """Two cycles of (reliability, sign) soft bits for one marker block."""
    first = [(3, (SYNC_PATTERN >> i) & 1) if i < 64 else (3, 0) for i in range(SOFT_BITS)]
    second = [(3, 0)] * SOFT_BITS
    second = list(second)
    for k, copy in enumerate(field_copies):
        for bit in range(FIELD_BITS):
            second[FIELD_BITS * k + bit] = (3, (copy >> bit) & 1)
    return [first, second]


# FAR END

class Schedule:
    """Per-period line modes with switch announcements (countdown 2 at M-2, 1 at M-1)."""

    def __init__(self, initial_mode, switches):
        self.initial_mode = initial_mode
        self.switches = sorted(switches)
        previous = None
        for marker in self.switches:
            assert previous is None or marker - previous >= 2, "switches at least two periods apart"
            previous = marker

    def current(self, period):
        mode = self.initial_mode
        for marker in self.switches:
            if marker <= period:
                mode ^= 1
        return mode

    def field(self, period):
        current = self.current(period)
        for marker in self.switches:
            if marker - period in (1, 2):
                return marker - period, current ^ 1, current
        return 0, current, current


class FarEnd:
    """One lane of the far end: blocks, markers, interleaver and soft noise."""

    def __init__(self, lane, groups, schedule, seed, index_base=0, error_rate=0.0,
                 uncorrectable_rate=0.0):
        self.lane = lane
        self.groups = groups
        self.schedule = schedule
        self.random = random.Random(seed)
        self.index_base = index_base
        self.error_rate = error_rate
        self.uncorrectable_rate = uncorrectable_rate
        self.marker_faults = {}      # period -> list of five corrupted field copies, or "sync"
        self.blocks = {}             # (period, block) -> record for the receive model
        self.history = []

    @property
    def data_blocks(self):
        return 136 * self.groups

    @property
    def period_cycles(self):
        return 2 * (1 + self.data_blocks)

    def reliabilities(self):
        return [self.random.choices((0, 1, 2, 3), (5, 10, 15, 70))[0] for _ in range(CW_BITS)]

    def noisy_codeword(self, data):
        word = encode(data)
        rel = self.reliabilities()
        draw = self.random.random()
        if draw < self.uncorrectable_rate:
            for _ in range(50):
                hard = list(word)
                for position in self.random.sample(range(CW_BITS), 2):
                    hard[position] ^= 1
                    rel[position] = 3
                if chase_decode(hard, rel)[2]:
                    return hard, rel
            return list(word), rel
        if draw < self.uncorrectable_rate + self.error_rate:
            for _ in range(50):
                hard = list(word)
                for position in self.random.sample(range(CW_BITS), self.random.choice((1, 2))):
                    hard[position] ^= 1
                if chase_decode(hard, rel)[:2] == (list(data), sum(a != b for a, b in zip(hard, word))):
                    return hard, rel
        return list(word), rel

    def data_block(self, period, block):
        mode = self.schedule.current(period)
        data = [self.random.getrandbits(1) for _ in range(BLOCK_DATA)]
        soft = []
        for c in range(3):
            part = data[CW_DATA * c:CW_DATA * (c + 1)]
            if mode == MODE_FEC:
                hard, rel = self.noisy_codeword(part)
                soft += list(zip(rel, hard))
            else:
                soft += [(3, bit) for bit in part] + [(0, 0)] * 8
        self.blocks[(period, block)] = {"mode": mode, "data": data, "soft": soft}
        return [soft[:SOFT_BITS], soft[SOFT_BITS:]]

    def marker_block(self, period):
        countdown, pending, current = self.schedule.field(period)
        index = (period + self.index_base) & 3
        field = pack_field(countdown, pending, current, index, self.lane)
        fault = self.marker_faults.get(period)
        copies = fault if isinstance(fault, list) else [field] * FIELD_COPIES
        cycles = marker_cycles(copies)
        if fault == "sync":
            rel, sign = cycles[0][17]
            cycles[0][17] = (rel, sign ^ 1)
        return cycles

    def pre_interleave(self, cycles):
        """Block-aligned cycles from far-end cycle 0, each a list of 192 (rel, sign)."""
        out = []
        period_cycles = self.period_cycles
        t = 0
        while len(out) < cycles:
            period, phase = divmod(t, period_cycles)
            if phase == 0:
                out += self.marker_block(period)
            else:
                out += self.data_block(period, (phase - 2) // 2)
            t += 2
        return out[:cycles]

    @staticmethod
    def interleave(pre):
        zero = [(0, 0)] * BRANCH_BITS
        line = []
        for t in range(len(pre)):
            word = []
            for b in range(BRANCHES):
                source = t - BRANCH_STEP * b
                word += pre[source][BRANCH_BITS * b:BRANCH_BITS * (b + 1)] if source >= 0 else zero
            line.append(word)
        return line


def skew_line(line, skew_bits):
    """Delays a line by skew_bits soft bits (192 a cycle), padding with zeros."""
    flat = [(0, 0)] * skew_bits + [bit for word in line for bit in word]
    return [flat[SOFT_BITS * k:SOFT_BITS * (k + 1)] for k in range(len(flat) // SOFT_BITS)]


def pack_bus(word):
    value = 0
    for i, (rel, sign) in enumerate(word):
        value |= (rel << 1 | sign) << (3 * i)
    return value


# LANE RECEIVE MODEL

def find_sync(line):
    """First (cycle, soft bit) at which the sync pattern starts in the hard decisions."""
    hard = [sign for word in line for _, sign in word]
    pattern = [(SYNC_PATTERN >> i) & 1 for i in range(64)]
    for n in range(len(hard) - 64):
        if hard[n:n + 64] == pattern:
            return divmod(n, SOFT_BITS)
    return None


def deinterleave(aligned):
    out = []
    for t in range(len(aligned)):
        word = []
        for b in range(BRANCHES):
            source = t - (DEINT_DEPTH - BRANCH_STEP * b)
            word += aligned[source][BRANCH_BITS * b:BRANCH_BITS * (b + 1)] if source >= 0 else [(0, 0)] * BRANCH_BITS
        out.append(word)
    return out


def cw_start(data_cycle):
    first = SYMBOLS_PER_CYCLE * data_cycle
    return any((first + s) % RS_LANE_SYMBOLS == 0 for s in range(SYMBOLS_PER_CYCLE))


def cw_start_offset(data_cycle):
    return (RS_LANE_SYMBOLS - SYMBOLS_PER_CYCLE * data_cycle % RS_LANE_SYMBOLS) % RS_LANE_SYMBOLS


def receive_block(soft, path):
    """One data block through the chosen path: 360 data bits and the FEC events."""
    data = []
    corrected = 0
    uncorrectable = 0
    for c in range(3):
        word = soft[CW_BITS * c:CW_BITS * (c + 1)]
        hard = [sign for _, sign in word]
        rel = [r for r, _ in word]
        if path == MODE_FEC:
            bits, changed, bad = chase_decode(hard, rel)
            corrected += changed
            uncorrectable += bad
        else:
            bits = hard[:CW_DATA]
        data += bits
    if path != MODE_FEC:
        corrected = 0
        uncorrectable = 0
    return data, corrected, uncorrectable


def receive_period(blocks, path, data_blocks):
    """Output cycles of one period: two marker cycles, then two a data block."""
    cycles = [{"valid": 0, "marker": 1, "cw_start": 0}, {"valid": 0, "marker": 0, "cw_start": 0}]
    events = []
    for block in range(data_blocks):
        data, corrected, uncorrectable = receive_block(blocks[block], path)
        events.append((corrected, uncorrectable))
        for half in range(2):
            data_cycle = 2 * block + half
            cycles.append({"valid": 1, "marker": 0, "cw_start": int(cw_start(data_cycle)),
                           "data": data[OUT_BITS * half:OUT_BITS * (half + 1)]})
    return cycles, events


# CASE FILE

def case_word(hard, rel, data, corrected, uncorrectable):
    value = 0
    for j in range(CW_BITS):
        value |= hard[j] << j
        value |= rel[j] << (CW_BITS + 2 * j)
    for j in range(CW_DATA):
        value |= data[j] << (3 * CW_BITS + j)
    value |= corrected << 504
    value |= uncorrectable << 508
    return value


def review_case_two(rng):
    """One wrong bit of reliability 1 beside two correct reliability-0 positions and a third."""
    for _ in range(1000):
        data = [rng.getrandbits(1) for _ in range(CW_DATA)]
        word = encode(data)
        rel = [3] * CW_BITS
        p, q, e = rng.sample(range(CW_DATA), 3)
        c = POSITION_OF_COLUMN[COLUMNS[e] ^ COLUMNS[p] ^ COLUMNS[q]]
        if len({p, q, e, c}) < 4:
            continue
        rel[p] = 0
        rel[q] = 0
        rel[c] = 0
        rel[e] = 1
        hard = list(word)
        hard[e] ^= 1
        return data, hard, rel
    raise RuntimeError("no review case found")


def generate_cases(rng, count):
    cases = []

    def add(hard, rel):
        data, changed, bad = chase_decode(hard, rel)
        cases.append((hard, rel, data, changed, bad))

    for _ in range(16):
        data, hard, rel = review_case_two(rng)
        add(hard, rel)
        assert cases[-1][2] == data and cases[-1][3] == 1

    kinds = ["clean", "single", "single_low", "lrp_pair", "tie", "edge7", "edge8", "double", "triple"]
    while len(cases) < count:
        kind = kinds[len(cases) % len(kinds)]
        data = [rng.getrandbits(1) for _ in range(CW_DATA)]
        word = encode(data)
        rel = [rng.choice((0, 1, 2, 3, 3, 3)) for _ in range(CW_BITS)]
        hard = list(word)
        if kind == "single":
            hard[rng.randrange(CW_BITS)] ^= 1
        elif kind == "single_low":
            position = rng.randrange(CW_BITS)
            rel[position] = rng.choice((0, 1))
            hard[position] ^= 1
        elif kind == "lrp_pair":
            rel = [3] * CW_BITS
            low, other = rng.sample(range(CW_BITS), 2)
            rel[low] = 0
            rel[other] = rng.choice((1, 2))
            hard[low] ^= 1
            hard[other] ^= 1
        elif kind == "tie":
            rel = [rng.choice((2, 3)) for _ in range(CW_BITS)]
            for position in rng.sample(range(CW_BITS), 4):
                rel[position] = 1
            hard[rng.randrange(CW_BITS)] ^= 1
        elif kind == "edge7":
            rel = [3] * CW_BITS
            hard[rng.randrange(CW_BITS)] ^= 1
        elif kind == "edge8":
            rel = [3] * CW_BITS
            a, b = rng.sample(range(CW_BITS), 2)
            rel[a] = 1
            rel[b] = 2
            for position in rng.sample([j for j in range(CW_BITS) if j not in (a, b)], LRP_COUNT):
                rel[position] = 0
            hard[a] ^= 1
            hard[b] ^= 1
        elif kind == "double":
            for position in rng.sample(range(CW_BITS), 2):
                hard[position] ^= 1
        elif kind == "triple":
            for position in rng.sample(range(CW_BITS), 3):
                hard[position] ^= 1
        add(hard, rel)
    return cases


def write_cases(path, seed=5, count=300):
    rng = random.Random(seed)
    cases = generate_cases(rng, count)
    header = CASE_MAGIC << 480 | len(cases) << 16 | LRP_COUNT << 8 | METRIC_LIMIT
    lines = [
        "// Generated by model/ifec_model.py --cases (seed %d); do not edit by hand." % seed,
        "// Word 0: magic 0x%08X in [511:480], case count in [31:16], LRP_COUNT in [15:8], "
        "METRIC_LIMIT in [7:0]." % CASE_MAGIC,
        "// Words 1 on, one codeword each: [127:0] hard decisions (bit j = position j),",
        "// [383:128] reliabilities (bits 2j+1:2j = position j), [503:384] expected data bits,",
        "// [507:504] positions changed, [511:508] uncorrectable flag.",
        "%0128x" % header,
    ]
    lines += ["%0128x" % case_word(*case) for case in cases]
    Path(path).write_text("\n".join(lines) + "\n")
    return cases


# SELF-TEST

def selftest():
    rng = random.Random(1)

    # code and columns
    assert COLUMNS[:5] == [3, 5, 6, 7, 9]
    assert COLUMNS[120:127] == [1 << k for k in range(7)] and COLUMNS[127] == 0
    assert len(set(COLUMNS)) == CW_BITS
    for _ in range(50):
        data = [rng.getrandbits(1) for _ in range(CW_DATA)]
        word = encode(data)
        assert is_codeword(word)
        rel = [rng.randrange(4) for _ in range(CW_BITS)]
        assert chase_decode(word, rel) == (data, 0, 0)

    # every single error at reliability 0 to 2 is corrected with one change when no other flip is cheaper
    data = [rng.getrandbits(1) for _ in range(CW_DATA)]
    word = encode(data)
    for position in range(CW_BITS):
        rel = [3] * CW_BITS
        rel[position] = 2
        hard = list(word)
        hard[position] ^= 1
        assert chase_decode(hard, rel) == (data, 1, 0), position

    # three reliability-0 flips must not beat one reliability-1 correction
    for _ in range(20):
        sent, hard, rel = review_case_two(rng)
        assert chase_decode(hard, rel) == (sent, 1, 0)

    # no candidate is impossible with one or more flipped positions, so only the limit makes a word uncorrectable
    for _ in range(200):
        hard = [rng.getrandbits(1) for _ in range(CW_BITS)]
        rel = [rng.randrange(4) for _ in range(CW_BITS)]
        assert chase_decode(hard, rel, limit=10 ** 6)[2] == 0

    # single error of reliability 3 has metric 7 and is correctable, two reliable errors are not
    rel = [3] * CW_BITS
    hard = list(word)
    hard[10] ^= 1
    assert chase_decode(hard, rel) == (data, 1, 0)
    hard[20] ^= 1
    decoded = chase_decode(hard, rel)
    assert decoded[2] == 1 and decoded[0] == hard[:CW_DATA] and decoded[1] == 0

    # least metric 8 is above the limit
    rel = [3] * CW_BITS
    rel[30] = 1
    rel[40] = 2
    hard = list(word)
    hard[30] ^= 1
    hard[40] ^= 1
    assert chase_decode(hard, rel, lrp_count=2)[2] == 1

    # lowest index first among equal reliabilities
    rel = [3] * CW_BITS
    for position in (90, 12, 55):
        rel[position] = 1
    assert least_reliable(rel, 2) == [12, 55]

    # marker field vote
    field = pack_field(2, 1, 0, 3, 5)
    assert unpack_field(field) == {"countdown": 2, "pending": 1, "current": 0, "index": 3, "lane": 5}
    flipped = field ^ (1 << 3)
    assert vote_field([field, field, field, flipped, flipped]) == field
    assert vote_field([field, field, flipped, flipped, flipped]) == flipped

    # switch announcements
    schedule = Schedule(MODE_FEC, [4, 6])
    assert [schedule.field(p) for p in range(8)] == [
        (0, 0, 0), (0, 0, 0), (2, 1, 0), (1, 1, 0), (2, 0, 1), (1, 0, 1), (0, 0, 0), (0, 0, 0)]

    # RS codeword starts every 68 lane symbols, 72 G a period
    starts = [cw_start(c) for c in range(272)]
    assert sum(starts) == 72
    assert starts[:4] == [True, False, False, True] and cw_start_offset(3) == 14
    assert all(starts[c] == starts[c + 34] for c in range(272 - 34))

    # far end to aligned, deinterleaved blocks through skew and a symbol offset
    schedule = Schedule(MODE_FEC, [3])
    far = FarEnd(lane=2, groups=1, schedule=schedule, seed=7, error_rate=0.3)
    far.marker_faults[1] = [pack_field(0, 0, 0, 1, 2)] * 2 + [pack_field(0, 0, 1, 1, 2)] * 3
    pre = far.pre_interleave(6 * far.period_cycles)
    line = skew_line(FarEnd.interleave(pre), 192 * 5 + 2 * 37)
    cycle, bit = find_sync(line)
    assert (cycle, bit) == (5, 74)
    flat = [b for word in line for b in word][SOFT_BITS * cycle + bit:]
    aligned = [flat[SOFT_BITS * k:SOFT_BITS * (k + 1)] for k in range(len(flat) // SOFT_BITS)]
    words = deinterleave(aligned)
    period_cycles = far.period_cycles
    for period in range(1, 5):
        start = DEINT_DEPTH + period * period_cycles
        assert words[start][:64] == marker_cycles([0] * 5)[0][:64]
        copies = [vote_field([sum(words[start + 1][9 * k + j][1] << j for j in range(9))
                              for k in range(5)])]
        fields = unpack_field(copies[0])
        assert fields["lane"] == 2 and fields["index"] == period & 3
        assert fields["current"] == (1 if period in (1, 3, 4) else 0)
        blocks = [words[start + 2 + 2 * b] + words[start + 3 + 2 * b] for b in range(136)]
        cycles, events = receive_period(blocks, schedule.current(period), 136)
        assert len(cycles) == period_cycles and sum(c["cw_start"] for c in cycles) == 72
        for b in range(136):
            sent = far.blocks[(period, b)]["data"]
            assert cycles[2 + 2 * b]["data"] + cycles[3 + 2 * b]["data"] == sent

    # plain blocks pass the bypass unchanged, and decoding them through FEC makes events
    plain = FarEnd(lane=0, groups=1, schedule=Schedule(MODE_PLAIN, []), seed=3)
    for b in range(4):
        plain.data_block(0, b)
        record = plain.blocks[(0, b)]
        assert receive_block(record["soft"], MODE_PLAIN) == (record["data"], 0, 0)
    assert any(receive_block(plain.blocks[(0, b)]["soft"], MODE_FEC)[1:] != (0, 0) for b in range(4))

    # the committed case file matches the model
    case_path = ROOT / "tests" / "cases" / "chase_cases.hex"
    if case_path.exists():
        words = [int(line, 16) for line in case_path.read_text().split("\n")
                 if line and not line.startswith("//")]
        assert words[0] >> 480 == CASE_MAGIC and (words[0] >> 8) & 0xFF == LRP_COUNT
        for value in words[1:]:
            hard = [(value >> j) & 1 for j in range(CW_BITS)]
            rel = [(value >> (CW_BITS + 2 * j)) & 3 for j in range(CW_BITS)]
            data, changed, bad = chase_decode(hard, rel)
            assert case_word(hard, rel, data, changed, bad) == value
        print("case file: %d codewords checked" % (len(words) - 1))

    print("selftest passed (LRP_COUNT %d)" % LRP_COUNT)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--cases", metavar="PATH", help="write the Chase case file")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--count", type=int, default=300)
    args = parser.parse_args()
    if args.cases:
        cases = write_cases(args.cases, args.seed, args.count)
        print("wrote %d codewords (%d uncorrectable) to %s" % (
            len(cases), sum(case[4] for case in cases), args.cases))
    if args.selftest:
        selftest()
    if not (args.cases or args.selftest):
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
