#!/usr/bin/env python3
import argparse
import os
import random
import shutil
import subprocess
import sys

sys.path.insert(0, os.getcwd())

from model.arith import GRID_POINTS, interpolate, pack_field_word  # noqa: E402

BUILD = os.path.join("build", "units")
MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_128x64.sv"]
CELL_MODEL = "tb/models/ICGx1_ASAP7_75t_R.sv"
UNITS = {
    "field_interpolator": [
        "prefix_adder.sv",
        "carry_save_tree.sv",
        "weight_multiplier.sv",
        "weight_round.sv",
        "field_axis.sv",
        "field_weights.sv",
        "field_products.sv",
        "field_bank.sv",
        "field_interpolator.sv",
    ],
    "register_file": ["tfe_pkg.sv", "register_file.sv"],
    "context_store": ["context_bank.sv", "context_store.sv"],
}


def hex_line(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# FIELD INTERPOLATOR VECTORS
FRACTIONS = [0, 1, 2047, 2048, 2049, 4095, 1024, 3072]
EXTREMES = [-(1 << 20), (1 << 20) - 1, 0, -1, 1]


def random_field(rng, bad_words):
    words = []
    for index in range(2048):
        components = []
        for _ in range(3):
            if rng.random() < 0.1:
                components.append(rng.choice(EXTREMES))
            else:
                components.append(rng.randint(-(1 << 20), (1 << 20) - 1))
        word = pack_field_word(*components)
        if index in bad_words:
            word ^= 1 << rng.randrange(64)
        words.append(word)
    return words


def axis_position(rng, origin, shift, points):
    while True:
        roll = rng.random()
        if roll < 0.08:
            cell = -rng.randint(1, 3)
        elif roll < 0.16:
            cell = points - 1 + rng.randint(0, 2)
        else:
            cell = rng.randint(0, points - 2)
        if rng.random() < 0.5:
            fraction = rng.choice(FRACTIONS)
        else:
            fraction = rng.randrange(4096)
        low = rng.randrange(1 << (shift - 12)) if rng.random() < 0.7 else 0
        relative = (cell << shift) + (fraction << (shift - 12)) + low
        position = origin + relative
        if -(1 << 23) <= position < (1 << 23):
            return position


def interpolator_run(directory, rng, shifts, origin, count):
    os.makedirs(directory, exist_ok=True)
    images = []
    for _ in range(2):
        bad = set(rng.sample(range(2048), 40))
        images.append(random_field(rng, bad))
    lines = []
    for n in range(count):
        image = 0 if n < count // 2 else 1
        position = [axis_position(rng, origin[k], shifts[k], GRID_POINTS[k]) for k in range(3)]
        (bx, by, bz), parity_error, out_of_grid = interpolate(images[image], position, origin, shifts)
        context = rng.randrange(8)
        live = rng.randrange(2)
        gap = 0 if rng.random() < 0.6 else rng.randint(1, 5)
        value = (position[0] & 0xFFFFFF) | (position[1] & 0xFFFFFF) << 24 | (position[2] & 0xFFFFFF) << 48
        value |= context << 72 | live << 76 | gap << 80 | image << 84
        value |= (bx & 0xFFFFFF) << 88 | (by & 0xFFFFFF) << 112 | (bz & 0xFFFFFF) << 136
        value |= int(parity_error) << 160 | int(out_of_grid) << 164
        lines.append(hex_line(value, 256))
    config = (origin[0] & 0xFFFFFF) | (origin[1] & 0xFFFFFF) << 24 | (origin[2] & 0xFFFFFF) << 48
    config |= shifts[0] << 72 | shifts[1] << 80 | shifts[2] << 88 | count << 96
    write_lines(os.path.join(directory, "config.hex"), [hex_line(config, 128)])
    for number, words in enumerate(images):
        write_lines(os.path.join(directory, "map{}.hex".format(number)), [hex_line(w, 64) for w in words])
    write_lines(os.path.join(directory, "cases.hex"), lines)


def interpolator_vectors(rng):
    runs = []
    settings = [
        ((12, 12, 12), (0, 0, 0)),
        ((20, 20, 20), (-(1 << 23), -(1 << 23), -(1 << 22))),
        ((16, 13, 19), (-123456, 345678, -2000000)),
        ((14, 18, 15), (5000000, -7000000, 40000)),
    ]
    for number, (shifts, origin) in enumerate(settings):
        directory = os.path.join(BUILD, "field_interpolator", "run{}".format(number))
        interpolator_run(directory, rng, shifts, origin, 600)
        runs.append(directory)
    return runs


# REGISTER FILE VECTORS
def register_file_vectors(rng):
    directory = os.path.join(BUILD, "register_file", "run0")
    os.makedirs(directory, exist_ok=True)
    entries = [None] * 16
    lines = []
    cycles = 3000
    for cycle in range(cycles):
        if cycle < 4:
            addresses = list(range(4 * cycle, 4 * cycle + 4))
            enables = [1, 1, 1, 1]
        else:
            addresses = rng.sample(range(16), 4)
            enables = [int(rng.random() < 0.6) for _ in range(4)]
        data = [rng.randrange(1 << 24) for _ in range(4)]
        reads = [rng.randrange(16) for _ in range(8)]
        if cycle >= 4 and rng.random() < 0.3:
            port = rng.randrange(4)
            enables[port] = 1
            reads[rng.randrange(8)] = addresses[port]
        expected = []
        checks = []
        for address in reads:
            value = entries[address]
            for port in range(4):
                if enables[port] and addresses[port] == address:
                    value = data[port]
            checks.append(int(value is not None))
            expected.append(value or 0)
        for port in range(4):
            if enables[port]:
                entries[addresses[port]] = data[port]
        value = 0
        for port in range(8):
            value |= reads[port] << (4 * port)
        for port in range(4):
            value |= enables[port] << (32 + port)
            value |= addresses[port] << (36 + 4 * port)
            value |= data[port] << (52 + 24 * port)
        for port in range(8):
            value |= expected[port] << (148 + 24 * port)
            value |= checks[port] << (340 + port)
        lines.append(hex_line(value, 352))
    write_lines(os.path.join(directory, "cycles.hex"), lines)
    write_lines(os.path.join(directory, "count.hex"), [hex_line(cycles, 32)])
    return [directory]


# CONTEXT STORE VECTORS
def context_store_vectors(rng):
    directory = os.path.join(BUILD, "context_store", "run0")
    os.makedirs(directory, exist_ok=True)
    memory = [[0] * 128, [0] * 128]
    held = [None, None]
    cycles = 3000
    stimulus = []
    for cycle in range(cycles):
        accesses = []
        for bank in range(2):
            if cycle < 128:
                write = (1, cycle, rng.randrange(1 << 64), (1 << 64) - 1)
                read = (0, rng.randrange(128))
            else:
                write_address = rng.randrange(128)
                mask = rng.choice([(1 << 24) - 1, ((1 << 24) - 1) << 24, ((1 << 16) - 1) << 48,
                                   (1 << 64) - 1, rng.randrange(1 << 64)])
                write = (int(rng.random() < 0.5), write_address, rng.randrange(1 << 64), mask)
                read_address = rng.randrange(128)
                if rng.random() < 0.2:
                    read_address = (write_address + 1) % 128
                if write[0] and read_address == write_address:
                    read_address = (read_address + 1) % 128
                read = (int(rng.random() < 0.6), read_address)
            accesses.append((read, write))
        stimulus.append(accesses)

    lines = []
    reads = [[None, None] for _ in range(cycles + 2)]
    for cycle in range(cycles):
        value = 0
        for bank in range(2):
            (read_enable, read_address), (write_enable, write_address, data, mask) = stimulus[cycle][bank]
            base = 152 * bank
            value |= read_enable << base | read_address << (base + 4)
            value |= write_enable << (base + 12) | write_address << (base + 16)
            value |= data << (base + 24) | mask << (base + 88)
            if read_enable:
                reads[cycle + 2][bank] = memory[bank][read_address]
            if write_enable:
                memory[bank][write_address] = (memory[bank][write_address] & ~mask) | (data & mask)
        # a read issued at cycle - 2 is held in the read register from this cycle on
        for bank in range(2):
            if reads[cycle][bank] is not None:
                held[bank] = reads[cycle][bank]
        expected = 0
        checks = 0
        if held[0] is not None:
            expected |= held[0] << 304
            checks |= 1
        if held[1] is not None:
            expected |= held[1] << 368
            checks |= 2
        if held[0] is not None and held[1] is not None:
            side = ((held[0] >> 48) & 0xFF) << 16 | ((held[1] >> 48) & 0xFFFF)
            hit = side - (1 << 24) if side >> 23 else side
            expected |= (hit & 0xFFFFFF) << 432
        value |= expected | checks << 456
        lines.append(hex_line(value, 464))
    write_lines(os.path.join(directory, "cycles.hex"), lines)
    write_lines(os.path.join(directory, "count.hex"), [hex_line(cycles, 32)])
    return [directory]


# BUILD AND RUN
def build(unit, rtl):
    sources = [os.path.join(rtl, name) for name in UNITS[unit]]
    if unit == "field_interpolator":
        sources += [os.path.join(rtl, "clock_gate.sv"), CELL_MODEL, MODELS[0]]
    if unit == "context_store":
        sources += [MODELS[1]]
    bench = os.path.join("tests", "unit", unit + "_tb.sv")
    output = os.path.join(BUILD, unit, "obj")
    shutil.rmtree(output, ignore_errors=True)
    command = [
        "verilator", "--binary", "--assert", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", unit + "_tb", "-Mdir", output, "-o", unit + "_tb",
    ] + sources + [bench]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        return None
    return os.path.join(output, unit + "_tb")


def run(binary, directory, seed):
    command = [binary, "+vectors=" + directory, "+verilator+seed+{}".format(seed), "+verilator+rand+reset+2"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return False, "time-out"
    text = result.stdout + result.stderr
    lines = [line for line in text.splitlines() if line.strip()]
    passed = (
        result.returncode == 0
        and len(lines) > 0
        and any(line.startswith("PASS") for line in lines)
        and not any("FAIL" in line or "Assertion failed" in line or "%Error" in line for line in lines)
    )
    return passed, "\n".join(lines[-12:])


def main():
    parser = argparse.ArgumentParser(description="Memory-side unit tests against the arithmetic model")
    parser.add_argument("--rtl", default="rtl", help="directory of the RTL under test")
    parser.add_argument("--unit", choices=sorted(UNITS), action="append", help="unit to test (default all)")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    generators = {
        "field_interpolator": interpolator_vectors,
        "register_file": register_file_vectors,
        "context_store": context_store_vectors,
    }
    failures = 0
    for unit in arguments.unit or sorted(UNITS):
        runs = generators[unit](rng)
        binary = build(unit, arguments.rtl)
        if binary is None:
            print("FAIL {}: build".format(unit))
            failures += 1
            continue
        for directory in runs:
            passed, text = run(binary, directory, arguments.seed)
            print(text)
            print("{} {} {}".format("PASS" if passed else "FAIL", unit, directory))
            failures += 0 if passed else 1
    print("memory units: {}".format("PASS" if failures == 0 else "FAIL ({} failed)".format(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
