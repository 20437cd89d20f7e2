#!/usr/bin/env python3
# BANNU-GPM cell table by unit

import json
import os
import sys

stat_path, table_path = sys.argv[1], sys.argv[2]
with open(stat_path) as handle:
    text = handle.read()
stat = json.loads(text[text.index("{"):])

# Collect each unit's own cells and area
# Yosys gives a parent's area with its submodules inside, so their share is taken off again.
modules = {module.lstrip("\\"): figures for module, figures in stat["modules"].items()}
rows = []
for module, figures in modules.items():
    name = module.split("$")[0]
    by_type = figures.get("num_cells_by_type", {})
    cells = figures.get("num_cells", 0)
    area = figures.get("area", 0.0)
    macros = sum(count for kind, count in by_type.items() if "fakeram" in kind)
    for kind, count in by_type.items():
        if kind.lstrip("\\") in modules:
            cells -= count
            area -= count * modules[kind.lstrip("\\")].get("area", 0.0)
    rows.append((name, cells - macros, area, macros))
rows.sort(key=lambda row: (row[0] != "bannu_gpm", row[0]))

# Total the flat design
total_cells = sum(row[1] for row in rows)
total_area = sum(row[2] for row in rows)
total_macros = sum(row[3] for row in rows)
print(f"cell_table: {len(rows)} modules, {total_cells} cells, {total_macros} macros")

# Write the table
header = ("Unit", "Cells", "Area (um2)", "Macros")
lines = [
    "Synthesis cells by unit",
    "=======================",
    "",
    "Cells are counted after mapping, before the units are flattened. The",
    "top's row holds the reset synchronisers, wrappers and glue at the top",
    "level. Area includes the macros. Every synthesis rewrites this table",
    "with scripts/cell_table.py and keeps the sections below it.",
    "",
]
body = [(name, str(cells), f"{area:.1f}", str(macros)) for name, cells, area, macros in rows]
body.append(("total", str(total_cells), f"{total_area:.1f}", str(total_macros)))
widths = [max(len(row[i]) for row in body + [header]) for i in range(4)]
rule = "  ".join("=" * width for width in widths)
lines.append(rule)
lines.append("  ".join(header[i].ljust(widths[i]) for i in range(4)).rstrip())
lines.append(rule)
for row in body:
    lines.append("  ".join(row[i].ljust(widths[i]) for i in range(4)).rstrip())
lines.append(rule)

# Keep the sections written below the table
kept = []
if os.path.exists(table_path):
    with open(table_path) as handle:
        old = handle.read().split("\n")
    for i in range(1, len(old) - 1):
        if old[i + 1].startswith("---") and old[i].strip() and not old[i].startswith("="):
            kept = old[i:]
            break
if kept:
    print(f"cell_table: kept {len(kept)} lines below the table")
    lines += [""] + kept
    while lines[-1] == "":
        lines.pop()
with open(table_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
