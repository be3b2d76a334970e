#!/usr/bin/env python3
"""Write runs/cell_counts.csv from the synthesis reports of the partitions."""
import csv
import re

RUNS = [
    ("lane", 4, "build/lane/reports/asap7/lane/mults4/synth_stat.txt", "make lane-synth-mults4"),
    ("lane", 2, "build/lane/reports/asap7/lane/mults2/synth_stat.txt", "make lane-synth-mults2"),
    ("sweep", "", "build/sweep/reports/asap7/sweep/base/synth_stat.txt", "make sweep-synth"),
]
PLAN = {"lane": 22000, "sweep": 21000}

rows = []
for level, mults, report, command in RUNS:
    cells = {}
    with open(report) as handle:
        for line in handle:
            match = re.match(r"\s+(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_75t_\w+|fakeram\S*)\s*$", line)
            if match:
                cells[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    standard = {name: value for name, value in cells.items() if "_ASAP7_75t_" in name}
    total = sum(count for count, _ in standard.values())
    buffers = sum(count for name, (count, _) in standard.items() if re.match(r"(BUF|TIE)", name))
    flops = sum(count for name, (count, _) in standard.items() if re.match(r"(DFF|SDF)", name))
    gates = sum(count for name, (count, _) in standard.items() if name.startswith("ICG"))
    slvt = sum(count for name, (count, _) in standard.items() if name.endswith("_SL"))
    area = sum(area for _, area in standard.values())
    rows.append({
        "level": level, "MULTS": mults, "cells": total, "logic_cells": total - buffers,
        "flops": flops, "clock_gates": gates, "srams": cells.get("fakeram_256x128", (0, 0))[0],
        "cell_area_um2": round(area, 1), "slvt_pct": round(100.0 * slvt / total, 1),
        "plan": PLAN[level], "command": command,
    })

with open("runs/cell_counts.csv", "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)
for row in rows:
    print(row)
