#!/usr/bin/env python3
"""Writes the pass-boundary testbench's streams and expected results from the tile model."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import fp32
from lomami_model import (
    KIND_BACKWARD,
    KIND_FORWARD,
    KIND_OFFDIAG,
    Beat,
    LomamiTile,
    descriptor,
    pack_values,
)
from matrix_stream import diagonal_elements, offdiag_elements, round_fp32

ROWS = 16

# vector commands of the race, in the bench's order
VARIANTS = [
    ("load", "x", KIND_FORWARD),
    ("store", "x", KIND_BACKWARD),
    ("load", "b", KIND_BACKWARD),
    ("store", "b", KIND_FORWARD),
]
# block first, transfer first, START ignored
ORDERS = [("block", "transfer"), ("transfer", "block"), ("block",)]
RACE_ROW = 4
RACE_BASE = 4
RACE_COUNT = 4
FIRST_PASS_ROW = 1
LAST_PASS_ROW = 2

OPEN_ROW = 5
OPEN_COLUMNS = [8, 1, 14, 3, 10, 7, 12]
CLOSED_ROW = 9
CLOSED_COLUMNS = [2, 11]
NEXT_ROW = 6
NEXT_COLUMN = 13
OPEN_SLOTS = 12


def random_words(generator, count):
    values = generator.uniform(-1.0, 1.0, 4 * count)
    return [tuple(fp32.to_bits(float(v)) for v in values[4 * i:4 * i + 4]) for i in range(count)]


def offdiag_block(generator):
    return round_fp32(generator.uniform(-1.0, 1.0, (4, 4)))


def diagonal_block(generator):
    block = round_fp32(generator.uniform(-0.5, 0.5, (4, 4)))
    for r in range(4):
        block[r, r] = float(np.float32(2.0 + generator.uniform(0.5, 1.5)))
    return block


def diagonal_beat(generator, kind, row, no_sum):
    desc = descriptor(kind, row, seg_end=True, pass_end=True, no_sum=no_sum)
    return Beat.block(desc, diagonal_elements(diagonal_block(generator), kind == KIND_BACKWARD))


def fresh_tile(x_init, b_init):
    tile = LomamiTile()
    tile.x[:ROWS] = list(x_init)
    tile.b[:ROWS] = list(b_init)
    return tile


def write_hex(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def word_hex(word):
    return f"{pack_values(word):032x}"


# one-beat pass against a vector command

def race(folder, generator, x_init, b_init):
    first = diagonal_beat(generator, KIND_FORWARD, FIRST_PASS_ROW, True)
    last = diagonal_beat(generator, KIND_BACKWARD, LAST_PASS_ROW, True)
    middle = [diagonal_beat(generator, kind, RACE_ROW, True) for _, _, kind in VARIANTS]
    loads = [random_words(generator, RACE_COUNT) for _ in VARIANTS]

    expect = []
    for variant, (direction, target, _) in enumerate(VARIANTS):

        for order in ORDERS:
            tile = fresh_tile(x_init, b_init)
            tile.step(first)
            stored = [(0, 0, 0, 0)] * RACE_COUNT
            for step in order:
                if step == "block":
                    tile.step(middle[variant])
                elif direction == "load":
                    tile.load(RACE_BASE, [pack_values(word) for word in loads[variant]], target)
                else:
                    stored = [tuple((word >> (32 * k)) & 0xFFFFFFFF for k in range(4))
                              for word in tile.store(RACE_BASE, RACE_COUNT, target)]
            tile.step(last)
            expect += [word_hex(word) for word in tile.x[:ROWS]]
            expect += [word_hex(word) for word in tile.b[:ROWS]]
            expect += [word_hex(word) for word in stored]

    write_hex(os.path.join(folder, "race_beats.hex"), [beat.hex() for beat in [first, *middle, last]])
    write_hex(os.path.join(folder, "race_load.hex"), [word_hex(word) for words in loads for word in words])
    write_hex(os.path.join(folder, "race_expect.hex"), expect)


# a block row left open at a pass end

def open_row(folder, generator, x_init, b_init):
    cases = [(before, after, False) for before in range(1, 5) for after in range(1, 4)]
    cases.append((3, 2, True))

    beats_hex = []
    info_hex = []
    expect_hex = []
    for before, after, closed_first in cases:
        blocks = [offdiag_block(generator) for _ in range(before + after)]
        open_diagonal = diagonal_block(generator)

        # pass P, optionally behind a whole row of the same segment
        first = []
        if closed_first:
            for n, column in enumerate(CLOSED_COLUMNS):
                desc = descriptor(KIND_OFFDIAG, CLOSED_ROW, column, row_end=n == len(CLOSED_COLUMNS) - 1)
                first.append(Beat.block(desc, offdiag_elements(offdiag_block(generator))))
        for n in range(before):
            desc = descriptor(KIND_OFFDIAG, OPEN_ROW, OPEN_COLUMNS[n], pass_end=n == before - 1)
            first.append(Beat.block(desc, offdiag_elements(blocks[n])))

        # pass P+1 ends the row and the segment
        second = []
        for n in range(before, before + after):
            desc = descriptor(KIND_OFFDIAG, OPEN_ROW, OPEN_COLUMNS[n], row_end=n == before + after - 1)
            second.append(Beat.block(desc, offdiag_elements(blocks[n])))
        desc = descriptor(KIND_FORWARD, OPEN_ROW, seg_end=not closed_first, pass_end=not closed_first)
        second.append(Beat.block(desc, diagonal_elements(open_diagonal, False)))
        if closed_first:
            desc = descriptor(KIND_FORWARD, CLOSED_ROW, seg_end=True, pass_end=True)
            second.append(Beat.block(desc, diagonal_elements(diagonal_block(generator), False)))

        # pass P+2, one plain row
        third = [
            Beat.block(descriptor(KIND_OFFDIAG, NEXT_ROW, NEXT_COLUMN, row_end=True),
                       offdiag_elements(offdiag_block(generator))),
            diagonal_beat(generator, KIND_FORWARD, NEXT_ROW, False),
        ]

        tile = fresh_tile(x_init, b_init)
        stream = first + second + third
        tile.run(stream)
        if tile.error != 0 or not tile.idle():
            raise SystemExit(f"open row {before}+{after}: model ends with ERROR 0x{tile.error:x}")

        offdiag = sum(1 for beat in stream if beat.kind == KIND_OFFDIAG)
        beats_hex += [beat.hex() for beat in stream] + ["0" * 144] * (OPEN_SLOTS - len(stream))
        info = [before, after, len(first), len(second), len(third), offdiag, len(stream) - offdiag,
                int(closed_first)]
        info_hex += [f"{value:08x}" for value in info]
        expect_hex += [word_hex(word) for word in tile.x[:ROWS]]

    write_hex(os.path.join(folder, "open_beats.hex"), beats_hex)
    write_hex(os.path.join(folder, "open_info.hex"), info_hex)
    write_hex(os.path.join(folder, "open_expect.hex"), expect_hex)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    generator = np.random.default_rng(2828)
    x_init = random_words(generator, ROWS)
    b_init = random_words(generator, ROWS)
    write_hex(os.path.join(folder, "x_init.hex"), [word_hex(word) for word in x_init])
    write_hex(os.path.join(folder, "b_init.hex"), [word_hex(word) for word in b_init])
    race(folder, generator, x_init, b_init)
    open_row(folder, generator, x_init, b_init)


if __name__ == "__main__":
    main()
