"""Beat-by-beat model of the Lomami-SGS tile, bit-exact at the ports."""

from dataclasses import dataclass

import fp32

BLOCK_ROWS = 1024
STACK_DEPTH = 256
LANES = 4

KIND_OFFDIAG = 0
KIND_FORWARD = 1
KIND_BACKWARD = 2
KIND_RESERVED = 3

ROW_END = 1 << 2
SEG_END = 1 << 3
PASS_END = 1 << 4
NO_SUM = 1 << 5

ERROR_OVERFLOW = 1 << 0
ERROR_UNDERFLOW = 1 << 1
ERROR_RESERVED_KIND = 1 << 2
ERROR_LEFTOVER = 1 << 3

REG_ID = 0x000
REG_STATUS = 0x002
REG_ERROR = 0x003
REG_PERF_OFFDIAG = 0x008
REG_PERF_DIAG = 0x009

ZERO_WORD = (0, 0, 0, 0)


# descriptor and data packing

def descriptor(kind, row, col=None, row_end=False, seg_end=False, pass_end=False, no_sum=False):
    if col is None:
        col = row
    flags = (ROW_END if row_end else 0) | (SEG_END if seg_end else 0)
    flags |= (PASS_END if pass_end else 0) | (NO_SUM if no_sum else 0)
    return (kind & 3) | flags | ((row & 0x3FF) << 16) | ((col & 0x3FF) << 32)


def pack_values(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFFFFFFFF) << (32 * k)
    return word


def unpack_values(word, count):
    return tuple((word >> (32 * k)) & 0xFFFFFFFF for k in range(count))


@dataclass(frozen=True)
class Beat:
    desc: int
    data: int

    @classmethod
    def block(cls, desc, elements):
        """elements[r][c] or a flat list of 16, row-major as on mtx_data."""
        flat = [value for row in elements for value in row] if len(elements) == 4 else list(elements)
        return cls(desc, pack_values(flat))

    @property
    def kind(self):
        return self.desc & 3

    @property
    def row(self):
        return (self.desc >> 16) & 0x3FF

    @property
    def col(self):
        return (self.desc >> 32) & 0x3FF

    @property
    def row_end(self):
        return bool(self.desc & ROW_END)

    @property
    def seg_end(self):
        return bool(self.desc & SEG_END)

    @property
    def pass_end(self):
        return bool(self.desc & PASS_END)

    @property
    def no_sum(self):
        return bool(self.desc & NO_SUM)

    def element(self, r, c):
        return (self.data >> (32 * (4 * r + c))) & 0xFFFFFFFF

    def hex(self):
        return f"{self.desc & (2**64 - 1):016x}{self.data & (2**512 - 1):0128x}"


# partial-sum arithmetic

def row_sums(block, word):
    """t(r) = ((p0 + p1) + (p2 + p3)) for the four rows of an off-diagonal block."""
    sums = []
    for r in range(4):
        p = [fp32.mul(block.element(r, c), word[c]) for c in range(4)]
        sums.append(fp32.add(fp32.add(p[0], p[1]), fp32.add(p[2], p[3])))
    return tuple(sums)


def add_present(left, right):
    """Add two lane vectors, passing an absent operand (None) through."""
    if left is None:
        return right
    if right is None:
        return left
    return tuple(fp32.add(a, b) for a, b in zip(left, right))


def solve_block(block, b_word, s_word, x_word, backward):
    """Solve the four rows of a diagonal block in the order the stream defines."""
    if backward:
        b_word, s_word, x_word = b_word[::-1], s_word[::-1], x_word[::-1]
    x_new = list(x_word)

    for p in range(4):
        value = fp32.sub(b_word[p], s_word[p])

        # old values above, then new ones, the previous position last
        for c in [*range(p + 1, 4), *range(0, p)]:
            value = fp32.sub(value, fp32.mul(block.element(p, c), x_new[c]))

        x_new[p] = fp32.mul(value, block.element(p, p))

    return tuple(x_new[::-1]) if backward else tuple(x_new)


class LomamiTile:
    """Tile state between beats. MULTS changes timing only, never a result."""

    def __init__(self, mults=4):
        if mults not in (2, 4):
            raise ValueError("MULTS must be 2 or 4")
        self.mults = mults
        self.x = [ZERO_WORD] * BLOCK_ROWS
        self.b = [ZERO_WORD] * BLOCK_ROWS
        self.reset()

    def reset(self):
        """Core reset: registers and stream state return to reset, x and b are kept."""
        self.stack = []
        self.lane_pointer = 0
        self.lane_values = [None] * LANES
        self.after_diagonal = False
        self.error = 0
        self.perf_offdiag = 0
        self.perf_diag = 0
        self.beats = 0
        self.passes = 0
        self.segments = 0
        self.at_boundary = True

    # vector ports

    def load(self, base, words, target="x"):
        self._check_idle()
        vector = self._vector(target)
        for n, word in enumerate(words):
            vector[(base + n) % BLOCK_ROWS] = unpack_values(word, 4)

    def store(self, base, count, target="x"):
        self._check_idle()
        vector = self._vector(target)
        return [pack_values(vector[(base + n) % BLOCK_ROWS]) for n in range(count)]

    def _check_idle(self):
        if not self.idle():
            raise RuntimeError("a vector command starts only when the tile is idle at a pass boundary")

    def _vector(self, target):
        if target not in ("x", "b"):
            raise ValueError(target)
        return self.x if target == "x" else self.b

    # registers

    def read_register(self, address):
        if address == REG_ID:
            return 0x4C530000 | self.mults
        if address == REG_STATUS:
            return int(self.idle()) | (int(self.at_boundary) << 1) | (len(self.stack) << 16)
        if address == REG_ERROR:
            return self.error
        if address == REG_PERF_OFFDIAG:
            return self.perf_offdiag & 0xFFFFFFFF
        if address == REG_PERF_DIAG:
            return self.perf_diag & 0xFFFFFFFF
        return 0

    def clear_error(self, mask):
        self.error &= ~mask

    def idle(self):
        # sums left on the stack do not count: LEFTOVER discards them later
        return self.at_boundary and all(value is None for value in self.lane_values)

    # matrix stream

    def run(self, beats):
        for beat in beats:
            self.step(beat)

    def step(self, beat):
        self.beats += 1
        if beat.kind == KIND_OFFDIAG:
            self._offdiag(beat)
        elif beat.kind in (KIND_FORWARD, KIND_BACKWARD):
            self._diagonal(beat)
        else:
            self.error |= ERROR_RESERVED_KIND

        self.at_boundary = beat.pass_end
        if beat.pass_end:
            self.lane_pointer = 0
            self.passes += 1

    def _offdiag(self, beat):
        self.perf_offdiag += 1

        # first block of a new segment
        if self.after_diagonal:
            self.after_diagonal = False
            if self.stack:
                self.error |= ERROR_LEFTOVER
                self.stack.clear()

        lane = self.lane_pointer
        self.lane_pointer = (self.lane_pointer + 1) % LANES
        sums = row_sums(beat, self.x[beat.col])
        if self.lane_values[lane] is None:
            self.lane_values[lane] = sums
        else:
            self.lane_values[lane] = tuple(fp32.add(a, t) for a, t in zip(self.lane_values[lane], sums))

        if not beat.row_end:
            return

        # cross-lane reduction and push
        lanes = self.lane_values
        total = add_present(add_present(lanes[0], lanes[1]), add_present(lanes[2], lanes[3]))
        self.lane_values = [None] * LANES
        if len(self.stack) == STACK_DEPTH:
            self.error |= ERROR_OVERFLOW
        else:
            self.stack.append(total)

    def _diagonal(self, beat):
        self.perf_diag += 1
        self.after_diagonal = True

        if beat.no_sum:
            partial = ZERO_WORD
        elif self.stack:
            partial = self.stack.pop()
        else:
            self.error |= ERROR_UNDERFLOW
            partial = ZERO_WORD

        row = beat.row
        backward = beat.kind == KIND_BACKWARD
        self.x[row] = solve_block(beat, self.b[row], partial, self.x[row], backward)

        if beat.seg_end:
            self.segments += 1
