#!/usr/bin/env python3
"""Stimulus and expected results for the sweep partition's unit test."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import fp32  # noqa: E402

STACK_SIZE = 256
ROWS = 1024
NEGATIVE_ZERO = fp32.SIGN
ONE = 0x3F800000
RECORD_DEPTH = 32
FILL_ROWS = 48
FILL_HOLD = 300
FILL_HELD_MIN = 200


def words(value):
    return [(value >> (32 * k)) & 0xFFFFFFFF for k in range(4)]


def pack(values):
    return sum(v << (32 * k) for k, v in enumerate(values))


def random_value(rng, low=118, high=134):
    if rng.random() < 0.04:
        return rng.choice([0, NEGATIVE_ZERO])
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def random_word(rng):
    return pack([random_value(rng) for _ in range(4)])


def random_block(rng):
    """Sixteen elements with reciprocals on the diagonal, as the stream carries them."""
    element = [random_value(rng, 112, 124) for _ in range(16)]
    for p in range(4):
        element[5 * p] = random_value(rng, 124, 128) & ~fp32.SIGN
    return element


# reference behaviour

def reduce_record(lanes):
    def pair(a, b):
        if a is None:
            return b
        if b is None:
            return a
        return fp32.add(a, b)

    total = []
    for v in range(4):
        value = [None if k not in lanes else words(lanes[k])[v] for k in range(4)]
        total.append(pair(pair(value[0], value[1]), pair(value[2], value[3])))
    return pack(total)


def solve(element, backward, b_word, s_word, x_word):
    b = words(b_word)
    s = words(s_word)
    x = words(x_word)
    if backward:
        b, s, x = b[::-1], s[::-1], x[::-1]
    for p in range(4):
        v = fp32.sub(b[p], s[p])
        order = list(range(p + 1, 4)) + list(range(0, max(p - 1, 0)))
        if p >= 1:
            order.append(p - 1)
        for c in order:
            v = fp32.sub(v, fp32.mul(element[4 * p + c], x[c]))
        x[p] = fp32.mul(v, element[5 * p])
    if backward:
        x = x[::-1]
    return pack(x)


def run_model(segments, x_memory, b_memory):
    x = list(x_memory)
    stack = []
    diagonal_seen = False
    result = {"writes": [], "overflow": 0, "underflow": 0, "reserved": 0, "leftover": 0,
              "done": 0, "peaks": []}
    for segment in segments:
        peak = len(stack)
        for row, lanes in segment["records"]:
            if diagonal_seen:
                if stack:
                    result["leftover"] += 1
                    stack.clear()
                diagonal_seen = False
            total = reduce_record(lanes)
            if len(stack) == STACK_SIZE:
                result["overflow"] += 1
            else:
                stack.append(total)
            peak = max(peak, len(stack))
        for block in segment["blocks"]:
            result["done"] += 1
            if block["kind"] == 3:
                result["reserved"] += 1
                continue
            if block["no_sum"]:
                s_word = 0
            elif stack:
                s_word = stack.pop()
            else:
                result["underflow"] += 1
                s_word = 0
            diagonal_seen = True
            row = block["row"]
            x[row] = solve(block["element"], block["kind"] == 2, b_memory[row], s_word, x[row])
            result["writes"].append((row, x[row]))
        result["peaks"].append(peak)
    result["x"] = x
    return result


# stimulus

def make_segment(rng, rows, sum_rows, kinds=None):
    records = []
    blocks = []
    for row in rows:
        if row in sum_rows:
            mask = rng.randint(1, 15)
            lanes = {k: random_word(rng) for k in range(4) if mask >> k & 1}
            records.append((row, lanes))
    for row in reversed(rows):
        kind = rng.choice([1, 2]) if kinds is None else kinds
        blocks.append({"kind": kind, "no_sum": row not in sum_rows, "row": row,
                       "element": random_block(rng)})
    return {"records": records, "blocks": blocks}


def build(seed, name="random"):
    rng = random.Random(seed)
    if name == "fill":
        return build_fill(rng)
    x_memory = [random_word(rng) for _ in range(ROWS)]
    b_memory = [random_word(rng) for _ in range(ROWS)]
    segments = []

    def fresh_rows(count):
        return rng.sample(range(ROWS), count)

    def normal(count, sum_share=0.8):
        rows = fresh_rows(count)
        sum_rows = {r for r in rows if rng.random() < sum_share}
        return make_segment(rng, rows, sum_rows)

    # plain sweep, one row a segment, then multirow segments
    for _ in range(6):
        segments.append(normal(1, 0.7))
    for _ in range(8):
        segments.append(normal(rng.randint(2, 8)))

    # a lone -0 sum must stay -0: lane 0 alone, then lane 2 alone
    for lane in (0, 2):
        row = fresh_rows(1)[0]
        x_memory[row] = 0
        b_memory[row] = pack([NEGATIVE_ZERO] * 4)
        element = [0] * 16
        for p in range(4):
            element[5 * p] = ONE
        segments.append({"records": [(row, {lane: pack([NEGATIVE_ZERO] * 4)})],
                         "blocks": [{"kind": 1, "no_sum": False, "row": row, "element": element}]})

    # the same row twice in a row, forward then backward, diagonal only
    row = fresh_rows(1)[0]
    segments.append(make_segment(rng, [row], set(), kinds=1))
    segments.append(make_segment(rng, [row], set(), kinds=2))

    # underflow: one diagonal block more than the sums
    segment = normal(3, 1.0)
    extra = fresh_rows(1)[0]
    segment["blocks"].append({"kind": 1, "no_sum": False, "row": extra, "element": random_block(rng)})
    segments.append(segment)

    # reserved block among diagonal blocks
    segment = normal(4)
    segment["blocks"].insert(2, {"kind": 3, "no_sum": False, "row": fresh_rows(1)[0],
                                 "element": random_block(rng)})
    segments.append(segment)

    # leftover: a sum row loses its diagonal block, found by the next segment's first record
    segment = normal(4, 1.0)
    del segment["blocks"][1]
    segments.append(segment)
    segments.append(normal(3, 1.0))

    # overflow: 257 rows, then two diagonal blocks and leftover sums
    rows = rng.sample(range(ROWS), 257)
    segment = make_segment(rng, rows, set(rows))
    segment["blocks"] = segment["blocks"][:2]
    segments.append(segment)
    segments.append(normal(2, 1.0))

    # clean end
    for _ in range(3):
        segments.append(normal(rng.randint(1, 6)))
    return segments, x_memory, b_memory


def build_fill(rng):
    """Fills the row-record queue while the lanes hold their sums back, then drains it."""
    x_memory = [random_word(rng) for _ in range(ROWS)]
    b_memory = [random_word(rng) for _ in range(ROWS)]
    rows = rng.sample(range(ROWS), 3 + FILL_ROWS + 4)
    before = make_segment(rng, rows[:3], set(rows[:3]))
    fill = make_segment(rng, rows[3:3 + FILL_ROWS], set(rows[3:3 + FILL_ROWS]))
    fill["hold"] = FILL_HOLD
    after = make_segment(rng, rows[3 + FILL_ROWS:], set(rows[3 + FILL_ROWS:]))
    return [before, fill, after], x_memory, b_memory


def write_files(directory, segments, x_memory, b_memory):
    os.makedirs(directory, exist_ok=True)
    lane_lines = [[] for _ in range(4)]
    record_lines = []
    beat_lines = []
    segment_lines = []
    for segment in segments:
        lane_counts = [0] * 4
        for row, lanes in segment["records"]:
            mask = sum(1 << k for k in lanes)
            record_lines.append(f"{(mask << 10) | row:04x}")
            for k, value in lanes.items():
                lane_lines[k].append(f"{(row << 128) | value:035x}")
                lane_counts[k] += 1
        for block in segment["blocks"]:
            element = block["element"]
            for pos in range(4):
                data = pack(element[4 * pos:4 * pos + 4])
                beat = (int(block["no_sum"]) << 142) | (block["kind"] << 140) | (pos << 138)
                beat |= (block["row"] << 128) | data
                beat_lines.append(f"{beat:036x}")
        fields = [len(segment["records"]), 4 * len(segment["blocks"])] + lane_counts + [segment.get("hold", 0)]
        segment_lines.append("".join(f"{f:04x}" for f in reversed(fields)))
    files = {"records.hex": record_lines, "beats.hex": beat_lines, "segments.hex": segment_lines,
             "x.hex": [f"{w:032x}" for w in x_memory], "b.hex": [f"{w:032x}" for w in b_memory]}
    for k in range(4):
        files[f"lane{k}.hex"] = lane_lines[k] or ["0"]
    for name, lines in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(directory, "segments.count"), "w") as handle:
        handle.write(f"{len(segments)}\n")


def check(log_path, expected, corrupt, fill):
    writes = []
    counts = {"overflow": 0, "underflow": 0, "reserved": 0, "leftover": 0, "done": 0}
    peaks = []
    values = {}
    records = {}
    with open(log_path) as handle:
        for line in handle:
            field = line.split()
            if not field:
                continue
            if field[0] == "WRITE":
                writes.append((int(field[1]), int(field[2], 16)))
            elif field[0] == "ERROR":
                counts[field[1]] += 1
            elif field[0] == "DONE":
                counts["done"] += 1
            elif field[0] == "PEAK":
                peaks.append(int(field[2]))
            elif field[0] == "RECORDS":
                records = {field[n]: int(field[n + 1]) for n in range(1, len(field) - 1, 2)}
            elif field[0] in ("INTERVAL", "CLEARED", "IDLE", "BUSY_SEEN", "FINISH"):
                values[field[0]] = int(field[1])

    want = list(expected["writes"])
    if corrupt:
        row, value = want[len(want) // 2]
        want[len(want) // 2] = (row, value ^ 1)
    failures = []
    if len(writes) != len(want):
        failures.append(f"{len(writes)} writes, expected {len(want)}")
    for n, (got, wanted) in enumerate(zip(writes, want)):
        if got != wanted:
            failures.append(f"write {n}: row {got[0]} data {got[1]:032x}, "
                            f"expected row {wanted[0]} data {wanted[1]:032x}")
            if len(failures) > 8:
                break
    for name in counts:
        if counts[name] != expected[name]:
            failures.append(f"{name}: {counts[name]} pulses, expected {expected[name]}")
    if peaks != expected["peaks"]:
        failures.append(f"stack peaks {peaks}, expected {expected['peaks']}")
    interval = values.get("INTERVAL", 0)
    if not 1 <= interval <= 11:
        failures.append(f"row interval {interval}, expected 1 to 11")
    if values.get("CLEARED", -1) != 0:
        failures.append("row interval not cleared")
    if values.get("IDLE", 0) != 1 or values.get("BUSY_SEEN", 0) != 1:
        failures.append("sts_idle not low while busy and high at the end")
    if not records or records["peak"] > RECORD_DEPTH:
        failures.append(f"record queue monitor {records}, at most {RECORD_DEPTH} entries")
    elif fill and (records["peak"] != RECORD_DEPTH or records["held"] < FILL_HELD_MIN):
        failures.append(f"record queue peak {records['peak']} and held {records['held']} cycles, "
                        f"expected {RECORD_DEPTH} and at least {FILL_HELD_MIN}")

    print(f"writes {len(writes)}, blocks done {counts['done']}, errors "
          + ", ".join(f"{n} {counts[n]}" for n in ("overflow", "underflow", "reserved", "leftover")))
    print(f"row interval {interval} cycles, {values.get('FINISH', 0)} cycles in all")
    if records:
        print(f"record queue peak {records['peak']} of {RECORD_DEPTH}, full {records['full']} cycles, "
              f"a record held back {records['held']} cycles")
    for failure in failures:
        print("FAIL", failure)
    print("SWEEP UNIT FAIL" if failures else "SWEEP UNIT PASS")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["generate", "check"])
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", choices=["random", "fill"], default="random",
                        help="fill: the row-record queue filled and held full")
    parser.add_argument("--log")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    arguments = parser.parse_args()

    segments, x_memory, b_memory = build(arguments.seed, arguments.case)
    if arguments.action == "generate":
        write_files(arguments.directory, segments, x_memory, b_memory)
        return 0
    expected = run_model(segments, x_memory, b_memory)
    return 0 if check(arguments.log, expected, arguments.corrupt, arguments.case == "fill") else 1


if __name__ == "__main__":
    sys.exit(main())
