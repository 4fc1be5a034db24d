"""Reference model self-test"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lin_model as m  # noqa: E402


def test_interpolate_rounding():
    assert m.interpolate(0, 0, 0) == 0
    assert m.interpolate(100, 0, 200) == 100
    assert m.interpolate(0, 1, 127) == 0
    assert m.interpolate(0, 1, 128) == 1
    assert m.interpolate(0, -1, 128) == 0
    assert m.interpolate(0, -1, 129) == -1
    assert m.interpolate(0, 3, 128) == 2
    assert m.interpolate(0, -3, 128) == -1
    assert m.interpolate(-5, 2, 255) == -3


def test_interpolate_saturation():
    assert m.interpolate(2047, 0, 255) == 2047
    assert m.interpolate(2047, 1, 128) == 2047
    assert m.interpolate(2047, 2047, 255) == 2047
    assert m.interpolate(-2048, -1, 128) == -2048
    assert m.interpolate(-2048, -1, 129) == -2048
    assert m.interpolate(-2048, -2048, 255) == -2048
    assert m.interpolate(-2048, 2047, 255) == -9
    assert m.interpolate(2046, 1, 128) == 2047


def test_filter_rounding():
    assert m.filter_output([512], [1]) == 1
    assert m.filter_output([512], [-1]) == 0
    assert m.filter_output([512], [-3]) == -1
    assert m.filter_output([512], [3]) == 2
    assert m.filter_output([1024], [2047]) == 2047
    assert m.filter_output([1024, 1024, 0, 0], [100, -40, 7, 9]) == 60
    assert m.filter_output([-1024, 0, 0], [-2048, 5, 5]) == 2048


def test_filter_saturation():
    assert m.filter_output([-2048] * 4, [-2048] * 4) == 8191
    assert m.filter_output([2047] * 4, [-2048] * 4) == -8192
    assert m.filter_output([2047, 2047, 2047, 1537], [2047, 2047, 3, 1]) == 8191
    assert m.filter_output([2047, 2047, 2047, 1537], [2047, 2047, 3, 0]) == 8190
    assert m.filter_output([-2048, -2048, -2048, -512], [2047, 2047, 2, 1]) == -8192
    assert m.filter_output([-2048, -2048, -2048, -513], [2047, 2047, 2, 1]) == -8192
    assert m.filter_output([-2048, -2048, -2048, -511], [2047, 2047, 2, 1]) == -8192
    assert m.filter_output([-2048, -2048, -2048, 512], [2047, 2047, 2, 1]) == -8191


def test_square():
    assert m.square(0) == 0
    assert m.square(31) == 0
    assert m.square(32) == 1
    assert m.square(-32) == 1
    assert m.square(96) == 5
    assert m.square(4095) == 8188
    assert m.square(4096) == 8191
    assert m.square(-4096) == 8191
    assert m.square(-8192) == 8191
    assert m.square(8191) == 8191


def test_cube():
    assert m.cube(1, 1024) == 1
    assert m.cube(1, -1024) == 0
    assert m.cube(3, -1024) == -1
    assert m.cube(3, 1024) == 2
    assert m.cube(8191, 8191) == 8191
    assert m.cube(8191, -8192) == -8192
    assert m.cube(3616, -4640) == -8192
    assert m.cube(3616, -4641) == -8192
    assert m.cube(3616, 4640) == 8191
    assert m.cube(0, -8192) == 0


def test_signed_square():
    assert m.signed_square(100, 0) == 100
    assert m.signed_square(100, 1) == -100
    assert m.signed_square(8191, 1) == -8191
    assert m.signed_square(0, 1) == 0
    assert m.signed_square(-8192, 1) == 8191


def test_output_sum():
    assert m.output_sum(5, [1, -2, 3, -4]) == 3
    assert m.output_sum(0, [8191, 0, 0, 0]) == 8191
    assert m.output_sum(1, [8191, 0, 0, 0]) == 8191
    assert m.output_sum(-1, [-8192, 0, 0, 0]) == -8192
    assert m.output_sum(2047, [8191, 8191, 8191, 8191]) == 8191
    assert m.output_sum(-2048, [-8191, -8191, -8192, -8192]) == -8192


def test_table_layout():
    fields = [(k - 8, 100 * k - 800) for k in range(16)]
    fields[5] = (-1, -2048)
    word = m.make_word(fields)
    parts = m.split_word(word)
    table = [[0] * 256 for _ in range(3)]
    for sram in range(3):
        table[sram][0x2A] = parts[sram]
    joined = m.table_word(table, 0x2A)
    assert joined == word
    assert m.coefficient_fields(joined, 5) == (-1, -2048)
    assert m.coefficient_fields(joined, 15) == (7, 700)
    assert parts[0] >> 120 == 0xFF
    assert parts[1] & 0xFFFF == 0x800F
    assert m.table_address(0x2A80) == 0x2A
    assert m.fraction(0x2A80) == 0x80


def single_tap_table(index, intercept, slope=0, address=0):
    fields = [(0, 0)] * 16
    fields[index] = (intercept, slope)
    parts = m.split_word(m.make_word(fields))
    table = [[0] * 256 for _ in range(3)]
    for sram in range(3):
        table[sram][address] = parts[sram]
    return table


def test_block_square_branch():
    table = single_tap_table(0, 1024)
    current = [100] + [0] * 15
    plus = m.correct_block([0] * 16, current, 0x0000, table, 0, 0)
    minus = m.correct_block([0] * 16, current, 0x0000, table, 1, 0)
    assert plus[0] == 105
    assert minus[0] == 95
    assert plus[1:] == [0] * 15


def test_block_previous_samples():
    table = single_tap_table(5, 1024)
    previous = [0] * 15 + [-1000]
    current = [10 * p for p in range(16)]
    out = m.correct_block(previous, current, 0x0000, table, 0b10, 0)
    assert out[0] == 0 - 488
    assert out[1] == 10 + 0
    assert out[2] == 20
    assert out[15] == 150 - 10


def test_block_cube_branch():
    table = single_tap_table(8, 1024, address=0x7F)
    current = [1000] * 16
    out = m.correct_block([0] * 16, current, 0x7F00, table, 0, 0)
    assert out == [1238] * 16


def test_block_interpolated():
    table = single_tap_table(12, 0, 1024, address=0xC1)
    current = [-1000] * 16
    out = m.correct_block([0] * 16, current, 0xC180, table, 0, 0)
    assert out == [-1000 - 30] * 16


def test_block_three_taps():
    table = single_tap_table(3, 1024)
    current = [-2048] * 16
    assert m.correct_block([0] * 16, current, 0, table, 0, 0, taps=3) == current
    out = m.correct_block([0] * 16, current, 0, table, 0, 0, taps=4)
    assert out[3:] == [-2048 + 2048] * 13
    assert out[:3] == current[:3]


def test_block_bypass():
    table = single_tap_table(0, 2047)
    current = [-2048, 2047] + [3] * 14
    assert m.correct_block([0] * 16, current, 0, table, 3, 1) == current


def test_pack():
    values = [-8192, 8191, -1, 0] + list(range(12))
    bus = m.pack(values, 14)
    assert bus & 0x3FFF == 0x2000
    assert (bus >> 14) & 0x3FFF == 0x1FFF
    assert (bus >> 28) & 0x3FFF == 0x3FFF
    assert m.unpack(bus, 14) == values


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__} {error}", flush=True)
        else:
            passed += 1
            print(f"pass {test.__name__}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
