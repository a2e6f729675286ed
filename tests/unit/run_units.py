#!/usr/bin/env python3
import argparse
import pathlib
import random
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import arith  # noqa: E402

BUILD = pathlib.Path("build/units/arith")
BENCH = pathlib.Path("tests/unit")
GATE_CELL_MODEL = pathlib.Path("tb/models/ICGx1_ASAP7_75t_R.sv")

WORD_MAX = arith.WORD_MAX
WORD_MIN = arith.WORD_MIN

MAC_LATENCY = 5
DIVIDER_LATENCY = 15

UNITS = {
    "mac_lane": ["mac_lane.sv", "compressor_4to2.sv", "prefix_adder.sv"],
    "divide_sqrt": ["divide_sqrt.sv", "leading_zero_count.sv", "srt_digit_select.sv", "prefix_adder.sv"],
}

CORNERS = [0, 1, -1, 2, -2, 3, -3, WORD_MAX, WORD_MIN, WORD_MIN + 1, WORD_MAX - 1,
           1 << 22, -(1 << 22), 0x555555, -0x555555, 0x2AAAAA, 4660, -98765]


def word(value):
    return value & 0xFFFFFF


def signed_word(value):
    return value - (1 << 24) if value & 0x800000 else value


def random_word(rng):
    # Uniform words, short words and corners in roughly equal parts.
    pick = rng.random()
    if pick < 0.4:
        return rng.randint(WORD_MIN, WORD_MAX)
    if pick < 0.85:
        bits = rng.randint(0, 23)
        return rng.randint(-(1 << bits), (1 << bits) - 1)
    return rng.choice(CORNERS)


# BUILD AND RUN

def build(unit, rtl):
    obj = BUILD / ("%s_%s" % (unit, rtl.as_posix().replace("/", "_"))) / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    obj.mkdir(parents=True)
    sources = [str(BENCH / ("%s_tb.sv" % unit))]
    sources += [str(rtl / name) for name in UNITS[unit] + ["clock_gate.sv"]]
    sources.append(str(GATE_CELL_MODEL))
    command = ["verilator", "--binary", "-j", "4", "--top-module", "%s_tb" % unit,
               "-Mdir", str(obj), "-o", "%s_tb" % unit] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return obj / ("%s_tb" % unit)


def simulate(binary, name, lines):
    vectors = binary.parent.parent / "vectors.txt"
    results = binary.parent.parent / "results.txt"
    vectors.write_text("\n".join(" ".join("%x" % field for field in line) for line in lines) + "\n")
    if results.exists():
        results.unlink()
    subprocess.run([str(binary), "+vectors=%s" % vectors, "+results=%s" % results],
                   check=True, stdout=subprocess.DEVNULL, timeout=3600)
    observed = {}
    finished = False
    for text in results.read_text().splitlines():
        fields = text.split()
        if fields[0] == "end":
            finished = True
            continue
        observed[int(fields[0])] = tuple([signed_word(int(fields[1], 16))] + [int(f) for f in fields[2:]])
    if not finished:
        raise RuntimeError("%s: bench did not reach its end" % name)
    return observed


def compare(name, expected, observed, describe):
    errors = 0
    for cycle, value in sorted(expected.items()):
        got = observed.get(cycle)
        if got != value:
            errors += 1
            if errors <= 10:
                print("%s: cycle %d %s: expected %s, got %s" % (name, cycle, describe[cycle], value, got))
    for cycle in sorted(set(observed) - set(expected)):
        errors += 1
        if errors <= 10:
            print("%s: cycle %d: unexpected result %s" % (name, cycle, observed[cycle]))
    print("%s: %d results checked, %d errors" % (name, len(expected), errors))
    return errors


# MAC LANE

class LaneStream:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.expected = {}
        self.describe = {}
        self.last_cycles = []
        self.resets = 0

    def idle(self, count):
        for _ in range(count):
            self.lines.append(self.garbage(0))

    def garbage(self, reset):
        rng = self.rng
        return (reset, int(rng.random() < 0.1), 0, rng.randint(0, 1), rng.randint(0, 1), rng.randint(0, 1),
                rng.randint(0, 63), rng.randint(0, 7), rng.randint(0, 1),
                rng.randint(0, 0xFFFFFF), rng.randint(0, 0xFFFFFF))

    def reset(self, count=1):
        # Results of ops within four cycles before a reset never appear.
        self.resets += 1
        start = len(self.lines)
        for _ in range(count):
            line = list(self.garbage(1))
            line[2] = self.rng.randint(0, 1)
            self.lines.append(tuple(line))
        for cycle in [c for c in self.last_cycles if c + MAC_LATENCY > start]:
            del self.expected[cycle + MAC_LATENCY]
            self.last_cycles.remove(cycle)

    def accumulate(self, terms, shift, gaps=None):
        rng = self.rng
        context = rng.randint(0, 7)
        live = rng.randint(0, 1)
        for index, (a, b, negate) in enumerate(terms):
            if gaps and index:
                self.idle(gaps[index])
            first = int(index == 0)
            last = int(index == len(terms) - 1)
            self.lines.append((0, int(rng.random() < 0.1), 1, first, last, negate, shift, context, live, word(a), word(b)))
        cycle = len(self.lines) - 1
        value, saturated = arith.mac(terms, shift)
        self.expected[cycle + MAC_LATENCY] = (value, int(saturated), context, live)
        self.describe[cycle + MAC_LATENCY] = "mac(%s, %d)" % (terms, shift)
        self.last_cycles.append(cycle)


def lane_corners(stream):
    for shift in range(48):
        for a in CORNERS:
            for b in CORNERS:
                for negate in (0, 1):
                    stream.accumulate([(a, b, negate)], shift)

    # Sticky overflow: the wrapped sum comes back into range but the result stays saturated.
    sticky = [(WORD_MAX, WORD_MAX, 0), (WORD_MAX, WORD_MAX, 0), (1 << 13, 1 << 13, 0),
              (WORD_MAX, WORD_MAX, 1), (WORD_MAX, WORD_MAX, 1)]
    assert arith.mac(sticky, 23) == (8388607, True)
    mirrored = [(a, b, 1 - negate) for a, b, negate in sticky]
    half = 1 << 46
    limits = [
        [(1, -1, 0), (WORD_MIN, WORD_MIN, 0), (WORD_MIN, WORD_MIN, 0)],
        [(WORD_MIN, WORD_MIN, 0), (WORD_MIN, WORD_MIN, 0)],
        [(WORD_MIN, WORD_MIN, 1), (WORD_MIN, WORD_MIN, 1)],
        [(WORD_MIN, WORD_MIN, 1), (WORD_MIN, WORD_MIN, 1), (1, 1, 1)],
        [(WORD_MIN, WORD_MIN, 1), (WORD_MIN, WORD_MIN, 1), (1, 1, 0)],
        [(WORD_MIN, WORD_MIN, 0), (WORD_MIN, WORD_MIN, 0), (WORD_MIN, WORD_MIN, 1), (WORD_MIN, WORD_MIN, 1)],
        [(WORD_MIN, WORD_MIN, 1), (WORD_MIN, WORD_MIN, 1), (WORD_MIN, WORD_MIN, 1), (WORD_MIN, WORD_MIN, 0), (-1, 1, 0)],
        # 2^47 - 2 without overflow, where a 48-bit rounding add would wrap
        [(WORD_MAX, WORD_MAX, 0), (WORD_MAX, WORD_MAX, 0), (WORD_MAX, 4, 0)],
        [(WORD_MAX, WORD_MAX, 1), (WORD_MAX, WORD_MAX, 1), (WORD_MAX, 4, 1)],
    ]
    assert sum(a * b for a, b, _ in limits[1]) == 2 * half
    for shift in range(48):
        stream.accumulate(sticky, shift)
        stream.accumulate(mirrored, shift)
        for terms in limits:
            stream.accumulate(terms, shift)


def lane_random(stream, count):
    rng = stream.rng
    for _ in range(count):
        kind = rng.random()
        if kind < 0.5:
            length = rng.randint(1, 8)
            terms = [(random_word(rng), random_word(rng), rng.randint(0, 1)) for _ in range(length)]
            shift = rng.randint(0, 47)
        elif kind < 0.8:
            bits = rng.randint(1, 23)
            length = rng.randint(1, 8)
            terms = [(rng.randint(-(1 << bits), (1 << bits) - 1), rng.randint(WORD_MIN, WORD_MAX), rng.randint(0, 1))
                     for _ in range(length)]
            shift = min(47, max(0, bits + 23 - rng.randint(0, 4)))
        elif kind < 0.95:
            sign = rng.choice((0, 1))
            length = rng.randint(2, 10)
            terms = [(rng.randint(1 << 22, WORD_MAX), rng.choice((WORD_MIN, rng.randint(WORD_MIN, -(1 << 22)))),
                      sign if rng.random() < 0.8 else 1 - sign) for _ in range(length)]
            shift = rng.randint(20, 47)
        else:
            length = rng.randint(20, 40)
            terms = [(random_word(rng), random_word(rng), rng.randint(0, 1)) for _ in range(length)]
            shift = rng.randint(0, 47)
        gaps = None
        if rng.random() < 0.2:
            gaps = [rng.choice((0, 0, 1, 2, 7)) for _ in terms]
        stream.accumulate(terms, shift, gaps)
        pick = rng.random()
        if pick < 0.01:
            # An extra accumulation cut by a reset while it is in the pipeline.
            stream.idle(MAC_LATENCY)
            victim = [(random_word(rng), random_word(rng), rng.randint(0, 1)) for _ in range(rng.randint(1, 4))]
            stream.accumulate(victim, rng.randint(0, 47))
            stream.idle(rng.randint(0, MAC_LATENCY - 2))
            stream.reset(rng.randint(1, 3))
        elif pick < 0.1:
            stream.idle(rng.randint(1, 12))


def run_lane(binary, rng, count):
    stream = LaneStream(rng)
    stream.idle(2)
    lane_corners(stream)
    corner_results = len(stream.expected)
    lane_random(stream, count)
    print("mac_lane: %d corner and %d random accumulations, %d resets in flight, %d cycles"
          % (corner_results, len(stream.expected) - corner_results, stream.resets, len(stream.lines)))
    observed = simulate(binary, "mac_lane", stream.lines)
    return compare("mac_lane", stream.expected, observed, stream.describe)


# DIVIDE AND SQUARE ROOT

class DividerStream:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.expected = {}
        self.describe = {}
        self.resets = 0

    def garbage(self, reset):
        rng = self.rng
        return (reset, int(rng.random() < 0.1), 0, rng.randint(0, 1), rng.randint(0, 0xFFFFFF),
                rng.randint(0, 0xFFFFFF), rng.randint(0, 63), rng.randint(0, 7), rng.randint(0, 1))

    def idle(self, count):
        for _ in range(count):
            self.lines.append(self.garbage(0))

    def operation(self, sqrt, a, b, scale, reset_after=None):
        rng = self.rng
        context = rng.randint(0, 7)
        live = rng.randint(0, 1)
        cycle = len(self.lines)
        self.lines.append((0, int(rng.random() < 0.1), 1, sqrt, word(a), word(b), scale, context, live))
        spacing = DIVIDER_LATENCY + (0 if rng.random() < 0.7 else rng.randint(1, 4))
        if reset_after is not None:
            # A reset during the operation drops it.
            self.idle(reset_after)
            self.lines.append(self.garbage(1))
            self.idle(rng.randint(0, 2))
            self.resets += 1
            return
        self.idle(spacing - 1)
        if sqrt:
            value, exception, saturated = arith.square_root(a, scale)
            text = "square_root(%d, %d)" % (a, scale)
        else:
            value, exception, saturated = arith.divide(a, b, scale)
            text = "divide(%d, %d, %d)" % (a, b, scale)
        self.expected[cycle + DIVIDER_LATENCY] = (value, int(exception), int(saturated), context, live)
        self.describe[cycle + DIVIDER_LATENCY] = text


def divider_corners(stream):
    roots = sorted(set(CORNERS + [(1 << k) - 1 for k in range(1, 24)] + [1 << k for k in range(23)]
                       + [(1 << k) + 1 for k in range(1, 23)]))
    for scale in range(48):
        for a in CORNERS:
            for b in CORNERS:
                stream.operation(0, a, b, scale)
        for a in roots:
            stream.operation(1, a, stream.rng.randint(WORD_MIN, WORD_MAX), scale)

    # Operands of every magnitude below 64, where the normalizing shift is 18 bits or more
    small = [value for magnitude in range(64) for value in (magnitude, -magnitude - 1)]
    for scale in (0, 7, 16, 23, 40, 47):
        for a in small:
            for b in (1, 3, -5, 1000, WORD_MAX, WORD_MIN):
                stream.operation(0, a, b, scale)
            stream.operation(1, a, stream.rng.randint(WORD_MIN, WORD_MAX), scale)
        for b in small:
            stream.operation(0, 0x123456, b, scale)


def divider_random(stream, count):
    rng = stream.rng
    for _ in range(count):
        sqrt = rng.randint(0, 1)
        a = random_word(rng)
        b = random_word(rng)
        if sqrt and rng.random() < 0.9:
            a = abs(a) if a != WORD_MIN else WORD_MAX
        scale = rng.randint(0, 47)
        if rng.random() < 0.002:
            # An extra operation cut by a reset while it is in flight.
            stream.operation(rng.randint(0, 1), random_word(rng), random_word(rng), rng.randint(0, 47),
                             rng.randint(0, DIVIDER_LATENCY - 2))
        stream.operation(sqrt, a, b, scale)


def run_divider(binary, rng, count):
    stream = DividerStream(rng)
    stream.idle(2)
    divider_corners(stream)
    corner_results = len(stream.expected)
    divider_random(stream, count)
    print("divide_sqrt: %d corner and %d random operations, %d resets in flight, %d cycles"
          % (corner_results, len(stream.expected) - corner_results, stream.resets, len(stream.lines)))
    observed = simulate(binary, "divide_sqrt", stream.lines)
    return compare("divide_sqrt", stream.expected, observed, stream.describe)


def main():
    parser = argparse.ArgumentParser(description="Check mac_lane and divide_sqrt against the arithmetic model.")
    parser.add_argument("--rtl", default="rtl", help="directory of the RTL under test")
    parser.add_argument("--unit", choices=sorted(UNITS), action="append", help="unit to run (default all)")
    parser.add_argument("--count", type=int, default=100000, help="random vectors per unit")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    rtl = pathlib.Path(args.rtl)
    errors = 0
    for unit in args.unit or sorted(UNITS):
        binary = build(unit, rtl)
        rng = random.Random("%s-%d" % (unit, args.seed))
        if unit == "mac_lane":
            errors += run_lane(binary, rng, args.count)
        else:
            errors += run_divider(binary, rng, args.count)
    print("FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
