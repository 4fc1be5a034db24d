#!/usr/bin/env python3
"""Testbench vector generator"""

import argparse
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import lin_model as m  # noqa: E402

COMMAND = "python3 tests/cases/gen_vectors.py"
VECTOR_DIGITS = 110
OUTPUT_DIR = os.path.join(ROOT, "tests", "cases")

# Table addresses with extreme words, used by the saturation run
EXTREME_FIRST = 0xF0
EXTREME_COUNT = 16

SWEEP_BLOCKS = 512
SWEEP_CONTROL = 0b010
SATURATION_GROUPS = [0b001, 0b010, 0b100, 0b110]
SATURATION_BLOCKS_PER_GROUP = 40


def package_taps():
    with open(os.path.join(ROOT, "rtl", "lin_pkg.sv")) as source:
        found = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", source.read())
    if not found:
        sys.exit("gen_vectors: TAPS not found in rtl/lin_pkg.sv")
    return int(found.group(1))


# Table contents

def realistic_word(rng):
    return m.make_word([(rng.randint(-600, 600), rng.randint(-400, 400)) for _ in range(16)])


def extreme_words(rng):
    words = []

    # Saturate every coefficient high, then low
    words.append(m.make_word([(2047, 2047)] * 16))
    words.append(m.make_word([(-2048, -2048)] * 16))

    # Interpolate half-way cases of both signs
    words.append(m.make_word([(rng.randint(-40, 40), (2 * k + 1) * (1 if k % 2 else -1)) for k in range(16)]))

    # Saturate filters high and low
    words.append(m.make_word([(-2048, 0)] * 4 + [(2047, 0)] * 4 + [(2047, 0)] * 4 + [(-2048, 0)] * 4))
    words.append(m.make_word([(2047, 0)] * 4 + [(-2048, 0)] * 4 + [(-2048, 0)] * 4 + [(2047, 0)] * 4))

    # Pass the sample to every branch at unit and half gain
    unit = [(1024, 0), (0, 0), (0, 0), (0, 0)]
    words.append(m.make_word(unit * 4))
    half = [(512, 0), (0, 0), (0, 0), (0, 0)]
    words.append(m.make_word(half * 4))
    words.append(m.make_word([(-512, 0), (0, 0), (0, 0), (0, 0)] * 4))

    # Full-range words with slopes across the whole range
    while len(words) < EXTREME_COUNT:
        words.append(m.make_word([(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(16)]))
    return words


def build_table(rng):
    table = [[0] * m.TABLE_WORDS for _ in range(m.SRAMS)]
    words = {address: realistic_word(rng) for address in range(m.TABLE_WORDS)}
    for index, word in enumerate(extreme_words(rng)):
        words[EXTREME_FIRST + index] = word
    for address, word in words.items():
        for sram, part in enumerate(m.split_word(word)):
            table[sram][address] = part
    return table


# Rounding and saturation events of one block

def half_way(value, shift):
    return value % (1 << shift) == 1 << (shift - 1)


def block_events(previous, current, tune, table, control, taps):
    events = set()
    if control & 1:
        if -2048 in current and 2047 in current:
            events.add("bypass extremes")
        return events
    signs = control >> 1
    word = m.table_word(table, m.table_address(tune))
    u = m.fraction(tune)
    coefs = []
    for k in range(m.COEFFICIENTS):
        intercept, slope = m.coefficient_fields(word, k)
        raw = intercept * 256 + slope * u
        value = (raw + 128) >> 8
        if k % 4 < taps:
            if value > 2047:
                events.add("coefficient saturates high")
            if value < -2048:
                events.add("coefficient saturates low")
            if half_way(raw, 8):
                events.add("coefficient half-way " + ("positive" if raw > 0 else "negative"))
        coefs.append(m.saturate(value, 12))
    for phase in range(m.BLOCK):
        samples = m.window(previous, current, phase, taps)
        outputs = []
        for branch in range(m.BRANCHES):
            raw = sum(c * x for c, x in zip(coefs[4 * branch:4 * branch + taps], samples))
            value = (raw + 512) >> 10
            if value > 8191:
                events.add("filter saturates high")
            if value < -8192:
                events.add("filter saturates low")
            if half_way(raw, 10):
                events.add("filter half-way " + ("positive" if raw > 0 else "negative"))
            f = m.saturate(value, 14)
            if f == -8192:
                events.add("filter at -8192")
            if (f * f + 1024) >> 11 > 8191:
                events.add("square saturates")
            if half_way(f * f, 11):
                events.add("square half-way")
            q = m.square(f)
            if branch < 2:
                sign = (signs >> branch) & 1
                if sign and f == -8192:
                    events.add("negated square of -8192")
                if q:
                    events.add(f"branch {branch} sign {sign}")
                outputs.append(m.signed_square(q, sign))
            else:
                raw = q * f
                value = (raw + 1024) >> 11
                if value > 8191:
                    events.add("cube saturates high")
                if value < -8192:
                    events.add("cube saturates low")
                if half_way(raw, 11):
                    events.add("cube half-way " + ("positive" if raw > 0 else "negative"))
                outputs.append(m.cube(q, f))
        total = samples[0] + sum(outputs)
        if total > 8191:
            events.add("sum saturates high")
        if total < -8192:
            events.add("sum saturates low")
    return events


REQUIRED_EVENTS = {
    "bypass extremes",
    "coefficient saturates high", "coefficient saturates low",
    "coefficient half-way positive", "coefficient half-way negative",
    "filter saturates high", "filter saturates low",
    "filter half-way positive", "filter half-way negative", "filter at -8192",
    "square saturates", "square half-way", "negated square of -8192",
    "branch 0 sign 0", "branch 0 sign 1", "branch 1 sign 0", "branch 1 sign 1",
    "cube saturates high", "cube saturates low",
    "cube half-way positive", "cube half-way negative",
    "sum saturates high", "sum saturates low",
}


# Stimulus

def random_samples(rng):
    return [rng.randint(-2048, 2047) for _ in range(m.BLOCK)]


def extreme_samples(rng):
    choice = rng.randrange(6)
    if choice == 0:
        return [rng.choice([-2048, 2047]) for _ in range(m.BLOCK)]
    if choice == 1:
        return [2047] * m.BLOCK
    if choice == 2:
        return [-2048] * m.BLOCK
    if choice == 3:
        return [rng.choice([-1, 1, -3, 3, 32, -32, 96, 1024, -1024]) for _ in range(m.BLOCK)]
    if choice == 4:
        return [rng.randint(-64, 64) for _ in range(m.BLOCK)]
    return random_samples(rng)


def extreme_tune(rng):
    address = EXTREME_FIRST + rng.randrange(EXTREME_COUNT)
    u = rng.choice([0, 1, 64, 127, 128, 129, 192, 254, 255, rng.randrange(256)])
    return (address << 8) | u


def sweep_stimulus(rng):
    blocks = []
    for lap in range(SWEEP_BLOCKS // 256):
        addresses = list(range(256))
        fractions = list(range(256))
        rng.shuffle(addresses)
        rng.shuffle(fractions)
        for address, u in zip(addresses, fractions):
            blocks.append((SWEEP_CONTROL, (address << 8) | u, random_samples(rng)))
    return blocks


def saturation_stimulus(rng, table, taps):
    blocks = []
    covered = set()
    previous = [0] * m.BLOCK
    for control in SATURATION_GROUPS:
        chosen = 0
        attempts = 0
        while chosen < SATURATION_BLOCKS_PER_GROUP:
            attempts += 1
            tune = extreme_tune(rng)
            current = extreme_samples(rng)
            events = block_events(previous, current, tune, table, control, taps)
            new = events - covered
            if new or attempts % 8 == 0:
                blocks.append((control, tune, current))
                covered |= events
                previous = current
                chosen += 1
    return blocks, covered


# Output files

def expected_lines(blocks, table, taps):
    lines = []
    previous = [0] * m.BLOCK
    for control, tune, current in blocks:
        outputs = m.correct_block(previous, current, tune, table, control >> 1, control & 1, taps)
        line = "{:x}{:x}_{:04x}_{:048x}_{:056x}".format(
            taps, control, tune, m.pack(current, 12), m.pack(outputs, 14))
        lines.append(line)
        previous = current
    return lines


def write_file(folder, name, description, lines, end_marker=False):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(f"// {description}\n")
        handle.write(f"// Generated by {COMMAND}, do not edit\n")
        for line in lines:
            handle.write(line + "\n")
        if end_marker:
            handle.write("// End marker, so that the testbench can tell a cut file\n")
            handle.write("f" * VECTOR_DIGITS + "\n")
    print(f"gen_vectors: wrote {name} ({len(lines)} lines, {os.path.getsize(path)} bytes)", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, help="taps per branch (default: TAPS of rtl/lin_pkg.sv)")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--out", default=OUTPUT_DIR, help="output folder (default: tests/cases)")
    arguments = parser.parse_args()
    taps = arguments.taps or package_taps()
    if taps not in (3, 4):
        sys.exit(f"gen_vectors: TAPS {taps} is not 3 or 4")
    print(f"gen_vectors: TAPS {taps}, seed {arguments.seed}", flush=True)
    rng = random.Random(arguments.seed)

    table = build_table(rng)
    table_lines = [f"{table[sram][address]:032x}" for sram in range(m.SRAMS) for address in range(m.TABLE_WORDS)]
    write_file(arguments.out, "table.hex", "Coefficient table, line 256*sram+address, one 128-bit SRAM word a line", table_lines)

    sweep = sweep_stimulus(rng)
    write_file(arguments.out, "sweep.hex", f"Sweep blocks, fields taps control _ tune _ samples _ expected, TAPS {taps}",
               expected_lines(sweep, table, taps), end_marker=True)

    saturation, covered = saturation_stimulus(rng, table, taps)
    missing = sorted(REQUIRED_EVENTS - covered)
    for event in sorted(REQUIRED_EVENTS):
        print(f"gen_vectors: saturation {'hit ' if event in covered else 'MISS'} {event}", flush=True)
    if missing:
        sys.exit(f"gen_vectors: saturation stimulus misses {len(missing)} events")
    write_file(arguments.out, "saturation.hex", f"Saturation blocks, fields taps control _ tune _ samples _ expected, TAPS {taps}",
               expected_lines(saturation, table, taps), end_marker=True)


if __name__ == "__main__":
    main()
