"""FP32 arithmetic of the tile on 32-bit patterns, with flush to zero and one quiet NaN."""

import struct

SIGN = 0x80000000
QNAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000

MANTISSA_BITS = 23
PRECISION = 24
EXPONENT_BIAS = 127
EXPONENT_MIN = -126
EXPONENT_MAX = 127


def _fields(a):
    return a >> 31, (a >> 23) & 0xFF, a & 0x7FFFFF


def is_nan(a):
    _, exponent, mantissa = _fields(a)
    return exponent == 0xFF and mantissa != 0


def is_infinity(a):
    _, exponent, mantissa = _fields(a)
    return exponent == 0xFF and mantissa == 0


def is_zero(a):
    """True for zeros and for subnormals, which the tile reads as zero."""
    return (a >> 23) & 0xFF == 0


def _significand(a):
    # value = significand * 2**exponent for a normal input
    _, exponent, mantissa = _fields(a)
    return (1 << MANTISSA_BITS) | mantissa, exponent - EXPONENT_BIAS - MANTISSA_BITS


def _round(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent (magnitude > 0) to FP32 bits."""
    length = magnitude.bit_length()

    # nearest even, no lower exponent limit
    if length > PRECISION:
        shift = length - PRECISION
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> PRECISION:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = magnitude << (PRECISION - length)
        exponent -= PRECISION - length

    # range of the rounded value
    leading = exponent + MANTISSA_BITS
    if leading < EXPONENT_MIN:
        return sign << 31
    if leading > EXPONENT_MAX:
        return (sign << 31) | POSITIVE_INFINITY
    biased = leading + EXPONENT_BIAS
    return (sign << 31) | (biased << MANTISSA_BITS) | (kept & 0x7FFFFF)


def add(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    sign_a = a >> 31
    sign_b = b >> 31

    if is_nan(a) or is_nan(b):
        return QNAN

    if is_infinity(a) and is_infinity(b):
        return a if sign_a == sign_b else QNAN
    if is_infinity(a):
        return a
    if is_infinity(b):
        return b

    if is_zero(a) and is_zero(b):
        return (sign_a & sign_b) << 31
    if is_zero(b):
        return a
    if is_zero(a):
        return b

    # exact sum on a common exponent
    significand_a, exponent_a = _significand(a)
    significand_b, exponent_b = _significand(b)
    exponent = min(exponent_a, exponent_b)
    value_a = significand_a << (exponent_a - exponent)
    value_b = significand_b << (exponent_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)

    if total == 0:
        return 0
    return _round(1 if total < 0 else 0, abs(total), exponent)


def sub(a, b):
    return add(a, (b & 0xFFFFFFFF) ^ SIGN)


def mul(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    sign = (a ^ b) >> 31

    if is_nan(a) or is_nan(b):
        return QNAN

    if is_infinity(a) or is_infinity(b):
        if is_zero(a) or is_zero(b):
            return QNAN
        return (sign << 31) | POSITIVE_INFINITY

    if is_zero(a) or is_zero(b):
        return sign << 31

    significand_a, exponent_a = _significand(a)
    significand_b, exponent_b = _significand(b)
    return _round(sign, significand_a * significand_b, exponent_a + exponent_b)


def to_bits(value):
    """Nearest FP32 pattern of a Python float (IEEE rounding, subnormals kept)."""
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return POSITIVE_INFINITY | (SIGN if value < 0 else 0)


def to_float(a):
    return struct.unpack("<f", struct.pack("<I", a & 0xFFFFFFFF))[0]
