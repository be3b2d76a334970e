#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan targets.

usage: check_floorplan.py LEVEL [--odb FILE] [--flow DIR]

Run from the repository root. The placed database defaults to the level's
global placement; --flow points at another copy of flow/ for the settings.
A miss that stands in signoff/pending under floorplan.LEVEL.ITEM is printed
as open and does not fail the run.
"""
import argparse
import json
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Targets by level
# Utilization counts cells, taps and SRAMs over the core. The starting figure
# comes from the sized floorplan. The placer first strips the synthesis
# buffers and then adds its own, so the placed figure may fall 2 points
# below the start or grow 8 points above it.
START_TOLERANCE = 0.005
PLACED_SHRINK = 0.02
PLACED_GROWTH = 0.08
CHAIN_TARGET = 1000
CHAIN_TOLERANCE = 0.25
SRAM_WIDTH = 16.72
PIN_CHANNEL = (8.0, 12.0)
CROSSBAR_REACH = 60.0

LEVELS = {
    "lane": {
        "chains": "LANE_CHAINS",
        "utilization": 0.52,
        "srams": {"u_bank_x": {"flush": ("north", "east")}, "u_bank_b": {"flush": ("north",)}},
        "inner": ("north", "east"),
        "corner": ("north", "east"),
        "crossbar": ("bk_", "rq_", "rs_"),
        "edges": {"blk_": ("east",), "ps_": ("north", "east")},
    },
    "sweep": {
        "chains": "SWEEP_CHAINS",
        "utilization": 0.54,
        "srams": {"u_stack": {"flush": ("north", "east")}},
        "inner": ("south", "east", "west"),
        "middle": "south",
        "crossbar": ("rq_", "rs_"),
        "edges": {"blk_": ("south",), "rr_": ("south",), "ps0_": ("south",),
                  "ps1_": ("south",), "ps2_": ("west",), "ps3_": ("east",)},
    },
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Checks:
    def __init__(self, level, pending, prefix="floorplan"):
        self.level = level
        self.pending = pending
        self.prefix = prefix
        self.failed = 0
        self.passed = 0
        self.open = 0

    def item(self, key, name, problems, note=""):
        if problems:
            reason = self.pending.get(f"{self.prefix}.{self.level}.{key}")
            if reason:
                self.open += 1
                print(f"OPEN {name}  (pending: {reason})")
            else:
                self.failed += 1
                print(f"FAIL {name}")
            for problem in problems[:15]:
                print(f"     {problem}")
            if len(problems) > 15:
                print(f"     ... {len(problems) - 15} more")
        else:
            self.passed += 1
            print(f"PASS {name}{'  (' + note + ')' if note else ''}")


def flow_settings(level, flow_dir, names):
    """Effective ORFS variables of the level, as the flow sees them."""
    command = ["make", "-s", "-C", FLOW_HOME,
               f"DESIGN_CONFIG={os.path.abspath(flow_dir)}/{level}/config.mk",
               f"WORK_HOME={os.path.abspath('build/' + level)}"] + [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            settings[name] = value.strip()
    return settings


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

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()), "pitch": {}}
    for layer in LAYER_ORDER:
        tech_layer = tech.findLayer(layer)
        facts["pitch"][layer] = um(tech_layer.getPitch())

    facts["pins"] = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                facts["pins"].append({"name": bterm.getName(), "type": bterm.getSigType(),
                                      "layer": shape.getTechLayer().getName(), "box": box(shape)})

    facts["macros"], facts["cells"] = [], []
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        bbox = box(inst.getBBox())
        area += um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            facts["macros"].append({"name": inst.getName(), "master": master.getName(),
                                    "orient": inst.getOrient(), "box": bbox,
                                    "status": inst.getPlacementStatus()})
        else:
            facts["cells"].append([master.getName(), (bbox[0] + bbox[2]) / 2, (bbox[1] + bbox[3]) / 2])
    facts["instance_area"] = area
    core = block.getCoreArea()
    row, site = round(0.27 * dbu), round(0.054 * dbu)
    facts["unlegalized"] = sum(
        1 for inst in block.getInsts() if not inst.getMaster().isBlock()
        and ((inst.getLocation()[1] - core.yMin()) % row or (inst.getLocation()[0] - core.xMin()) % site))
    facts["rows"] = [box(row.getBBox()) for row in block.getRows()]

    # Scan chains, traced from each scan_in through buffers and flops
    def loads(net):
        found = []
        if net is None:
            return found
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                found.append(iterm)
        return found

    def follow(net, seen):
        """The next SI pin or scan_out port reached from a net through buffers."""
        stack, hits = [net], []
        while stack:
            current = stack.pop()
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            for bterm in current.getBTerms():
                if bterm.getName().startswith("scan_out"):
                    hits.append(("port", bterm.getName()))
            for iterm in loads(current):
                master = iterm.getInst().getMaster().getName()
                if iterm.getMTerm().getName() == "SI":
                    hits.append(("flop", iterm.getInst()))
                elif master.startswith("BUF") or master.startswith("HB"):
                    stack.append(iterm.getInst().findITerm("Y").getNet())
        return hits

    def clock_root(inst):
        net = inst.findITerm("CLK").getNet()
        for _ in range(64):
            if net is None:
                return None
            for bterm in net.getBTerms():
                return bterm.getName()
            driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
            if driver is None:
                return None
            inst = driver.getInst()
            upstream = inst.findITerm("CLK") or inst.findITerm("A")
            net = upstream.getNet() if upstream else None
        return None

    chains = []
    k = 0
    while block.findBTerm(f"scan_in[{k}]") is not None:
        net = block.findBTerm(f"scan_in[{k}]").getNet()
        flops, seen, end, clocks, problem = [], set(), None, set(), None
        while True:
            hits = follow(net, seen)
            if len(hits) != 1:
                problem = f"{len(hits)} scan loads after {len(flops)} flops"
                break
            kind, target = hits[0]
            if kind == "port":
                end = target
                break
            flops.append(target.getName())
            clocks.add(clock_root(target))
            net = target.findITerm("QN").getNet()
        chains.append({"input": f"scan_in[{k}]", "output": end, "flops": flops,
                       "clocks": sorted(str(c) for c in clocks), "problem": problem})
        k += 1
    facts["chains"] = chains
    facts["scan_flops"] = sum(1 for name, *_ in facts["cells"] if name.startswith("SDFH"))
    facts["plain_flops"] = [name for name, *_ in facts["cells"]
                            if name.startswith(("DFF", "DHL", "DLL", "SDFL"))]
    facts["signal_layers_used"] = sorted({
        wire_layer for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
        for wire_layer in wire_layers(net)})
    return facts


def wire_layers(net):
    wire = net.getWire()
    if wire is None:
        return set()
    import odb
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


def edge_of(pin, die):
    x0, y0, x1, y1 = pin["box"]
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)


def pin_sides(target, facts):
    """A partition's signal pins against its pin table and the edge tracks."""
    die = facts["die"]
    problems = []
    width = die[2] - die[0]
    by_edge = {}
    for pin in facts["pins"]:
        if pin["type"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin, die)
        by_edge.setdefault((edge, pin["layer"]), []).append(pin)
        name = pin["name"]
        if edge not in target["inner"]:
            problems.append(f"{name} on the {edge} edge, which faces away from the tile's core")
        for prefix, edges in target["edges"].items():
            if name.startswith(prefix) and edge not in edges:
                problems.append(f"{name} on the {edge} edge, not {' or '.join(edges)}")
        if name.startswith(target["crossbar"]):
            x = (pin["box"][0] + pin["box"][2]) / 2
            y = (pin["box"][1] + pin["box"][3]) / 2
            if "corner" in target:
                reach = (die[2] - x) + (die[3] - y)
                if reach > CROSSBAR_REACH:
                    problems.append(f"{name} lies {reach:.1f} um from the inner corner")
            else:
                if edge != target["middle"] or abs(x - width / 2) > 20.0:
                    problems.append(f"{name} is {x - width / 2:+.1f} um from the {target['middle']} edge's middle")
    problems += track_problems(by_edge, facts)
    return problems, by_edge


def track_problems(by_edge, facts):
    """Pins of one edge and layer: two tracks apart, at most half the tracks."""
    die = facts["die"]
    problems = []
    for (edge, layer), pins in sorted(by_edge.items()):
        pitch = facts["pitch"][layer]
        along = 0 if edge in ("north", "south") else 1
        spans = sorted((p["box"][along] + p["box"][along + 2]) / 2 for p in pins)
        gaps = [b - a for a, b in zip(spans, spans[1:])]
        tight = [g for g in gaps if g < 2 * pitch - 0.001]
        length = (die[2] - die[0]) if along == 0 else (die[3] - die[1])
        if tight:
            problems.append(f"{len(tight)} {layer} pins on the {edge} edge closer than two tracks")
        if len(pins) > length / pitch / 2:
            problems.append(f"{len(pins)} {layer} pins on the {edge} edge, over half its tracks")
    return problems


def package_constant(name):
    """A scan chain count of the package, the RTL's own figure."""
    with open("rtl/lomami_pkg.sv") as handle:
        for line in handle:
            match = re.search(rf"\b{name}\s*=\s*(\d+)", line)
            if match:
                return int(match.group(1))
    return None


def pending_rows(prefix="floorplan"):
    rows = {}
    if os.path.isfile("signoff/pending"):
        with open("signoff/pending") as handle:
            for line in handle:
                key, _, reason = line.strip().partition(" ")
                if key.startswith(prefix + "."):
                    rows[key] = reason.strip()
    return rows


def check(level, facts, settings, floorplan):
    target = LEVELS[level]
    checks = Checks(level, pending_rows())
    core, die = facts["core"], facts["die"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Routing layers
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != "M6":
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M6")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        problems.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    for pin in facts["pins"]:
        if pin["type"] in ("POWER", "GROUND"):
            if pin["layer"] != "M6":
                problems.append(f"supply pin {pin['name']} on {pin['layer']}, not an M6 strap")
        elif pin["layer"] not in ("M3", "M4", "M5", "M6"):
            problems.append(f"pin {pin['name']} on {pin['layer']}")
    above = [layer for layer in facts["signal_layers_used"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M6")]
    if above:
        problems.append(f"signal wires on {', '.join(above)}")
    if not any(pin["type"] == "POWER" for pin in facts["pins"]) or not any(pin["type"] == "GROUND" for pin in facts["pins"]):
        problems.append("no VDD or VSS pin")
    checks.item("layers", "layers: signals M1 to M6, pins on M3 to M6, supply pins on M6", problems)

    # Utilization
    start = floorplan["utilization"]
    placed = facts["instance_area"] / core_area
    goal = target["utilization"]
    problems = []
    if abs(start - goal) > START_TOLERANCE:
        problems.append(f"starting utilization {start:.3f} against {goal:.2f} +- {START_TOLERANCE}")
    if not goal - PLACED_SHRINK <= placed <= goal + PLACED_GROWTH:
        problems.append(f"placed utilization {placed:.3f} outside {goal - PLACED_SHRINK:.2f} to {goal + PLACED_GROWTH:.2f}")
    checks.item("utilization", f"utilization: start {goal:.0%}, placed {goal - PLACED_SHRINK:.0%} to {goal + PLACED_GROWTH:.0%}", problems,
                f"start {start:.1%}, placed {placed:.1%}")

    # SRAMs: count, orientation and position
    problems = []
    macros = {}
    for macro in facts["macros"]:
        for key in target["srams"]:
            if key in macro["name"]:
                macros[key] = macro
    if len(facts["macros"]) != len(target["srams"]) or len(macros) != len(target["srams"]):
        problems.append(f"found {[m['name'] for m in facts['macros']]}")
    for key, macro in macros.items():
        x0, y0, x1, y1 = macro["box"]
        if macro["orient"] != "R0":
            problems.append(f"{key} is {macro['orient']}: its pins must stay on the west edge, toward the logic")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{key} is {macro['status']}, not fixed")
        if x0 - core[0] < 10.0:
            problems.append(f"{key} pins face the core edge at {x0 - core[0]:.2f} um")
        edges = {"north": core[3] - y1, "south": y0 - core[1], "east": core[2] - x1, "west": x0 - core[0]}
        for edge in target["srams"][key]["flush"]:
            if abs(edges[edge]) > 0.01:
                problems.append(f"{key} is {edges[edge]:.3f} um off the {edge} core edge")
    if "u_bank_x" in macros and "u_bank_b" in macros:
        channel = macros["u_bank_x"]["box"][0] - macros["u_bank_b"]["box"][2]
        if not PIN_CHANNEL[0] <= channel <= PIN_CHANNEL[1]:
            problems.append(f"pin channel between b and x is {channel:.2f} um")
    checks.item("srams", "SRAMs: upright, flush with their corner, pins toward the logic", problems)

    # Keep-outs: no row inside an SRAM's halo, no cell centred on an SRAM
    halo_x = float(settings.get("MACRO_ROWS_HALO_X") or 0)
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y") or 0)
    problems = []
    if halo_x < 2.0 or halo_y < 2.0:
        problems.append(f"SRAM row halo {halo_x} x {halo_y} um, under 2 um")
    for macro in facts["macros"]:
        x0, y0, x1, y1 = macro["box"]
        keep = (x0 - halo_x + 0.01, y0 - halo_y + 0.01, x1 + halo_x - 0.01, y1 + halo_y - 0.01)
        rows = [row for row in facts["rows"]
                if row[0] < keep[2] and row[2] > keep[0] and row[1] < keep[3] and row[3] > keep[1]]
        if rows:
            problems.append(f"{len(rows)} rows inside the halo of {macro['name']}")
        # Global placement may leave cells over a macro; legalization moves them.
        cells = [cell for cell in facts["cells"] if x0 < cell[1] < x1 and y0 < cell[2] < y1]
        if cells and not facts["unlegalized"]:
            problems.append(f"{len(cells)} cells placed on {macro['name']}")
    checks.item("keepouts", f"keep-outs: {halo_x:g} x {halo_y:g} um around every SRAM", problems)

    # Pin sides
    problems, by_edge = pin_sides(target, facts)
    checks.item("pins", "pins: inner edges, crossbar pins near the crossbar, at most half the tracks", problems,
                ", ".join(f"{edge} {layer} {len(pins)}" for (edge, layer), pins in sorted(by_edge.items())))

    # Scan chains
    problems = []
    chains = facts["chains"]
    lengths = [len(chain["flops"]) for chain in chains]
    planned = package_constant(target["chains"])
    if len(chains) != planned:
        problems.append(f"{len(chains)} chains, not the package's {target['chains']} = {planned}")
    for chain in chains:
        if chain["problem"]:
            problems.append(f"{chain['input']}: {chain['problem']}")
        elif chain["output"] != chain["input"].replace("scan_in", "scan_out"):
            problems.append(f"{chain['input']} ends at {chain['output']}")
        if chain["clocks"] != ["core_clk"]:
            problems.append(f"{chain['input']} holds flops clocked from {chain['clocks']}")
    stitched = sum(lengths)
    if stitched != facts["scan_flops"]:
        problems.append(f"{stitched} flops on chains of {facts['scan_flops']} scan flops")
    if facts["plain_flops"]:
        problems.append(f"{len(facts['plain_flops'])} flops without scan ({facts['plain_flops'][0]}, ...)")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {lengths} differ by more than one")
    if lengths and max(lengths) > CHAIN_TARGET * (1 + CHAIN_TOLERANCE):
        problems.append(f"chains of {max(lengths)} flops, over about {CHAIN_TARGET}")
    checks.item("scan", f"scan: {planned} balanced core_clk chains of about 1,000 flops, every flop on one",
                problems, f"lengths {lengths}")
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--odb")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.dump:
        with open(arguments.dump, "w") as handle:
            json.dump(dump_database(arguments.odb), handle)
        return 0

    level = arguments.level
    odb_path = arguments.odb or f"build/{level}/results/asap7/{level}/base/3_3_place_gp.odb"
    dump = f"build/{level}/floorplan_facts.json"
    run = subprocess.run(["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__),
                          level, "--odb", odb_path, "--dump", dump], capture_output=True, text=True)
    if run.returncode or not os.path.isfile(dump):
        print(run.stdout[-2000:], run.stderr[-2000:])
        print(f"FAIL reading {odb_path}\n0 passed, 1 failed")
        return 1
    with open(dump) as handle:
        facts = json.load(handle)
    os.remove(dump)
    with open(f"build/{level}/floorplan/floorplan.json") as handle:
        floorplan = json.load(handle)
    settings = flow_settings(level, arguments.flow,
                             ["MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"])

    print(f"{level}: {odb_path}")
    checks = check(level, facts, settings, floorplan)
    print(f"{checks.passed} passed, {checks.failed} failed, {checks.open} open")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
