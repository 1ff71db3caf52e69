#!/usr/bin/env python3
"""Cells per module from Yosys's stat -json, with and without ABC's buffers."""
import json
import re
import sys

stat_file, out_file = sys.argv[1], sys.argv[2]
modules = json.load(open(stat_file))["modules"]

rows = []
for name, module in modules.items():
    types = module.get("num_cells_by_type", {})
    cells = sum(n for cell, n in types.items() if cell.startswith("sg13g2_"))
    buffers = sum(n for cell, n in types.items() if re.match(r"sg13g2_buf_\d+$", cell))
    flops = sum(n for cell, n in types.items() if re.match(r"sg13g2_s?dfr", cell))
    gates = sum(n for cell, n in types.items() if cell.startswith("sg13g2_slgcp"))
    macros = sum(n for cell, n in types.items() if cell.startswith("RM_IHPSG13_"))
    # slang names a kept module TYPE$PATH, so the path is the instance
    label = name.lstrip("\\")
    rows.append((label, cells, buffers, cells - buffers, flops, gates, macros))

rows.sort()
total = [sum(row[i] for row in rows) for i in range(1, 7)]
with open(out_file, "w") as out:
    out.write(f"{'module':56s} {'cells':>7s} {'buffers':>7s} {'no_buf':>7s} {'flops':>6s} {'gates':>5s} {'macros':>6s}\n")
    for row in rows:
        out.write(f"{row[0]:56s} {row[1]:7d} {row[2]:7d} {row[3]:7d} {row[4]:6d} {row[5]:5d} {row[6]:6d}\n")
    out.write(f"{'total':56s} {total[0]:7d} {total[1]:7d} {total[2]:7d} {total[3]:6d} {total[4]:5d} {total[5]:6d}\n")
print(open(out_file).read(), end="")
