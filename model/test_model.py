"""Checks of the FP32 rules and of the tile model. Runs under pytest or as a script."""

import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32
from lomami_model import (
    ERROR_LEFTOVER,
    ERROR_OVERFLOW,
    ERROR_RESERVED_KIND,
    ERROR_UNDERFLOW,
    KIND_BACKWARD,
    KIND_FORWARD,
    KIND_OFFDIAG,
    KIND_RESERVED,
    Beat,
    LomamiTile,
    descriptor,
    pack_values,
)
from matrix_stream import (
    array_to_words,
    colour_segments,
    encode_pass,
    plain_segments,
    random_block_matrix,
    symmetric_gauss_seidel,
    words_to_array,
)

ONE = 0x3F800000
TWO = 0x40000000
HALF = 0x3F000000
NEGATIVE_ZERO = 0x80000000
INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
SMALLEST_NORMAL = 0x00800000
LARGEST = 0x7F7FFFFF
SUBNORMAL = 0x00000001


def bits(value):
    return fp32.to_bits(value)


# FP32 rules

def test_round_to_nearest_even():
    ulp = 2.0 ** -23
    assert fp32.add(ONE, bits(ulp / 2)) == ONE
    assert fp32.add(bits(1 + ulp), bits(ulp / 2)) == bits(1 + 2 * ulp)
    assert fp32.add(ONE, bits(ulp * 0.75)) == bits(1 + ulp)
    assert fp32.mul(bits(1 + ulp), bits(1 + ulp)) == bits(1 + 2 * ulp)


def test_subnormal_inputs_are_zero():
    assert fp32.add(SUBNORMAL, SUBNORMAL) == 0
    assert fp32.add(SUBNORMAL | NEGATIVE_ZERO, SUBNORMAL | NEGATIVE_ZERO) == NEGATIVE_ZERO
    assert fp32.add(SUBNORMAL, SUBNORMAL | NEGATIVE_ZERO) == 0
    assert fp32.add(ONE, 0x007FFFFF) == ONE
    assert fp32.mul(0x007FFFFF, 0x7E800000) == 0
    assert fp32.mul(0x807FFFFF, ONE) == NEGATIVE_ZERO
    assert fp32.mul(SUBNORMAL, INFINITY) == fp32.QNAN


def test_tiny_results_flush_with_sign():
    small = bits(2.0 ** -70)
    assert fp32.mul(small, small) == 0
    assert fp32.mul(small | NEGATIVE_ZERO, small) == NEGATIVE_ZERO
    assert fp32.sub(bits(1.5 * 2.0 ** -126), SMALLEST_NORMAL) == 0
    assert fp32.sub(SMALLEST_NORMAL, bits(1.5 * 2.0 ** -126)) == NEGATIVE_ZERO


def test_rounding_without_lower_exponent_limit():
    # 2^-126 - 2^-150 is exact in 24 bits, so it flushes where IEEE would round to 2^-126
    assert fp32.mul(0x3F7FFFFF, SMALLEST_NORMAL) == 0
    assert fp32.mul(0xBF7FFFFF, SMALLEST_NORMAL) == NEGATIVE_ZERO

    # 2^-126 * (1 - 2^-46) rounds up to the smallest normal before the range check
    assert fp32.mul(0x3F7FFFFE, 0x00800001) == SMALLEST_NORMAL


def test_overflow_to_infinity():
    assert fp32.add(LARGEST, LARGEST) == INFINITY
    assert fp32.add(LARGEST | NEGATIVE_ZERO, LARGEST | NEGATIVE_ZERO) == NEGATIVE_INFINITY
    assert fp32.add(LARGEST, bits(2.0 ** 103)) == INFINITY
    assert fp32.add(LARGEST, bits(2.0 ** 102)) == LARGEST
    assert fp32.mul(bits(2.0 ** 64), bits(-(2.0 ** 64))) == NEGATIVE_INFINITY


def test_zero_signs():
    assert fp32.add(ONE, ONE | NEGATIVE_ZERO) == 0
    assert fp32.sub(ONE, ONE) == 0
    assert fp32.add(0, NEGATIVE_ZERO) == 0
    assert fp32.add(NEGATIVE_ZERO, NEGATIVE_ZERO) == NEGATIVE_ZERO
    assert fp32.sub(NEGATIVE_ZERO, 0) == NEGATIVE_ZERO
    assert fp32.add(NEGATIVE_ZERO, ONE) == ONE
    assert fp32.mul(NEGATIVE_ZERO, ONE) == NEGATIVE_ZERO
    assert fp32.mul(NEGATIVE_ZERO, ONE | NEGATIVE_ZERO) == 0
    assert fp32.mul(0, ONE | NEGATIVE_ZERO) == NEGATIVE_ZERO


def test_nan_and_infinity():
    for nan in (0x7F800001, 0xFFC00000, 0x7FFFFFFF, fp32.QNAN):
        assert fp32.add(nan, ONE) == fp32.QNAN
        assert fp32.add(INFINITY, nan) == fp32.QNAN
        assert fp32.mul(nan, 0) == fp32.QNAN
        assert fp32.sub(ONE, nan) == fp32.QNAN
    assert fp32.add(INFINITY, NEGATIVE_INFINITY) == fp32.QNAN
    assert fp32.sub(INFINITY, INFINITY) == fp32.QNAN
    assert fp32.add(INFINITY, INFINITY) == INFINITY
    assert fp32.add(NEGATIVE_INFINITY, LARGEST) == NEGATIVE_INFINITY
    assert fp32.sub(ONE, INFINITY) == NEGATIVE_INFINITY
    assert fp32.mul(INFINITY, 0) == fp32.QNAN
    assert fp32.mul(NEGATIVE_ZERO, NEGATIVE_INFINITY) == fp32.QNAN
    assert fp32.mul(INFINITY, ONE | NEGATIVE_ZERO) == NEGATIVE_INFINITY
    assert fp32.mul(NEGATIVE_INFINITY, NEGATIVE_INFINITY) == INFINITY
    assert fp32.mul(INFINITY, SMALLEST_NORMAL) == INFINITY


def _random_pattern(generator):
    if generator.random() < 0.7:
        exponent = generator.randint(1, 254)
    else:
        exponent = generator.randint(100, 154)
    return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)


def _float_mismatches(add, sub, mul, count=20000, seed=7):
    generator = random.Random(seed)
    compared = mismatches = 0
    with np.errstate(all="ignore"):
        for _ in range(count):
            a = _random_pattern(generator)
            b = _random_pattern(generator)
            if generator.random() < 0.3:
                b = (b & 0x807FFFFF) | (a & 0x7F800000)
            left = np.uint32(a).view(np.float32)
            right = np.uint32(b).view(np.float32)
            for operation, reference in ((add, left + right), (sub, left - right), (mul, left * right)):
                expected = int(np.float32(reference).view(np.uint32))

                # subnormal results follow other rules
                if expected & 0x7F800000 == 0 and expected & 0x7FFFFF:
                    continue
                compared += 1
                mismatches += operation(a, b) != expected
    return compared, mismatches


def test_against_float_where_rules_agree():
    compared, mismatches = _float_mismatches(fp32.add, fp32.sub, fp32.mul)
    assert compared > 50000 and mismatches == 0


def test_float_comparison_sees_a_lost_bit():
    def truncating_mul(a, b):
        return fp32.mul(a, b) & ~1

    _, mismatches = _float_mismatches(fp32.add, fp32.sub, truncating_mul, count=2000)
    assert mismatches > 500


# stream format

def test_descriptor_fields():
    desc = descriptor(KIND_OFFDIAG, 1023, 5, row_end=True)
    assert desc == (1 << 2) | (1023 << 16) | (5 << 32)
    beat = Beat(descriptor(KIND_BACKWARD, 7, seg_end=True, pass_end=True, no_sum=True), 0)
    assert (beat.kind, beat.row, beat.col) == (KIND_BACKWARD, 7, 7)
    assert beat.seg_end and beat.pass_end and beat.no_sum and not beat.row_end
    assert len(beat.hex()) == 144


def test_block_layout():
    values = list(range(16))
    beat = Beat.block(0, values)
    assert beat.element(2, 3) == 11
    assert (beat.data >> 128 * 2) & 0xFFFFFFFF == 8
    assert Beat.block(0, [values[4 * r:4 * r + 4] for r in range(4)]) == beat


def test_vector_wrap():
    tile = LomamiTile()
    words = [pack_values((n, n + 1, n + 2, n + 3)) for n in range(8)]
    tile.load(1020, words)
    assert tile.x[1023] == (3, 4, 5, 6)
    assert tile.x[0] == (4, 5, 6, 7)
    assert tile.store(1020, 8) == words
    assert tile.store(1020, 8, "b") == [0] * 8


# lanes and reduction

def _offdiag(row, col, value, row_end=False):
    return Beat.block(descriptor(KIND_OFFDIAG, row, col, row_end=row_end), [value] * 16)


def _diagonal(row, kind=KIND_FORWARD, no_sum=False, seg_end=True, pass_end=False, recip=ONE):
    elements = [[recip if r == c else 0 for c in range(4)] for r in range(4)]
    desc = descriptor(kind, row, seg_end=seg_end, pass_end=pass_end, no_sum=no_sum)
    return Beat.block(desc, elements)


def test_lane_dealing_continues_across_rows():
    tile = LomamiTile()
    tile.x[9] = (ONE,) * 4
    tile.run([_offdiag(1, 9, ONE), _offdiag(1, 9, ONE), _offdiag(1, 9, ONE, row_end=True)])
    assert tile.lane_pointer == 3
    tile.step(_offdiag(2, 9, TWO))
    assert tile.lane_values[3] == (bits(8.0),) * 4
    assert tile.lane_values[0] is None


def test_lane_running_value_and_fixed_order():
    # lane 0 gets 2^22 and later -2^22, so the 0.25 of lane 1 survives; a running sum in
    # stream order would lose it to rounding
    tile = LomamiTile()
    tile.x[3] = (ONE, 0, 0, 0)
    big = bits(2.0 ** 22)
    tile.run([
        _offdiag(0, 3, big),
        _offdiag(0, 3, bits(0.25)),
        _offdiag(0, 3, 0),
        _offdiag(0, 3, 0),
        _offdiag(0, 3, big | NEGATIVE_ZERO, row_end=True),
    ])
    assert tile.stack == [(bits(0.25),) * 4]


def test_absent_lanes_pass_through():
    # a lone negative zero survives, where adding +0 would give +0
    tile = LomamiTile()
    tile.x[4] = (0, 0, 0, 0)
    tile.step(_offdiag(0, 4, ONE | NEGATIVE_ZERO, row_end=True))
    assert tile.stack == [(NEGATIVE_ZERO,) * 4]
    tile.step(_offdiag(1, 4, ONE | NEGATIVE_ZERO))
    tile.step(_offdiag(1, 4, ONE, row_end=True))
    assert tile.stack[-1] == (0,) * 4


def test_tree_and_reduction_order():
    # 1 + 2^24 ties to 2^24, so only the paired order keeps the 1
    big = bits(2.0 ** 24)
    terms = [ONE, big, ONE, big | NEGATIVE_ZERO]
    tile = LomamiTile()
    tile.x[6] = (ONE,) * 4
    tile.step(Beat.block(descriptor(KIND_OFFDIAG, 0, 6, row_end=True), terms * 4))
    assert tile.stack == [(ONE,) * 4]

    tile.x[7] = (ONE, 0, 0, 0)
    for k, term in enumerate(terms):
        tile.step(Beat.block(descriptor(KIND_OFFDIAG, 1, 7, row_end=k == 3), [term, 0, 0, 0] * 4))
    assert tile.stack[-1] == (ONE,) * 4


def test_pass_end_restarts_dealing():
    tile = LomamiTile()
    tile.run([_offdiag(0, 1, ONE, row_end=True), _diagonal(0, pass_end=True)])
    assert tile.lane_pointer == 0
    tile.run([_offdiag(0, 1, ONE, row_end=True), Beat(descriptor(KIND_RESERVED, 0, pass_end=True), 0)])
    assert tile.lane_pointer == 0
    assert tile.passes == 2


def test_diagonal_solve_order():
    # lower bidiagonal: forward sees the new x of the row above, backward the old one
    tile = LomamiTile()
    tile.b[2] = (ONE, ONE, ONE, ONE)
    elements = [[ONE if r == c else (ONE if r == c + 1 else 0) for c in range(4)] for r in range(4)]
    tile.step(Beat.block(descriptor(KIND_FORWARD, 2, seg_end=True, no_sum=True), elements))
    assert tile.x[2] == (ONE, 0, ONE, 0)

    tile.x[2] = (0, 0, 0, 0)
    reversed_elements = [row[::-1] for row in elements[::-1]]
    tile.step(Beat.block(descriptor(KIND_BACKWARD, 2, seg_end=True, no_sum=True), reversed_elements))
    assert tile.x[2] == (ONE,) * 4


def _solve_as_written(elements, b_word, s_word, x_word):
    x_new = list(x_word)
    for p in range(4):
        value = fp32.sub(b_word[p], s_word[p])
        for c in range(p + 1, 4):
            value = fp32.sub(value, fp32.mul(elements[p][c], x_new[c]))
        for c in range(0, p - 1):
            value = fp32.sub(value, fp32.mul(elements[p][c], x_new[c]))
        if p > 0:
            value = fp32.sub(value, fp32.mul(elements[p][p - 1], x_new[p - 1]))
        x_new[p] = fp32.mul(value, elements[p][p])
    return x_new


def test_diagonal_solve_is_bit_exact():
    generator = random.Random(5)

    def value():
        return bits(generator.uniform(-1, 1) * 2.0 ** generator.randint(-12, 12))

    for _ in range(300):
        elements = [[value() for _ in range(4)] for _ in range(4)]
        b_word, s_word, x_word = ([value() for _ in range(4)] for _ in range(3))
        tile = LomamiTile()
        tile.b[9] = tuple(b_word)
        tile.x[9] = tuple(x_word)
        tile.stack.append(tuple(s_word))
        tile.step(Beat.block(descriptor(KIND_FORWARD, 9, seg_end=True), elements))
        assert list(tile.x[9]) == _solve_as_written(elements, b_word, s_word, x_word)

        # backward: the block as carried, the vectors reversed at both edges
        tile.x[9] = tuple(x_word)
        tile.stack.append(tuple(s_word))
        tile.step(Beat.block(descriptor(KIND_BACKWARD, 9, seg_end=True), elements))
        expected = _solve_as_written(elements, b_word[::-1], s_word[::-1], x_word[::-1])
        assert list(tile.x[9]) == expected[::-1]


# errors

def test_overflow_drops_the_sum():
    tile = LomamiTile()
    tile.x[1] = (ONE,) * 4
    for i in range(257):
        tile.step(_offdiag(i, 1, bits(float(i)), row_end=True))
    assert tile.error == ERROR_OVERFLOW
    assert len(tile.stack) == 256 and tile.stack[-1] == (bits(4.0 * 255),) * 4


def test_underflow_uses_zero():
    tile = LomamiTile()
    tile.b[5] = (ONE,) * 4
    tile.step(_diagonal(5, recip=HALF))
    assert tile.error == ERROR_UNDERFLOW
    assert tile.x[5] == (HALF,) * 4


def test_no_sum_does_not_pop():
    tile = LomamiTile()
    tile.x[1] = (ONE,) * 4
    tile.run([_offdiag(3, 1, ONE, row_end=True), _diagonal(5, no_sum=True, seg_end=False), _diagonal(3)])
    assert tile.error == 0
    assert tile.x[3] == (bits(-4.0),) * 4


def test_reserved_kind_is_ignored():
    tile = LomamiTile()
    tile.x[1] = (ONE,) * 4
    tile.step(_offdiag(3, 1, ONE))
    tile.step(Beat.block(descriptor(KIND_RESERVED, 3, 1, row_end=True, seg_end=True), [ONE] * 16))
    assert tile.error == ERROR_RESERVED_KIND
    assert tile.lane_pointer == 1 and tile.stack == [] and tile.perf_offdiag == 1 and tile.perf_diag == 0
    tile.step(_offdiag(3, 1, ONE, row_end=True))
    assert tile.stack == [(bits(8.0),) * 4]


def test_leftover_empties_the_stack():
    tile = LomamiTile()
    tile.x[1] = (ONE,) * 4
    tile.run([_offdiag(3, 1, ONE, row_end=True), _offdiag(4, 1, ONE, row_end=True), _diagonal(4)])
    assert tile.error == 0 and len(tile.stack) == 1
    tile.step(_offdiag(6, 1, TWO, row_end=True))
    assert tile.error == ERROR_LEFTOVER
    assert tile.stack == [(bits(8.0),) * 4]
    tile.clear_error(ERROR_LEFTOVER)
    assert tile.read_register(0x003) == 0


def test_status_and_vector_commands_wait_for_idle():
    tile = LomamiTile()
    assert tile.read_register(0x002) == 0b11
    tile.x[1] = (ONE,) * 4
    tile.step(_offdiag(3, 1, ONE, row_end=True))
    assert tile.read_register(0x002) == 1 << 16
    try:
        tile.store(0, 4)
    except RuntimeError:
        pass
    else:
        raise AssertionError("store started with a sum on the stack")
    tile.step(_diagonal(3, pass_end=True))
    assert tile.read_register(0x002) == 0b11
    assert tile.read_register(0x008) == 1 and tile.read_register(0x009) == 1
    assert len(tile.store(0, 4)) == 4


def test_mults_does_not_change_results():
    assert LomamiTile(mults=2).read_register(0) == 0x4C530002
    assert LomamiTile().read_register(0) == 0x4C530004
    for bad in (1, 3, 8):
        try:
            LomamiTile(mults=bad)
        except ValueError:
            continue
        raise AssertionError(f"MULTS {bad} accepted")


# symmetric Gauss-Seidel against float64

def _smoother(matrix, forward_segments, backward_segments, mults=4):
    rows = matrix.rows
    values = np.random.default_rng(rows)
    b = values.uniform(-1, 1, 4 * rows).astype(np.float32).astype(np.float64)
    x = values.uniform(-1, 1, 4 * rows).astype(np.float32).astype(np.float64)

    tile = LomamiTile(mults=mults)
    for i, word in enumerate(array_to_words(b)):
        tile.b[i] = word
    for i, word in enumerate(array_to_words(x)):
        tile.x[i] = word
    tile.run(encode_pass(matrix, forward_segments))
    tile.run(encode_pass(matrix, backward_segments, backward=True))

    order = [i for segment in forward_segments for i in segment]
    reference = symmetric_gauss_seidel(matrix, b, x, order)
    return tile, words_to_array(tile.x, rows), reference


def _close(result, reference):
    return np.max(np.abs(result - reference)) <= 1e-5 * max(1.0, np.max(np.abs(reference)))


def test_plain_sweep_matches_float64():
    matrix = random_block_matrix(24, seed=11, blocks_per_row=(0, 5))
    order = list(range(24))
    tile, result, reference = _smoother(matrix, plain_segments(order), plain_segments(order[::-1]))
    assert tile.error == 0 and tile.passes == 2 and tile.segments == 48
    assert _close(result, reference)


def test_multicolour_matches_float64():
    def colour(i):
        return i % 3

    rows = 48
    matrix = random_block_matrix(rows, seed=12, blocks_per_row=(1, 6), colour=colour, empty_rows={5, 17})
    forward = colour_segments(range(rows), colour, limit=7)
    backward = [segment[::-1] for segment in forward[::-1]]
    tile, result, reference = _smoother(matrix, forward, backward)
    assert tile.error == 0 and tile.segments == 2 * len(forward)
    assert _close(result, reference)

    _, result_two, _ = _smoother(matrix, forward, backward, mults=2)
    assert np.array_equal(result, result_two)


def test_comparison_sees_a_wrong_stream():
    # rows of one segment that depend on each other are no longer Gauss-Seidel
    matrix = random_block_matrix(16, seed=13, blocks_per_row=(2, 4))
    order = list(range(16))
    _, result, reference = _smoother(matrix, [order], [order[::-1]])
    assert not _close(result, reference)


def _run_as_script():
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_") and callable(test)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
        except Exception as exception:
            failed += 1
            print(f"FAIL {name}: {exception!r}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    sys.exit(0 if _run_as_script() else 1)
