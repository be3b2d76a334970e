#!/usr/bin/env python3
"""Size a partition's die and core from its synthesized area."""
import json
import math
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")

UTILIZATION = {"lane": 0.52, "sweep": 0.54}
# A lane about 1.36 times as tall as it is wide makes the tile square: two
# lanes, the sweep and two channels across, two lanes, the band and the strip
# up (derived in the specification, section Floorplan).
LANE_ASPECT = 1.36
SRAM = "fakeram_256x128"

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 1.08             # die to core, four rows, room for pin access
HALO = 2.0                # rows kept clear around each SRAM
SPREAD = 0.06             # placement density above the cells' share of the free area
TAP_AREA = 0.108 * 0.27
TAP_DISTANCE = 25.0


def lef_sizes(path):
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def synthesized_cells(level):
    """Cell counts and areas from the synthesis report."""
    report = f"build/{level}/reports/asap7/{level}/base/synth_stat.txt"
    cells = {}
    with open(report) as handle:
        for line in handle:
            match = re.match(r"\s+(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_75t_\w+|fakeram\S*)\s*$", line)
            if match:
                count, area, name = match.groups()
                cells[name] = (int(count), float(area))
    return cells


def size(level, lane_height=None):
    """Core size of a level at its starting utilization.

    The core holds the standard cells after scan replacement, the well taps
    and the SRAMs at that utilization. A lane keeps the aspect of the first
    floorplan (118 um tall for 100 um wide). The sweep takes the lane's
    height, so that it is never taller, and only its width follows its area.
    """
    cells = synthesized_cells(level)
    sizes = {}
    for vt in ("L", "R", "SL"):
        sizes.update(lef_sizes(os.path.join(LEF_DIR, f"asap7sc7p5t_28_{vt}_1x_220121a.lef")))
    sizes.update(lef_sizes(os.path.join(LEF_DIR, f"{SRAM}.lef")))

    sram_count = cells.get(SRAM, (0, 0.0))[0]
    sram_width, sram_height = sizes[SRAM]
    macro_area = sram_count * sram_width * sram_height
    cell_area = sum(area for name, (count, area) in cells.items() if name != SRAM)

    # Every DFFHQN becomes the SDFH of the same drive before placement.
    scan_area = 0.0
    flops = 0
    for name, (count, area) in cells.items():
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", name)
        if match:
            drive, vt = match.groups()
            scan_width = sizes[f"SDFHx{drive}_ASAP7_75t_{vt}"][0]
            flop_width = sizes[name][0]
            scan_area += count * (scan_width - flop_width) * ROW_HEIGHT
            flops += count

    utilization = UTILIZATION[level]
    tap_area = 0.0
    for _ in range(5):
        core_area = (cell_area + scan_area + tap_area + macro_area) / utilization
        height = lane_height or math.sqrt(core_area * LANE_ASPECT)
        width = core_area / height
        tap_area = height / ROW_HEIGHT * (2 + width / TAP_DISTANCE) * TAP_AREA

    # Rows in steps of eight from four keep the core's top edge on the M4
    # track grid, so an SRAM flush with it has its pins on tracks.
    rows = 8 * round((height / ROW_HEIGHT - 4) / 8) + 4
    total = cell_area + scan_area + tap_area + macro_area
    height = round(rows * ROW_HEIGHT, 3)
    sites = math.ceil(total / utilization / height / SITE_WIDTH)
    width = round(sites * SITE_WIDTH, 3)

    # The placer's target density sits a little above the share of the
    # macro-free core that the cells fill, so that the logic spreads over the
    # whole core instead of packing at the pin edges.
    free = width * height - sram_count * (sram_width + 2 * HALO) * (sram_height + HALO)
    density = math.ceil(100 * ((cell_area + scan_area + tap_area) / free + SPREAD)) / 100

    return {
        "level": level,
        "synthesized_cell_area_um2": round(cell_area, 1),
        "scan_area_um2": round(scan_area, 1),
        "flops": flops,
        "tap_area_um2": round(tap_area, 1),
        "sram_count": sram_count,
        "sram_area_um2": round(macro_area, 1),
        "target_utilization": utilization,
        "utilization": round(total / (width * height), 4),
        "core_width_um": width,
        "core_height_um": height,
        "place_density": density,
        "core_area": [MARGIN, MARGIN, round(MARGIN + width, 3), round(MARGIN + height, 3)],
        "die_area": [0.0, 0.0, round(width + 2 * MARGIN, 3), round(height + 2 * MARGIN, 3)],
    }


def main():
    level = sys.argv[1]
    if level == "lane":
        result = size("lane")
    else:
        result = size(level, size("lane")["core_height_um"])
    out = f"build/{level}/floorplan"
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "floorplan.json"), "w") as handle:
        json.dump(result, handle, indent=2)
    with open(os.path.join(out, "sizes.mk"), "w") as handle:
        handle.write(f"export DIE_AREA = {' '.join(map(str, result['die_area']))}\n")
        handle.write(f"export CORE_AREA = {' '.join(map(str, result['core_area']))}\n")
        handle.write(f"export PLACE_DENSITY = {result['place_density']}\n")
    print(json.dumps(result, indent=2))


main()
