#!/usr/bin/env python3
"""Hold the placed or routed databases of every level to the outline, utilization, Vt, channel and pin targets.

usage: check_physical.py LEVEL... [--stage place|final] [--odb LEVEL=FILE] [--facts DIR] [--work DIR]
       check_physical.py --self-test

Run from the repository root. The tile's overall SLVT share reads the lane
and sweep databases of the same stage as well. A miss that stands in
signoff/pending under physical.LEVEL.ITEM is printed as open and does not
fail the run.
"""
import argparse
import contextlib
import copy
import io
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (LAYER_ORDER, LEVELS, PLACED_GROWTH, PLACED_SHRINK, START_TOLERANCE, Checks,
                             edge_of, pending_rows, pin_sides, track_problems, wire_layers)

DESIGNS = {"lane": "lomami_lane", "sweep": "lomami_sweep", "tile": "lomami_tile"}
STAGES = {"place": "3_place.odb", "final": "6_final.odb"}
DUMP_TIMEOUT = 1800

# Utilization counts cells, taps and SRAMs over the core, as the floorplan
# does. Fillers and decaps go in after routing and are left out. Both stages
# use the placed window of the floorplan check: the placer removes synthesis
# buffers, which may take the figure 2 points under the start, and repair,
# clock tree and hold buffers may add up to 8 points above it.
FILL_CELLS = ("FILLER", "DECAP")

# The SLVT share is taken by cell count, as the requirements state it, over
# the standard cells other than taps, fillers and decaps. The share by area
# is printed beside it.
PHYSICAL_CELLS = ("TAPCELL",) + FILL_CELLS
SLVT_LIMIT = 0.35

CHANNEL_LIMIT = 12.0
PARTITION_ROWS = [("lomami_lane", "lomami_lane"), ("lomami_lane", "lomami_sweep", "lomami_lane")]

# Band and south strip of the tile floorplan. place_macro moves each
# partition onto the top's tracks, and either may come out this much
# shorter, the allowance the floorplan takes for that move.
BAND_HEIGHT = 29.97
STRIP_HEIGHT = 19.98
PLACE_MOVE = 0.2

TILE_ASPECT = (0.9, 1.1)
CLOCK_OFFSET = 1.0
PIN_DEPTH = 0.5

# Tile pin table
TILE_PINS = [
    (("mtx_", "vld_", "vst_"), "south", ("M5", "M7")),
    (("reg_", "core_clk", "mgmt_clk", "core_rst_n", "mgmt_rst_n", "scan_"), "west", ("M4", "M6")),
]
TILE_TOP_LAYER = "M7"
PARTITION_TOP_LAYER = "M6"


def dump_database(path):
    """Facts from the database, read under OpenROAD's Python."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: value / dbu
    box = lambda rect: [um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax())]

    facts = {"database": path, "design": block.getName(), "die": box(block.getDieArea()),
             "core": box(block.getCoreArea()), "pitch": {}}
    for layer in LAYER_ORDER:
        facts["pitch"][layer] = um(tech.findLayer(layer).getPitch())

    facts["pins"] = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                facts["pins"].append({"name": bterm.getName(), "type": bterm.getSigType(),
                                      "layer": shape.getTechLayer().getName(), "box": box(shape)})

    masters, blocks, unplaced = {}, [], 0
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = masters.setdefault(master.getName(), {
            "count": 0, "area": um(master.getWidth()) * um(master.getHeight()), "block": master.isBlock()})
        entry["count"] += 1
        if not inst.isPlaced():
            unplaced += 1
        if master.isBlock():
            blocks.append({"name": inst.getName(), "master": master.getName(),
                           "orient": inst.getOrient(), "box": box(inst.getBBox())})
    facts.update(masters=masters, blocks=blocks, unplaced=unplaced)

    # Signal wires by layer, and the nets that still have none
    layers, routed, unrouted = set(), 0, []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted.append(net.getName())
            continue
        routed += 1
        layers |= wire_layers(net)
    facts.update(signal_layers=sorted(layers), routed_nets=routed,
                 unrouted_nets=len(unrouted), unrouted_examples=unrouted[:3])
    return facts


def read_facts(levels, databases, work, facts_dir):
    """One dump per database, in parallel and single-threaded each."""
    facts, problems = {}, []
    if facts_dir:
        for level in levels:
            path = os.path.join(facts_dir, f"{level}.json")
            if not os.path.isfile(path):
                problems.append(f"no dump {path}")
                continue
            with open(path) as handle:
                facts[level] = json.load(handle)
        return facts, problems

    os.makedirs(work, exist_ok=True)
    runs = {}
    for level in levels:
        database = databases[level]
        if not os.path.isfile(database):
            problems.append(f"no database {database}")
            continue
        out = os.path.join(work, f"{level}.json")
        if os.path.exists(out):
            os.remove(out)
        log = open(os.path.join(work, f"{level}.log"), "w")
        command = ["openroad", "-no_splash", "-threads", "1", "-python", "-exit", os.path.abspath(__file__),
                   "--dump", database, "--out", out]
        runs[level] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), out, log)
    for level, (process, out, log) in runs.items():
        try:
            process.wait(timeout=DUMP_TIMEOUT)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            problems.append(f"reading {databases[level]} ran past {DUMP_TIMEOUT} s")
        log.close()
        if process.returncode or not os.path.isfile(out):
            problems.append(f"reading {databases[level]} failed (exit {process.returncode}, see {log.name})")
            continue
        with open(out) as handle:
            facts[level] = json.load(handle)
    return facts, problems


# Figures

def used_area(facts):
    return sum(entry["count"] * entry["area"] for name, entry in facts["masters"].items()
               if not name.startswith(FILL_CELLS))


def slvt_share(facts):
    """SLVT cell area and count, and the totals they are taken over."""
    area = count = total_area = total_count = 0.0
    for name, entry in facts["masters"].items():
        if entry["block"] or name.startswith(PHYSICAL_CELLS):
            continue
        total_area += entry["count"] * entry["area"]
        total_count += entry["count"]
        if name.endswith("_SL"):
            area += entry["count"] * entry["area"]
            count += entry["count"]
    return area, count, total_area, total_count


def size(box):
    return box[2] - box[0], box[3] - box[1]


def database_problems(level, facts, stage):
    problems = []
    if facts["design"] != DESIGNS[level]:
        problems.append(f"the database holds {facts['design']}, not {DESIGNS[level]}")
    if facts["unplaced"]:
        problems.append(f"{facts['unplaced']} instances are not placed")
    if stage == "final":
        if not facts["routed_nets"]:
            problems.append("no signal net has a wire")
        if facts["unrouted_nets"]:
            examples = ", ".join(facts["unrouted_examples"])
            problems.append(f"{facts['unrouted_nets']} signal nets have no wire"
                            + (f" ({examples}, ...)" if examples else ""))
    return problems


def layer_problems(facts, top_layer):
    above = [layer for layer in facts["signal_layers"]
             if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer)]
    return [f"signal wires on {', '.join(above)}"] if above else []


# Partition

def check_partition(level, facts, stage, floorplan, checks):
    core, die = facts["core"], facts["die"]

    checks.item("database", f"database: {DESIGNS[level]}, every instance placed"
                + (", every signal net routed" if stage == "final" else ""),
                database_problems(level, facts, stage),
                f"{facts['routed_nets']} nets routed" if stage == "final" else "")

    # Outline
    problems = []
    planned = floorplan["die_area"]
    if any(abs(a - b) > 0.001 for a, b in zip(die, planned)):
        problems.append(f"die {die} differs from the floorplan's {planned}")
    width, height = size(die)
    checks.item("outline", "outline: the die of the sized floorplan", problems,
                f"{width:.2f} x {height:.2f} um, aspect {height / width:.3f} (height over width)")

    # Utilization
    goal = LEVELS[level]["utilization"]
    start = floorplan["utilization"]
    core_width, core_height = size(core)
    value = used_area(facts) / (core_width * core_height)
    low, high = goal - PLACED_SHRINK, goal + PLACED_GROWTH
    problems = []
    if abs(start - goal) > START_TOLERANCE:
        problems.append(f"starting utilization {start:.3f} against {goal:.2f} +- {START_TOLERANCE}")
    if not low <= value <= high:
        problems.append(f"{stage} utilization {value:.3f} outside {low:.2f} to {high:.2f}")
    checks.item("utilization", f"utilization: start {goal:.0%}, {stage} {low:.0%} to {high:.0%} without fillers",
                problems, f"start {start:.1%}, {stage} {value:.1%}")

    # SLVT
    area, count, total_area, total_count = slvt_share(facts)
    problems = []
    if not total_count:
        problems = ["no standard cells"]
    elif count / total_count > SLVT_LIMIT:
        problems = [f"SLVT is {count / total_count:.1%} of the cells"]
    checks.item("slvt", f"SLVT: at most {SLVT_LIMIT:.0%} of the cells", problems,
                f"{count / max(total_count, 1):.1%} of the cells, {area / max(total_area, 1e-9):.1%} of the area")

    # Pins
    problems, by_edge = pin_sides(LEVELS[level], facts)
    if not by_edge:
        problems.append("no signal pins")
    checks.item("pins", "pins: pin table sides, crossbar pins near the crossbar, at most half the tracks", problems,
                ", ".join(f"{edge} {layer} {len(pins)}" for (edge, layer), pins in sorted(by_edge.items())))

    # Layers
    problems = layer_problems(facts, PARTITION_TOP_LAYER)
    for pin in facts["pins"]:
        if pin["type"] in ("POWER", "GROUND"):
            if pin["layer"] != PARTITION_TOP_LAYER:
                problems.append(f"supply pin {pin['name']} on {pin['layer']}, not an M6 strap")
        elif pin["layer"] not in ("M3", "M4", "M5", "M6"):
            problems.append(f"pin {pin['name']} on {pin['layer']}")
    supplies = {pin["type"] for pin in facts["pins"]}
    if not {"POWER", "GROUND"} <= supplies:
        problems.append("no VDD or VSS pin")
    checks.item("layers", "layers: signal wires M1 to M6, pins on M3 to M6, supply pins on M6", problems,
                f"wires on {', '.join(facts['signal_layers'])}" if facts["signal_layers"] else "no wires yet")


# Tile

def partition_rows(partitions):
    """Partitions grouped into rows from south to north, each row west to east."""
    rows = []
    for partition in sorted(partitions, key=lambda partition: partition[2][1]):
        box = partition[2]
        if rows and box[1] < max(other[2][3] for other in rows[-1]) - 1.0:
            rows[-1].append(partition)
        else:
            rows.append([partition])
    return [sorted(row, key=lambda partition: partition[2][0]) for row in rows]


def channel_problems(facts):
    """Channels beside the middle column, the band and the strip, from the placed partitions."""
    core = facts["core"]
    partitions = [(block["name"], block["master"], block["box"]) for block in facts["blocks"]
                  if block["master"] in DESIGNS.values()]
    channels, heights, problems = {}, {}, []
    if not partitions:
        return ["no partition instances in the database"], channels, heights

    for index, (name, _, box) in enumerate(partitions):
        outside = max(core[0] - box[0], core[1] - box[1], box[2] - core[2], box[3] - core[3])
        if outside > 0.001:
            problems.append(f"{name} reaches {outside:.3f} um outside the core")
        for other, _, other_box in partitions[index + 1:]:
            overlap_x = min(box[2], other_box[2]) - max(box[0], other_box[0])
            overlap_y = min(box[3], other_box[3]) - max(box[1], other_box[1])
            if overlap_x > 0.001 and overlap_y > 0.001:
                problems.append(f"{name} overlaps {other} by {overlap_x:.3f} x {overlap_y:.3f} um")

    rows = partition_rows(partitions)
    arrangement = [tuple(master for _, master, _ in row) for row in rows]
    if arrangement != PARTITION_ROWS:
        found = "; ".join(", ".join(name for name, _, _ in row) for row in rows)
        problems.append(f"partitions in rows {found}, not two lanes below the band and a lane, "
                        "the sweep and a lane above it")
        return problems, channels, heights

    # The distributor below the band has no instance of its own once its
    # fence is released, so the lower lanes' channels are taken to the
    # sweep's column above it.
    lower, upper = rows
    sweep_name, _, sweep_box = upper[1]
    for row, middle in ((lower, "middle"), (upper, sweep_name)):
        (west_name, _, west_box), (east_name, _, east_box) = row[0], row[-1]
        channels[(west_name, middle)] = sweep_box[0] - west_box[2]
        channels[(middle, east_name)] = east_box[0] - sweep_box[2]
    for (west, east), gap in channels.items():
        if gap <= 0.001:
            problems.append(f"no channel from {west} to {east} ({gap:.3f} um)")
        elif gap > CHANNEL_LIMIT + 0.001:
            problems.append(f"{west} to {east}: {gap:.3f} um")

    heights["band"] = min(box[1] for _, _, box in upper) - max(box[3] for _, _, box in lower)
    heights["strip"] = min(box[1] for _, _, box in lower) - core[1]
    for span, planned in (("band", BAND_HEIGHT), ("strip", STRIP_HEIGHT)):
        if heights[span] < planned - PLACE_MOVE - 0.001:
            problems.append(f"the {span} is {heights[span]:.3f} um tall, under {planned - PLACE_MOVE:.2f}")
    return problems, channels, heights


def tile_pin_problems(facts):
    die = facts["die"]
    problems, by_edge, rows = [], {}, set()
    for pin in facts["pins"]:
        if pin["type"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        edge = edge_of(pin, die)
        by_edge.setdefault((edge, pin["layer"]), []).append(pin)
        row = next((index for index, (prefixes, *_) in enumerate(TILE_PINS) if name.startswith(prefixes)), None)
        if row is None:
            problems.append(f"{name} is in no row of the pin table")
            continue
        rows.add(row)
        _, side, layers = TILE_PINS[row]
        if edge != side:
            problems.append(f"{name} on the {edge} edge, not {side}")
        if pin["layer"] not in layers:
            problems.append(f"{name} on {pin['layer']}, not {' or '.join(layers)}")
        x0, y0, x1, y1 = pin["box"]
        depth = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}[edge]
        if depth > PIN_DEPTH:
            problems.append(f"{name} lies {depth:.2f} um inside the {edge} edge")
    if rows != set(range(len(TILE_PINS))):
        problems.append("a row of the pin table has no pins")

    clocks = [pin for pin in facts["pins"] if pin["name"] == "core_clk"]
    middle = (die[1] + die[3]) / 2
    if not clocks:
        problems.append("no core_clk pin")
    for pin in clocks:
        offset = (pin["box"][1] + pin["box"][3]) / 2 - middle
        if abs(offset) > CLOCK_OFFSET:
            problems.append(f"core_clk is {offset:+.2f} um from the middle of the west edge")
    problems += track_problems(by_edge, facts)
    return problems, by_edge


def check_tile(facts, partitions, stage, checks):
    die = facts["die"]

    problems = database_problems("tile", facts, stage)
    instances = {design: [block["name"] for block in facts["blocks"] if block["master"] == design]
                 for design in ("lomami_lane", "lomami_sweep")}
    if len(instances["lomami_lane"]) != 4 or len(instances["lomami_sweep"]) != 1:
        problems.append(f"partitions {instances}, not four lanes and one sweep")
    checks.item("database", "database: lomami_tile with four lanes and one sweep, every instance placed"
                + (", every signal net routed" if stage == "final" else ""), problems,
                f"{facts['routed_nets']} nets routed" if stage == "final" else "")

    # Outline
    width, height = size(die)
    aspect = height / width
    problems = []
    if not TILE_ASPECT[0] <= aspect <= TILE_ASPECT[1]:
        problems.append(f"aspect {aspect:.3f} outside {TILE_ASPECT[0]} to {TILE_ASPECT[1]}")
    checks.item("outline", f"outline: aspect ratio {TILE_ASPECT[0]} to {TILE_ASPECT[1]}", problems,
                f"{width:.2f} x {height:.2f} um, aspect {aspect:.3f}")

    # Channels
    problems, channels, heights = channel_problems(facts)
    checks.item("channels", f"channels: at most {CHANNEL_LIMIT:g} um beside the middle column, "
                "partitions in the core, band and strip as planned", problems,
                ", ".join([f"{west}|{east} {gap:.2f}" for (west, east), gap in channels.items()]
                          + [f"{span} {height:.2f}" for span, height in heights.items()]))

    # SLVT, each partition and over the tile
    problems, figures = [], []
    totals = [0.0, 0.0, 0.0, 0.0]
    parts = [("top", facts, 1)] + [(level, partitions[level], len(instances[DESIGNS[level]]))
                                   for level in ("lane", "sweep")]
    for name, level_facts, copies in parts:
        area, count, total_area, total_count = slvt_share(level_facts)
        if not total_area:
            problems.append(f"{name}: no standard cells")
            continue
        for index, value in enumerate((area, count, total_area, total_count)):
            totals[index] += copies * value
        share = count / total_count
        figures.append(f"{name} {share:.1%}")
        if name != "top" and share > SLVT_LIMIT:
            problems.append(f"{name}: SLVT is {share:.1%} of the cells")
    overall = totals[1] / max(totals[3], 1)
    if overall > SLVT_LIMIT:
        problems.append(f"tile overall: SLVT is {overall:.1%} of the cells")
    figures.append(f"overall {overall:.1%} of the cells, {totals[0] / max(totals[2], 1e-9):.1%} of the area")
    checks.item("slvt", f"SLVT: at most {SLVT_LIMIT:.0%} of the cells in each partition and over the tile",
                problems, ", ".join(figures))

    # Pins
    problems, by_edge = tile_pin_problems(facts)
    checks.item("pins", "pins: south streams on M5 and M7, west ports on M4 and M6, core_clk mid-west, "
                "at most half the tracks", problems,
                ", ".join(f"{edge} {layer} {len(pins)}" for (edge, layer), pins in sorted(by_edge.items())))

    # Layers
    checks.item("layers", "layers: signal wires M1 to M7", layer_problems(facts, TILE_TOP_LAYER),
                f"wires on {', '.join(facts['signal_layers'])}" if facts["signal_layers"] else "no wires yet")


class Record(Checks):
    def __init__(self, level, pending):
        super().__init__(level, pending, prefix="physical")
        self.failures = []

    def item(self, key, name, problems, note=""):
        failed = self.failed
        super().item(key, name, problems, note)
        if self.failed > failed:
            self.failures.append(key)


def run_checks(levels, facts, stage, floorplans, pending):
    results = {}
    for level in levels:
        print(f"{level} ({stage}): {facts[level]['database']}")
        if level == "tile":
            print(f"  partitions: {facts['lane']['database']}, {facts['sweep']['database']}")
        checks = Record(level, pending)
        if level == "tile":
            check_tile(facts["tile"], facts, stage, checks)
        else:
            check_partition(level, facts[level], stage, floorplans[level], checks)
        results[level] = checks
    return results


# Self-test
# A small set of facts that passes every item, and one bad copy per item.

def synthetic_facts():
    pitch = {"M1": 0.036, "M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048,
             "M6": 0.064, "M7": 0.064, "M8": 0.08, "M9": 0.08}

    def pin(name, layer, box, kind="SIGNAL"):
        return {"name": name, "type": kind, "layer": layer, "box": box}

    def cells(core, goal, sram_count, slvt_share):
        core_area = size(core)[0] * size(core)[1]
        sram_area = sram_count * 16.72 * 84.0
        logic = goal * core_area - sram_area - 1000 * 0.02916
        return {"fakeram_256x128": {"count": sram_count, "area": 16.72 * 84.0, "block": True},
                "TAPCELL_ASAP7_75t_R": {"count": 1000, "area": 0.02916, "block": False},
                "INVx1_ASAP7_75t_R": {"count": round(logic * (1 - slvt_share) / 0.1), "area": 0.1, "block": False},
                "BUFx2_ASAP7_75t_SL": {"count": round(logic * slvt_share / 0.1), "area": 0.1, "block": False},
                "FILLERxp5_ASAP7_75t_SL": {"count": 20000, "area": 0.0729, "block": False}}

    supplies = [pin("VDD", "M6", [10.0, 134.8, 12.0, 135.0], "POWER"),
                pin("VSS", "M6", [14.0, 134.8, 16.0, 135.0], "GROUND")]
    common = {"database": "synthetic", "unplaced": 0, "pitch": pitch,
              "routed_nets": 1000, "unrouted_nets": 0, "unrouted_examples": [],
              "signal_layers": ["M1", "M2", "M3", "M4", "M5", "M6"]}

    lane_core = [1.08, 1.08, 98.442, 133.92]
    lane = dict(copy.deepcopy(common), design="lomami_lane", die=[0.0, 0.0, 99.522, 135.0], core=lane_core,
                masters=cells(lane_core, 0.53, 2, 0.1), blocks=[],
                pins=supplies + [pin("bk_addr[0]", "M6", [99.4, 120.0, 99.522, 120.1]),
                                 pin("rq_valid", "M5", [90.0, 134.9, 90.1, 135.0]),
                                 pin("blk_data[0]", "M4", [99.4, 60.0, 99.522, 60.1]),
                                 pin("ps_sum[0]", "M5", [40.0, 134.9, 40.1, 135.0]),
                                 pin("core_clk", "M5", [30.0, 134.9, 30.1, 135.0])])

    sweep_core = [1.08, 1.08, 95.958, 133.92]
    sweep = dict(copy.deepcopy(common), design="lomami_sweep", die=[0.0, 0.0, 97.038, 135.0], core=sweep_core,
                 masters=cells(sweep_core, 0.55, 1, 0.15), blocks=[],
                 pins=supplies + [pin("rq_valid", "M5", [48.0, 0.0, 48.1, 0.1]),
                                  pin("rs_data[0]", "M5", [50.0, 0.0, 50.1, 0.1]),
                                  pin("blk_data[0]", "M5", [30.0, 0.0, 30.1, 0.1]),
                                  pin("rr_valid", "M5", [25.0, 0.0, 25.1, 0.1]),
                                  pin("ps0_sum[0]", "M5", [10.0, 0.0, 10.1, 0.1]),
                                  pin("ps1_sum[0]", "M5", [70.0, 0.0, 70.1, 0.1]),
                                  pin("ps2_sum[0]", "M6", [0.0, 40.0, 0.1, 40.1]),
                                  pin("ps3_sum[0]", "M6", [96.9, 40.0, 97.038, 40.1])])

    def block(name, master, orient, box):
        return {"name": name, "master": master, "orient": orient, "box": box}

    tile = dict(copy.deepcopy(common), design="lomami_tile", die=[0.0, 0.0, 294.138, 288.09],
                core=[1.08, 1.08, 293.058, 287.01],
                masters={"lomami_lane": {"count": 4, "area": 100.0 * 118.0, "block": True},
                         "lomami_sweep": {"count": 1, "area": 68.0 * 118.0, "block": True},
                         "DFFHQNx1_ASAP7_75t_L": {"count": 20000, "area": 0.3, "block": False},
                         "BUFx2_ASAP7_75t_SL": {"count": 2000, "area": 0.1, "block": False}},
                blocks=[block("u_lane0", "lomami_lane", "R0", [1.104, 21.12, 101.112, 139.05]),
                        block("u_lane1", "lomami_lane", "MY", [193.05, 21.12, 293.058, 139.05]),
                        block("u_lane2", "lomami_lane", "MX", [1.104, 169.082, 101.112, 287.0]),
                        block("u_lane3", "lomami_lane", "R180", [193.05, 169.082, 293.058, 287.0]),
                        block("u_sweep", "lomami_sweep", "R0", [113.088, 169.082, 181.074, 287.0])],
                pins=[pin("mtx_data[0]", "M5", [20.0, 0.1, 20.024, 0.3]),
                      pin("mtx_valid", "M7", [30.0, 0.1, 30.032, 0.3]),
                      pin("vld_data[0]", "M7", [40.0, 0.1, 40.032, 0.3]),
                      pin("vst_ready", "M5", [50.0, 0.1, 50.024, 0.3]),
                      pin("core_clk", "M4", [0.1, 144.03, 0.3, 144.054]),
                      pin("mgmt_clk", "M6", [0.1, 150.0, 0.3, 150.032]),
                      pin("reg_req", "M4", [0.1, 152.0, 0.3, 152.024]),
                      pin("scan_in[0]", "M6", [0.1, 160.0, 0.3, 160.032])])
    tile["signal_layers"].append("M7")
    floorplans = {"lane": {"die_area": list(lane["die"]), "utilization": 0.52},
                  "sweep": {"die_area": list(sweep["die"]), "utilization": 0.54}}
    return {"lane": lane, "sweep": sweep, "tile": tile}, floorplans


def self_test():
    def scale(level, master, factor):
        def change(facts, floorplans):
            entry = facts[level]["masters"][master]
            entry["count"] = round(entry["count"] * factor)
        return change

    def move(dx, dy, *names):
        def change(facts, floorplans):
            for block in facts["tile"]["blocks"]:
                if block["name"] in names:
                    block["box"] = [block["box"][0] + dx, block["box"][1] + dy,
                                    block["box"][2] + dx, block["box"][3] + dy]
        return change

    def repin(level, name, layer=None, box=None):
        def change(facts, floorplans):
            for pin in facts[level]["pins"]:
                if pin["name"] == name:
                    pin["layer"] = layer or pin["layer"]
                    pin["box"] = box or pin["box"]
        return change

    def setting(level, key, value):
        def change(facts, floorplans):
            facts[level][key] = value
        return change

    def wider_tile(facts, floorplans):
        facts["tile"]["die"][2] = facts["tile"]["die"][3] / 0.85

    def wider_lane(facts, floorplans):
        facts["lane"]["die"][2] += 5.0

    def slvt_lane(facts, floorplans):
        masters = facts["lane"]["masters"]
        logic = masters["INVx1_ASAP7_75t_R"]["count"] + masters["BUFx2_ASAP7_75t_SL"]["count"]
        masters["BUFx2_ASAP7_75t_SL"]["count"] = round(0.4 * logic)
        masters["INVx1_ASAP7_75t_R"]["count"] = logic - round(0.4 * logic)

    def slvt_top(facts, floorplans):
        facts["tile"]["masters"]["BUFx2_ASAP7_75t_SL"]["count"] = 400000

    def fillers(facts, floorplans):
        facts["lane"]["masters"]["FILLERxp5_ASAP7_75t_SL"]["count"] *= 20
        facts["lane"]["masters"]["DECAPx10_ASAP7_75t_R"] = {"count": 500, "area": 1.0, "block": False}

    def unknown_pin(facts, floorplans):
        facts["tile"]["pins"].append({"name": "debug_out", "type": "SIGNAL", "layer": "M4",
                                      "box": [0.1, 170.0, 0.3, 170.024]})

    def three_lanes(facts, floorplans):
        facts["tile"]["blocks"] = [block for block in facts["tile"]["blocks"] if block["name"] != "u_lane3"]

    cases = [
        ("good databases", None, set()),
        ("fillers and decaps left out of lane utilization", fillers, set()),
        ("lane at 63% utilization", scale("lane", "INVx1_ASAP7_75t_R", 1.3), {"lane.utilization"}),
        ("sweep at 48% utilization", scale("sweep", "INVx1_ASAP7_75t_R", 0.8), {"sweep.utilization"}),
        ("lane with 40% SLVT cells", slvt_lane, {"lane.slvt", "tile.slvt"}),
        ("top cells push the tile over 35% SLVT", slvt_top, {"tile.slvt"}),
        ("lane die 5 um wider than its floorplan", wider_lane, {"lane.outline"}),
        ("tile aspect 0.85", wider_tile, {"tile.outline"}),
        ("lower lanes 0.06 um up onto the tracks", move(0.0, 0.06, "u_lane0", "u_lane1"), set()),
        ("sweep moved 6 um east", move(6.0, 0.0, "u_sweep"), {"tile.channels"}),
        ("lane 1 moved 13 um west into the middle column", move(-13.0, 0.0, "u_lane1"), {"tile.channels"}),
        ("lane 0 moved 1 um up into the band", move(0.0, 1.0, "u_lane0"), {"tile.channels"}),
        ("lower lanes 0.5 um up into the band", move(0.0, 0.5, "u_lane0", "u_lane1"), {"tile.channels"}),
        ("lane 1 0.5 um down into the strip", move(0.0, -0.5, "u_lane1"), {"tile.channels"}),
        ("sweep 0.5 um above the core", move(0.0, 0.5, "u_sweep"), {"tile.channels"}),
        ("three lanes", three_lanes, {"tile.database", "tile.channels"}),
        ("no partition instances", setting("tile", "blocks", []), {"tile.database", "tile.channels"}),
        ("mtx_data[0] on M4", repin("tile", "mtx_data[0]", layer="M4"), {"tile.pins"}),
        ("reg_req on the south edge", repin("tile", "reg_req", box=[60.0, 0.1, 60.024, 0.3]), {"tile.pins"}),
        ("core_clk 20 um off the middle", repin("tile", "core_clk", box=[0.1, 164.03, 0.3, 164.054]),
         {"tile.pins"}),
        ("a tile pin in no row", unknown_pin, {"tile.pins"}),
        ("lane ps_sum[0] on the west edge", repin("lane", "ps_sum[0]", box=[0.0, 60.0, 0.1, 60.1]),
         {"lane.pins"}),
        ("lane wire on M7", setting("lane", "signal_layers", ["M2", "M7"]), {"lane.layers"}),
        ("sweep pin ps0_sum[0] on M2", repin("sweep", "ps0_sum[0]", layer="M2"), {"sweep.layers"}),
        ("tile wire on M8", setting("tile", "signal_layers", ["M2", "M8"]), {"tile.layers"}),
        ("lane with unrouted nets", setting("lane", "unrouted_nets", 12), {"lane.database"}),
        ("lane with an unplaced cell", setting("lane", "unplaced", 1), {"lane.database"}),
        ("sweep without wires", setting("sweep", "routed_nets", 0), {"sweep.database"}),
        ("tile database of another design", setting("tile", "design", "lomami_lane"), {"tile.database"}),
    ]

    wrong = 0
    for description, change, expected in cases:
        facts, floorplans = synthetic_facts()
        if change:
            change(facts, floorplans)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            results = run_checks(["lane", "sweep", "tile"], facts, "final", floorplans, {})
        failed = {f"{level}.{key}" for level, checks in results.items() for key in checks.failures}
        ok = failed == expected
        wrong += not ok
        first = next((line.strip() for line in output.getvalue().splitlines() if line.startswith("     ")), "")
        print(f"{'ok   ' if ok else 'WRONG'} {description}: "
              f"{'fails ' + ', '.join(sorted(failed)) if failed else 'passes'}"
              + (f"  ({first})" if failed else ""))
        if not ok:
            print(output.getvalue())
    print(f"{len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*")
    parser.add_argument("--stage", choices=sorted(STAGES), default="final")
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--facts", metavar="DIR", help="read LEVEL.json dumps from DIR instead of the databases")
    parser.add_argument("--work", default="build/physical", metavar="DIR")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    parser.add_argument("--out", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.dump:
        with open(arguments.out, "w") as handle:
            json.dump(dump_database(arguments.dump), handle)
        return 0
    if arguments.self_test:
        return self_test()

    levels = [level for level in ("lane", "sweep", "tile") if level in arguments.levels]
    if not levels or len(levels) != len(set(arguments.levels)):
        parser.error("levels are lane, sweep and tile")
    databases = {level: f"build/{level}/results/asap7/{level}/base/{STAGES[arguments.stage]}" for level in DESIGNS}
    for item in arguments.odb:
        level, _, path = item.partition("=")
        if level not in DESIGNS or not path:
            parser.error(f"--odb {item}: expected LEVEL=FILE")
        databases[level] = path

    needed = sorted(set(levels) | ({"lane", "sweep"} if "tile" in levels else set()))
    facts, problems = read_facts(needed, databases, arguments.work, arguments.facts)
    floorplans = {}
    for level in set(levels) - {"tile"}:
        path = f"build/{level}/floorplan/floorplan.json"
        if not os.path.isfile(path):
            problems.append(f"no {path}")
            continue
        with open(path) as handle:
            floorplans[level] = json.load(handle)
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"0 passed, {len(problems)} failed")
        return 1

    if arguments.facts:
        print(f"dumps read from {arguments.facts}")
    results = run_checks(levels, facts, arguments.stage, floorplans, pending_rows("physical"))
    passed = sum(checks.passed for checks in results.values())
    failed = sum(checks.failed for checks in results.values())
    opened = sum(checks.open for checks in results.values())
    print(f"{passed} passed, {failed} failed, {opened} open")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
