#!/usr/bin/env python3
"""Cells and area of each unit under the top, from a hierarchical Yosys stat report."""

import re
import sys

PLANNED = {
    "corr_tile": {"job_ctrl": 1000, "carrier_nco": 500, "code_gen": 600, "corr_array": 8300,
                  "dump_mag": 4000, "sum_rmw": 900, "max_search": 700},
}


MACRO_AREA = {}
# sg13g2_sdfrbpq_1 against sg13g2_dfrbpq_1
SCAN_FLOP_EXTRA = 63.504 - 48.9888


def note_macro_area(module):
    """Yosys rounds large cell areas; a module's exact area less its other cells gives a macro's."""
    areas = module.get("cell_area", {})
    macros = [cell for cell in areas if cell.startswith("RM_")]
    if len(macros) != 1:
        return
    others = sum(float(value) for cell, value in areas.items() if cell not in macros)
    MACRO_AREA[macros[0]] = (module["area"] - others) / module["cells"][macros[0]]


def base_name(name):
    name = name.lstrip("\\")
    if name.startswith("$paramod"):
        name = name.split("\\")[1]
    return name


def parse(path):
    modules = {}
    current = None
    in_submodules = False
    with open(path) as stream:
        for line in stream:
            header = re.match(r"=== (.+) ===", line)
            if header:
                name = header.group(1)
                current = None if name == "design hierarchy" else base_name(name)
                if current:
                    modules[current] = {"cells": {}, "children": {}, "area": 0.0}
                in_submodules = False
                continue
            if not current:
                continue
            area = re.match(r"\s*Chip area for module '(.+)': ([\d.]+)", line)
            if area:
                modules[current]["area"] = float(area.group(2))
                note_macro_area(modules[current])
                continue
            row = re.match(r"\s*(\d+)\s+\S+\s+(.*\S)\s*$", line)
            if not row:
                continue
            count, label = int(row.group(1)), row.group(2)
            if label == "submodules":
                in_submodules = True
            elif label.startswith("sg13g2_") or label.startswith("RM_"):
                modules[current]["cells"][label] = count
                modules[current].setdefault("cell_area", {})[label] = line.split()[1]
            elif in_submodules:
                modules[current]["children"][base_name(label)] = count
    return modules


def totals(modules, name):
    module = modules[name]
    cells = dict(module["cells"])
    area = module["area"]
    for child, count in module["children"].items():
        child_cells, child_area = totals(modules, child)
        for cell, number in child_cells.items():
            cells[cell] = cells.get(cell, 0) + count * number
        area += count * child_area
    return cells, area


def row(name, cells, area, planned):
    macros = sum(n for c, n in cells.items() if c.startswith("RM_"))
    logic = sum(n for c, n in cells.items() if c.startswith("sg13g2_"))
    buffers = sum(n for c, n in cells.items() if re.match(r"sg13g2_buf_\d", c))
    flops = sum(n for c, n in cells.items() if re.match(r"sg13g2_s?df", c))
    gates = sum(n for c, n in cells.items() if "lgcp" in c)
    macro_area = sum(n * MACRO_AREA[c] for c, n in cells.items() if c.startswith("RM_"))
    plan = f"{planned:>8,}" if planned else f"{'':>8}"
    return (f"{name:<14}{logic:>8,}{buffers:>9,}{logic - buffers:>9,}{flops:>7,}{gates:>6}"
            f"{area - macro_area:>12,.0f}{macros:>7}{macro_area:>12,.0f}  {plan}")


def main():
    top, stat, output = sys.argv[1:4]
    modules = parse(stat)
    planned = PLANNED.get(top, {})
    lines = [f"# cells per unit of {top}, from {stat}; written by flow/lib/synth_units.py",
             "# cells: standard cells; unbuffered: without the buffers that ABC adds, which the floorplan removes",
             f"{'unit':<14}{'cells':>8}{'buffers':>9}{'unbuf':>9}{'flops':>7}{'gates':>6}"
             f"{'cell_um2':>12}{'macros':>7}{'macro_um2':>12}  {'planned':>8}"]
    glue = {"cells": modules[top]["cells"], "children": {}, "area": modules[top]["area"]}
    modules["(top glue)"] = glue
    for child, count in sorted(modules[top]["children"].items()):
        cells, area = totals(modules, child)
        cells = {cell: count * number for cell, number in cells.items()}
        name = child if count == 1 else f"{child} x{count}"
        lines.append(row(name, cells, count * area, planned.get(child)))
    lines.append(row("(top glue)", glue["cells"], glue["area"], None))
    cells, area = totals(modules, top)
    lines.append(row("total", cells, area, sum(planned.values()) if planned else None))
    plain_flops = sum(n for c, n in cells.items() if re.match(r"sg13g2_df", c))
    macro_area = sum(n * MACRO_AREA[c] for c, n in cells.items() if c.startswith("RM_"))
    scanned = area - macro_area + plain_flops * SCAN_FLOP_EXTRA
    lines.append(f"cell area with scan flops: {scanned:,.0f} um2; with macros: {scanned + macro_area:,.0f} um2")
    for utilization in (0.50, 0.54, 0.58):
        lines.append(f"core area at {utilization:.0%}: {(scanned + macro_area) / utilization:,.0f} um2")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
