#!/usr/bin/env python3
"""Writes FP32 add and multiply vectors, checked against the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import fp32  # noqa: E402

SIGN = 0x80000000
MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
ONE = 0x3F800000

SPECIALS = [
    0x00000000, 0x80000000,              # zeros
    0x00000001, 0x807FFFFF, 0x00400000,  # subnormals
    0x7F800000, 0xFF800000,              # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF,  # NaNs
    MIN_NORMAL, MIN_NORMAL | SIGN, MIN_NORMAL + 1, 0x00FFFFFF,
    MAX_NORMAL, MAX_NORMAL | SIGN, 0x7F000000,
    ONE, ONE | SIGN, 0x3F800001, 0x3F7FFFFF, 0x40000000,
]


def pack(sign, exponent, mantissa):
    return (sign << 31) | (exponent << 23) | mantissa


def random_bits(rng):
    return rng.getrandbits(32)


def random_normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def sparse_mantissa(rng):
    # few set bits make exact ties and long carries likely
    mantissa = 0
    for _ in range(rng.randint(0, 3)):
        mantissa |= 1 << rng.randint(0, 22)
    if rng.random() < 0.3:
        mantissa = (1 << 23) - 1 - mantissa
    return mantissa


def add_operands(rng):
    kind = rng.randrange(10)
    if kind == 0:
        return random_bits(rng), random_bits(rng)
    if kind == 1:
        return random_normal(rng), random_normal(rng)
    a = random_normal(rng, 1, 254)
    exponent_a = (a >> 23) & 0xFF
    if kind == 2:
        # every alignment distance, sticky bits included
        exponent_b = max(1, exponent_a - rng.randint(0, 30))
        return a, pack(rng.getrandbits(1), exponent_b, rng.getrandbits(23))
    if kind == 3:
        # cancellation: equal or neighbouring exponents, close mantissas
        exponent_b = min(254, max(1, exponent_a + rng.randint(-1, 1)))
        mantissa_b = (a + rng.randint(-64, 64)) & 0x7FFFFF
        return a, pack(((a >> 31) ^ 1) if rng.random() < 0.8 else (a >> 31), exponent_b, mantissa_b)
    if kind == 4:
        # rounding ties and near ties
        exponent_b = max(1, exponent_a - rng.randint(22, 26))
        return a, pack(rng.getrandbits(1), exponent_b, sparse_mantissa(rng))
    if kind == 5:
        # results around 2^-126
        return random_normal(rng, 1, 3), random_normal(rng, 1, 3)
    if kind == 6:
        # results around 2^128
        return random_normal(rng, 252, 254), random_normal(rng, 240, 254)
    if kind == 7:
        return rng.choice(SPECIALS), random_bits(rng) if rng.random() < 0.5 else random_normal(rng)
    if kind == 8:
        return a, a ^ SIGN if rng.random() < 0.5 else a
    return pack(rng.getrandbits(1), exponent_a, sparse_mantissa(rng)), \
        pack(rng.getrandbits(1), max(1, exponent_a - rng.randint(0, 26)), sparse_mantissa(rng))


def near_quotient(target, a):
    """Bit pattern of a value near target / a (both positive finite floats)."""
    return fp32.to_bits(target / fp32.to_float(a)) & 0x7FFFFFFF


def mul_operands(rng):
    kind = rng.randrange(9)
    if kind == 0:
        return random_bits(rng), random_bits(rng)
    if kind == 1:
        return random_normal(rng), random_normal(rng)
    if kind in (2, 3):
        # products straddling 2^-126 or 2^128, a few ulps either side
        a = random_normal(rng, 100, 154) & 0x7FFFFFFF
        target = 2.0 ** -126 if kind == 2 else 2.0 ** 127 * 1.9999999
        b = near_quotient(target, a) + rng.randint(-3, 3)
        if not 0 < (b >> 23) < 255:
            b = random_normal(rng)
        return a | (rng.getrandbits(1) << 31), b | (rng.getrandbits(1) << 31)
    if kind == 4:
        # a mantissa with few bits gives exact ties
        return pack(rng.getrandbits(1), rng.randint(100, 154), sparse_mantissa(rng)), random_normal(rng, 60, 190)
    if kind == 5:
        return random_normal(rng, 1, 80), random_normal(rng, 1, 130)
    if kind == 6:
        return random_normal(rng, 170, 254), random_normal(rng, 100, 254)
    if kind == 7:
        return rng.choice(SPECIALS), rng.choice(SPECIALS) if rng.random() < 0.3 else random_bits(rng)
    return pack(rng.getrandbits(1), rng.randint(60, 190), rng.getrandbits(23) | 0x7FFF00), random_normal(rng, 60, 190)


def directed_add():
    pairs = [(x, y) for x in SPECIALS for y in SPECIALS]
    pairs += [
        (ONE, 0x33800000), (0x3F800001, 0x33800000),      # ties to even at 1.0
        (MAX_NORMAL, 0x73000000), (MAX_NORMAL, 0x72FFFFFF),  # overflow by rounding, and not
        (MAX_NORMAL, MAX_NORMAL), (MAX_NORMAL | SIGN, 0xF3000000),
        (0x00C00000, MIN_NORMAL | SIGN), (MIN_NORMAL, 0x80800001),  # below 2^-126 after cancellation
        (0x01000000, 0x80800000), (0x01000001, 0x80800001),  # exactly 2^-126 and just above
        (ONE, 0xBF7FFFFF), (0x3F800001, ONE | SIGN), (0x4B000000, 0xCAFFFFFF),
    ]
    return pairs


def directed_mul():
    pairs = [(x, y) for x in SPECIALS for y in SPECIALS]
    pairs += [
        (0x3F7FFFFF, MIN_NORMAL), (0x3FFFFFFF, 0x00400001 | MIN_NORMAL),
        (0x3F000000, MIN_NORMAL), (0x3F000000, 0x00800001),
        (0x3FFFFFFF, 0x3FFFFFFF), (0x3FC00000, 0x3F800001), (0x3FC00000, 0x3F800003),
        (0x7F000000, 0x40000000), (0x7F7FFFFF, 0x3F800001), (0x5F800000, 0x5F800000),
        (0x1F800000, 0x1F800000), (0x20000000, 0x1F800000),
    ]
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--count", type=int, default=200000, help="random vectors per unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit, to see the bench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    for unit, function, directed, operands in (
        ("add", fp32.add, directed_add(), add_operands),
        ("mul", fp32.mul, directed_mul(), mul_operands),
    ):
        pairs = directed + [operands(rng) for _ in range(args.count)]
        lines = []
        for a, b in pairs:
            a &= 0xFFFFFFFF
            b &= 0xFFFFFFFF
            lines.append([a, b, function(a, b)])
        if args.corrupt:
            lines[len(lines) // 2][2] ^= 1
        path = os.path.join(args.out, unit + ".hex")
        with open(path, "w") as handle:
            for a, b, result in lines:
                handle.write(f"{a:08x} {b:08x} {result:08x}\n")
        print(f"{path}: {len(lines)} vectors")


if __name__ == "__main__":
    main()
