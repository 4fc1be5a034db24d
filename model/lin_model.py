"""Linearizer reference model"""

BLOCK = 16
BRANCHES = 4
COEFFICIENTS = 16
SRAMS = 3
TABLE_WORDS = 256
SRAM_WIDTH = 128


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Table word and tuning word fields

def table_address(tune):
    return (tune >> 8) & 0xFF


def fraction(tune):
    return tune & 0xFF


def table_word(table, address):
    """Join the three SRAM words of one address into the 384-bit table word."""
    word = 0
    for sram in range(SRAMS):
        word |= table[sram][address] << (SRAM_WIDTH * sram)
    return word


def coefficient_fields(word, index):
    field = (word >> (24 * index)) & 0xFFFFFF
    intercept = to_signed(field, 12)
    slope = to_signed(field >> 12, 12)
    return intercept, slope


# Arithmetic steps

def interpolate(intercept, slope, u):
    return saturate((intercept * 256 + slope * u + 128) >> 8, 12)


def filter_output(coefficients, samples):
    total = sum(c * x for c, x in zip(coefficients, samples))
    return saturate((total + (1 << 9)) >> 10, 14)


def square(f):
    return saturate((f * f + (1 << 10)) >> 11, 14)


def cube(q, f):
    return saturate((q * f + (1 << 10)) >> 11, 14)


def signed_square(q, sign):
    return saturate(-q, 14) if sign else q


def output_sum(x, branch_outputs):
    return saturate(x + sum(branch_outputs), 14)


# Block level

def coefficients(word, u):
    return [interpolate(*coefficient_fields(word, k), u) for k in range(COEFFICIENTS)]


def window(previous, current, phase, taps):
    """Samples x[n], x[n-1], ... of one phase; negative phases come from the previous block."""
    joined = list(previous) + list(current)
    return [joined[BLOCK + phase - j] for j in range(taps)]


def correct_sample(window_samples, coefs, signs, taps):
    outputs = []
    for branch in range(BRANCHES):
        f = filter_output(coefs[4 * branch:4 * branch + taps], window_samples)
        q = square(f)
        if branch < 2:
            outputs.append(signed_square(q, (signs >> branch) & 1))
        else:
            outputs.append(cube(q, f))
    return output_sum(window_samples[0], outputs)


def correct_block(previous, current, tune, table, signs, bypass, taps=4):
    """Return the 16 outputs of one block.

    previous and current are lists of 16 signed samples (phase 0 oldest),
    previous is all zeros for the first block after a core reset.
    table is a list of three lists of 256 SRAM words (128-bit integers).
    signs has the sign of branch 0 in bit 0 and of branch 1 in bit 1.
    """
    if bypass:
        return list(current)
    coefs = coefficients(table_word(table, table_address(tune)), fraction(tune))
    return [correct_sample(window(previous, current, phase, taps), coefs, signs, taps)
            for phase in range(BLOCK)]


# Bus packing, phase 0 in the low bits

def pack(values, width):
    bus = 0
    for index, value in enumerate(values):
        bus |= to_unsigned(value, width) << (width * index)
    return bus


def unpack(bus, width, count=BLOCK):
    return [to_signed(bus >> (width * index), width) for index in range(count)]


def make_field(intercept, slope):
    return (to_unsigned(slope, 12) << 12) | to_unsigned(intercept, 12)


def make_word(fields):
    """Build a 384-bit table word from 16 (intercept, slope) pairs."""
    word = 0
    for index, (intercept, slope) in enumerate(fields):
        word |= make_field(intercept, slope) << (24 * index)
    return word


def split_word(word):
    mask = (1 << SRAM_WIDTH) - 1
    return [(word >> (SRAM_WIDTH * sram)) & mask for sram in range(SRAMS)]
