#!/usr/bin/env python3
"""Compare the south pins of the tile's abstract with the router's pin order.

usage: check_pin_order.py [LEF] [ORDER]
       check_pin_order.py --self-test [LEF] [ORDER]

Run from the repository root. The self-test edits copies of the two files.
"""
import argparse
import os
import re
import shutil
import sys
import tempfile

MACRO = "lomami_tile"
LEF = "build/tile/views/lomami_tile.lef"
ORDER = "build/tile/floorplan/south_pins.txt"
EDGES = ("south", "west", "north", "east")


class Unreadable(Exception):
    pass


def read_order(path):
    """Pin names west to east, each with its layer where the file gives one."""
    if not os.path.isfile(path):
        raise Unreadable(f"no order file {path}")
    order = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"(\d+)\s+(\S+)(?:\s+(M\d))?", line)
            if not match:
                raise Unreadable(f"{path} line {number}: '{line}' is not 'index pin [layer]'")
            if int(match[1]) != len(order):
                raise Unreadable(f"{path} line {number}: index {match[1]}, expected {len(order)}")
            order.append((match[2], match[3]))
    if not order:
        raise Unreadable(f"{path} lists no pins")
    names = [name for name, _ in order]
    if len(set(names)) != len(names):
        twice = sorted({name for name in names if names.count(name) > 1})
        raise Unreadable(f"{path} lists {', '.join(twice[:5])} more than once")
    return order


def read_pins(path):
    """Signal pins of the macro, each with its shapes as (layer, box)."""
    if not os.path.isfile(path):
        raise Unreadable(f"no abstract {path}")
    size, pins, pin, use, layer = None, {}, None, None, None
    in_macro = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if not in_macro:
                in_macro = words[:2] == ["MACRO", MACRO]
                continue
            keyword = words[0]
            if pin is None:
                if keyword == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif keyword == "ORIGIN" and any(float(value) for value in words[1:3]):
                    raise Unreadable(f"{path} line {number}: origin {words[1]} {words[2]} is not 0 0")
                elif keyword == "PIN":
                    pin, use, layer, shapes = words[1], "SIGNAL", None, []
                elif keyword == "END" and words[1:2] == [MACRO]:
                    break
                continue
            if keyword == "USE":
                use = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                values = [float(value) for value in words[1:] if value != "MASK"]
                if keyword == "RECT" and "MASK" in words:
                    values = values[1:]
                if layer is None or len(values) < 4 or len(values) % 2:
                    raise Unreadable(f"{path} line {number}: unread shape of pin {pin}")
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword == "END" and words[1:2] == [pin]:
                if use not in ("POWER", "GROUND"):
                    if not shapes:
                        raise Unreadable(f"{path} line {number}: pin {pin} has no shape")
                    pins[pin] = shapes
                pin = None
    if not in_macro:
        raise Unreadable(f"{path} holds no macro {MACRO}")
    if size is None:
        raise Unreadable(f"{path} gives no SIZE for {MACRO}")
    if not pins:
        raise Unreadable(f"{path} has no signal pins")
    return size, pins


def edge_of(box, size):
    width, height = size
    distances = (box[1], box[0], height - box[3], width - box[2])
    return EDGES[distances.index(min(distances))]


def order_problems(order, size, pins):
    problems = []
    south, elsewhere = {}, {}
    for name, shapes in pins.items():
        edges = {edge_of(box, size) for _, box in shapes}
        if "south" in edges:
            south[name] = [(layer, box) for layer, box in shapes if edge_of(box, size) == "south"]
        else:
            elsewhere[name] = " and ".join(sorted(edges))

    # Place along the edge
    placed = []
    for name, shapes in south.items():
        layers = sorted({layer for layer, _ in shapes})
        if len(layers) > 1:
            problems.append(f"{name} has south shapes on {' and '.join(layers)}")
        middle = sum((box[0] + box[2]) / 2 for _, box in shapes) / len(shapes)
        placed.append((middle, name, layers[0]))
    placed.sort()
    for (left, first, _), (right, second, _) in zip(placed, placed[1:]):
        if right - left < 0.0005:
            problems.append(f"{first} and {second} stand at the same x ({left:.3f} um)")

    # Missing and extra pins
    wanted = {name for name, _ in order}
    for name, _ in order:
        if name not in south:
            where = f"on the {elsewhere[name]} edge" if name in elsewhere else "not in the abstract"
            problems.append(f"{name} is {where}")
    for _, name, _ in placed:
        if name not in wanted:
            problems.append(f"{name} is on the south edge but not in the order")

    # Order and layers
    expected = [(name, layer) for name, layer in order if name in south]
    found = [(name, layer) for _, name, layer in placed if name in wanted]
    for position, ((name, layer), (found_name, found_layer)) in enumerate(zip(expected, found)):
        if found_name != name:
            problems.append(f"place {position} from the west holds {found_name}, the order has {name}")
        elif layer and found_layer != layer:
            problems.append(f"{name} on {found_layer}, the order has {layer}")
    return problems, placed


def check(lef, order_path):
    try:
        order = read_order(order_path)
        size, pins = read_pins(lef)
    except (Unreadable, ValueError, IndexError) as error:
        return [str(error)], []
    return order_problems(order, size, pins)


def report(lef, order_path):
    problems, placed = check(lef, order_path)
    name = f"south pin order: {lef} against {order_path}"
    if problems:
        print(f"FAIL {name}")
        for problem in problems[:20]:
            print(f"     {problem}")
        if len(problems) > 20:
            print(f"     ... {len(problems) - 20} more")
        return 1
    layers = {}
    for _, _, layer in placed:
        layers[layer] = layers.get(layer, 0) + 1
    counts = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
    print(f"PASS {name}  ({len(placed)} pins, {counts})")
    return 0


# Self-test

def pin_block(text, name):
    match = re.search(rf"^\s*PIN {re.escape(name)}\n.*?^\s*END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        raise Unreadable(f"self-test: no pin {name} in the abstract")
    return match


def self_test(lef, order_path):
    try:
        order = read_order(order_path)
        with open(lef) as handle:
            lef_text = handle.read()
        with open(order_path) as handle:
            order_text = handle.read()
    except (Unreadable, OSError) as error:
        print(f"FAIL self-test: {error}")
        return 1

    # Two pins on the same layer, and their neighbours
    first = order[0][0]
    second = next(name for name, layer in order[1:] if layer == order[0][1])
    third = order[1][0]

    def swap_in_abstract(lef_text, order_text):
        one, two = pin_block(lef_text, first), pin_block(lef_text, second)
        rect = re.compile(r"\bRECT\s[^;]*;")
        one_rect, two_rect = rect.search(one[0])[0], rect.search(two[0])[0]
        lef_text = lef_text.replace(one[0], one[0].replace(one_rect, two_rect))
        return lef_text.replace(two[0], two[0].replace(two_rect, one_rect)), order_text

    def swap_in_order(lef_text, order_text):
        lines = order_text.split("\n")
        one = next(index for index, line in enumerate(lines) if line.split()[1:2] == [first])
        two = next(index for index, line in enumerate(lines) if line.split()[1:2] == [second])
        lines[one] = lines[one].replace(first, second)
        lines[two] = lines[two].replace(second, first)
        return lef_text, "\n".join(lines)

    def drop_pin(lef_text, order_text):
        return lef_text.replace(pin_block(lef_text, third)[0], ""), order_text

    def extra_pin(lef_text, order_text):
        block = pin_block(lef_text, first)[0]
        extra = ("  PIN mtx_spare\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n"
                 "        RECT  0.5 0 0.524 0.2 ;\n    END\n  END mtx_spare\n")
        return lef_text.replace(block, block + extra), order_text

    def wrong_layer(lef_text, order_text):
        block = pin_block(lef_text, third)[0]
        layer = "M5" if "LAYER M7" in block else "M7"
        return lef_text.replace(block, re.sub(r"LAYER M\d", f"LAYER {layer}", block)), order_text

    def to_west(lef_text, order_text):
        block = pin_block(lef_text, third)[0]
        return lef_text.replace(block, re.sub(r"\bRECT\s[^;]*;", "RECT  0 100.0 0.2 100.032 ;", block)), order_text

    def bad_line(lef_text, order_text):
        return lef_text, order_text + "the rest as before\n"

    def no_abstract(lef_text, order_text):
        return None, order_text

    cases = [
        ("files as given", None, False),
        (f"{first} and {second} swapped in the abstract", swap_in_abstract, True),
        (f"{first} and {second} swapped in the order", swap_in_order, True),
        (f"{third} left out of the abstract", drop_pin, True),
        ("an extra south pin", extra_pin, True),
        (f"{third} on the other layer", wrong_layer, True),
        (f"{third} moved to the west edge", to_west, True),
        ("an unread line in the order", bad_line, True),
        ("no abstract", no_abstract, True),
    ]
    wrong = 0
    work = tempfile.mkdtemp(prefix="pin_order_")
    try:
        for description, change, should_fail in cases:
            case_lef, case_order = lef_text, order_text
            if change:
                case_lef, case_order = change(lef_text, order_text)
            lef_copy = os.path.join(work, "abstract.lef")
            order_copy = os.path.join(work, "order.txt")
            if os.path.exists(lef_copy):
                os.remove(lef_copy)
            if case_lef is not None:
                with open(lef_copy, "w") as handle:
                    handle.write(case_lef)
            with open(order_copy, "w") as handle:
                handle.write(case_order)
            problems, _ = check(lef_copy, order_copy)
            ok = bool(problems) == should_fail
            wrong += not ok
            outcome = f"fails ({problems[0]})" if problems else "passes"
            print(f"{'ok   ' if ok else 'WRONG'} {description}: {outcome}")
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1
    finally:
        shutil.rmtree(work)
    print(f"{len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", nargs="?", default=LEF)
    parser.add_argument("order", nargs="?", default=ORDER)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.lef, arguments.order)
    return report(arguments.lef, arguments.order)


if __name__ == "__main__":
    sys.exit(main())
