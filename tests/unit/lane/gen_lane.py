#!/usr/bin/env python3
"""Writes block streams for one lane and the partial sums it must emit."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import fp32  # noqa: E402

COLUMNS = 1024

SCENARIOS = {
    # block rows, blocks per row for this lane
    "mixed": (300, (1, 8)),
    "short": (300, (1, 1)),
    "long": (12, (10, 40)),
}


def value(rng, special_rate):
    pick = rng.random()
    sign = rng.getrandbits(1) << 31
    if pick < special_rate:
        return rng.choice([0x00000000, 0x80000000, 0x00000001 | sign, 0x7F800000 | sign, 0x7FC00001,
                           0x7F7FFFFF | sign, 0x00800000 | sign])
    if pick < 0.02 + special_rate:
        return sign | (rng.randint(200, 254) << 23) | rng.getrandbits(23)
    return sign | (rng.randint(112, 140) << 23) | rng.getrandbits(23)


def block(rng, x):
    rows = []
    for _ in range(4):
        pick = rng.random()
        if pick < 0.03:
            # products of -0 only: the row sum is -0, which a first block must pass on
            rows.append([0x80000000 ^ (x[c] & 0x80000000) for c in range(4)])
        elif pick < 0.05:
            rows.append([rng.choice([0x00000000, 0x80000000]) for _ in range(4)])
        else:
            rows.append([value(rng, 0.01) for _ in range(4)])
    return rows


def row_sum(row, x):
    p = [fp32.mul(row[c], x[c]) for c in range(4)]
    return fp32.add(fp32.add(p[0], p[1]), fp32.add(p[2], p[3]))


def word(values):
    return "".join(f"{v:08x}" for v in reversed(values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit, to see the bench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # x is shared by every scenario; specials are rare since one poisons many sums
    x = [[value(rng, 0.002) for _ in range(4)] for _ in range(COLUMNS)]

    for name, (row_count, (fewest, most)) in SCENARIOS.items():
        blocks = []
        sums = []
        rows = rng.sample(range(1024), row_count) if row_count <= 1024 else list(range(row_count))
        for block_row in rows:
            count = rng.randint(fewest, most)
            running = None
            for index in range(count):
                column = rng.randrange(COLUMNS)
                matrix = block(rng, x[column])
                close = index == count - 1
                blocks.append((block_row, column, close, matrix))
                totals = [row_sum(matrix[r], x[column]) for r in range(4)]
                if running is None:
                    running = totals
                else:
                    running = [fp32.add(running[r], totals[r]) for r in range(4)]
            sums.append((block_row, running))
        if args.corrupt:
            row, values = sums[len(sums) // 2]
            sums[len(sums) // 2] = (row, [values[0] ^ 1] + values[1:])

        path = os.path.join(args.out, name + ".hex")
        with open(path, "w") as handle:
            handle.write(f"{len(blocks)} {len(sums)}\n")
            for column in range(COLUMNS):
                handle.write(word(x[column]) + "\n")
            for block_row, column, close, matrix in blocks:
                handle.write(f"{block_row:x} {column:x} {int(close)}")
                for r in range(4):
                    handle.write(" " + word(matrix[r]))
                handle.write("\n")
            for block_row, values in sums:
                handle.write(f"{block_row:x} {word(values)}\n")
        print(f"{path}: {len(blocks)} blocks, {len(sums)} partial sums")


if __name__ == "__main__":
    main()
