"""Block-sparse test matrices, their matrix streams, and a float64 symmetric Gauss-Seidel."""

import random

import numpy as np

import fp32
from lomami_model import (
    KIND_BACKWARD,
    KIND_FORWARD,
    KIND_OFFDIAG,
    PASS_END,
    Beat,
    descriptor,
)


def round_fp32(values):
    return np.asarray(values, dtype=np.float64).astype(np.float32).astype(np.float64)


class BlockMatrix:
    """Square matrix of 4x4 blocks. Off-diagonal blocks keep the order in which they stream."""

    def __init__(self, rows):
        self.rows = rows
        self.diagonal = [np.eye(4) for _ in range(rows)]
        self.offdiag = [[] for _ in range(rows)]

    def blocks(self, row):
        return self.offdiag[row]

    def offdiag_count(self):
        return sum(len(blocks) for blocks in self.offdiag)


def random_block_matrix(rows, seed, blocks_per_row=(1, 4), colour=None, columns=None, empty_rows=()):
    """Diagonally dominant matrix with FP32 values.

    colour(i) restricts the columns of row i to rows of another colour, so rows of one
    colour are independent. columns(i, count, generator) may pick the columns itself.
    """
    generator = random.Random(seed)
    values = np.random.default_rng(seed)
    matrix = BlockMatrix(rows)

    for i in range(rows):
        if i in empty_rows:
            count = 0
        else:
            count = generator.randint(*blocks_per_row)

        if columns is not None:
            chosen = columns(i, count, generator)
        else:
            candidates = [j for j in range(rows) if j != i and (colour is None or colour(j) != colour(i))]
            chosen = sorted(generator.sample(candidates, min(count, len(candidates))))

        for j in chosen:
            matrix.offdiag[i].append((j, round_fp32(values.uniform(-1.0, 1.0, (4, 4)))))

    # dominance over the whole row
    for i in range(rows):
        weight = np.zeros(4)
        for _, block in matrix.offdiag[i]:
            weight += np.abs(block).sum(axis=1)
        block = round_fp32(values.uniform(-0.5, 0.5, (4, 4)))
        weight += np.abs(block).sum(axis=1) - np.abs(np.diag(block))
        for r in range(4):
            block[r, r] = float(np.float32(weight[r] + values.uniform(1.0, 2.0)))
        matrix.diagonal[i] = block

    return matrix


def diagonal_elements(block, backward):
    """Stream layout of a diagonal block: reciprocal diagonal, reversed for a backward pass."""
    elements = [[fp32.to_bits(block[r, c]) for c in range(4)] for r in range(4)]
    for r in range(4):
        elements[r][r] = fp32.to_bits(1.0 / float(block[r, r]))
    if backward:
        elements = [row[::-1] for row in elements[::-1]]
    return elements


def offdiag_elements(block):
    return [[fp32.to_bits(block[r, c]) for c in range(4)] for r in range(4)]


def encode_pass(matrix, segments, backward=False, reverse_blocks=False):
    """Beats of one pass. Each segment is a list of block rows in off-diagonal order."""
    beats = []
    kind = KIND_BACKWARD if backward else KIND_FORWARD

    for segment in segments:
        for i in segment:
            blocks = matrix.blocks(i)[::-1] if reverse_blocks else matrix.blocks(i)
            for n, (j, block) in enumerate(blocks):
                desc = descriptor(KIND_OFFDIAG, i, j, row_end=n == len(blocks) - 1)
                beats.append(Beat.block(desc, offdiag_elements(block)))

        for position, i in enumerate(reversed(segment)):
            last = position == len(segment) - 1
            desc = descriptor(kind, i, seg_end=last, no_sum=not matrix.blocks(i))
            beats.append(Beat.block(desc, diagonal_elements(matrix.diagonal[i], backward)))

    beats[-1] = Beat(beats[-1].desc | PASS_END, beats[-1].data)
    return beats


def plain_segments(order):
    return [[i] for i in order]


def colour_segments(order, colour, limit=256):
    """Split rows by colour, in order of first appearance, into segments of at most limit rows."""
    classes = {}
    for i in order:
        classes.setdefault(colour(i), []).append(i)
    segments = []
    for rows in classes.values():
        segments.extend(rows[k:k + limit] for k in range(0, len(rows), limit))
    return segments


def gauss_seidel(matrix, b, x, block_order, backward=False):
    """Scalar Gauss-Seidel in float64 over the block rows in the given order, each block's
    unknowns rising, or falling for a backward sweep."""
    x = np.array(x, dtype=np.float64)
    positions = (3, 2, 1, 0) if backward else (0, 1, 2, 3)

    for i in block_order:
        for r in positions:
            residual = b[4 * i + r]
            for j, block in matrix.blocks(i):
                residual -= block[r] @ x[4 * j:4 * j + 4]
            diagonal = matrix.diagonal[i]
            for c in range(4):
                if c != r:
                    residual -= diagonal[r, c] * x[4 * i + c]
            x[4 * i + r] = residual / diagonal[r, r]
    return x


def symmetric_gauss_seidel(matrix, b, x, block_order):
    """Forward over the block rows in block_order, then backward over the reverse."""
    x = gauss_seidel(matrix, b, x, block_order)
    return gauss_seidel(matrix, b, x, block_order[::-1], backward=True)


def words_to_array(words, rows):
    return np.array([fp32.to_float(value) for i in range(rows) for value in words[i]])


def array_to_words(values):
    bits = [fp32.to_bits(float(v)) for v in values]
    return [tuple(bits[4 * i:4 * i + 4]) for i in range(len(bits) // 4)]
