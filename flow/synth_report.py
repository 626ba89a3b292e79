#!/usr/bin/env python3
"""Cells by unit from the hierarchical mapping, and the Vt mix of the netlist."""
import json
import re
import sys

MACROS = ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64", "fakeregfile_32x46")
SLVT_LIMIT = 0.35


def liberty_areas(paths):
    areas = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and name and name not in areas:
                areas[name] = float(match.group(1))
    return areas


def leaves(modules, name, areas, memo):
    """Leaf cells, flops, macros and cell area below a module, macros left out of the area."""
    if name in memo:
        return memo[name]
    counts = {"cells": 0, "flops": 0, "macros": 0, "area": 0.0}
    for cell_type, number in modules[name]["num_cells_by_type"].items():
        cell_type = cell_type.lstrip("\\")
        if cell_type in modules:
            below = leaves(modules, cell_type, areas, memo)
            for key in counts:
                counts[key] += number * below[key]
        elif cell_type in MACROS:
            counts["macros"] += number
        else:
            counts["cells"] += number
            counts["area"] += number * areas.get(cell_type, 0.0)
            if re.match(r"(DFF|SDF)", cell_type):
                counts["flops"] += number
    memo[name] = counts
    return counts


def unit_table(units_json, areas):
    modules = {name.lstrip("\\"): module for name, module in json.load(open(units_json))["modules"].items()}
    memo = {}
    rows = {}
    glue = {"instances": 1, "cells": 0, "flops": 0, "macros": 0, "area": 0.0}
    for cell_type, number in modules["loess_h2s"]["num_cells_by_type"].items():
        cell_type = cell_type.lstrip("\\")
        if cell_type not in modules:
            glue["cells"] += number
            glue["area"] += number * areas.get(cell_type, 0.0)
            if re.match(r"(DFF|SDF)", cell_type):
                glue["flops"] += number
            continue
        unit = cell_type.split("$")[0]
        row = rows.setdefault(unit, {"instances": 0, "cells": 0, "flops": 0, "macros": 0, "area": 0.0})
        row["instances"] += number
        for key, value in leaves(modules, cell_type, areas, memo).items():
            row[key] += number * value
    if glue["cells"]:
        rows["(top)"] = glue
    return rows


def main():
    units_json, flat_json, output = sys.argv[1:4]
    rows = unit_table(units_json, liberty_areas(sys.argv[4:]))
    lines = ["Cells by unit (hierarchical quick mapping, macros excluded from cells and area)", ""]
    lines.append(f"{'unit':<16}{'instances':>10}{'cells':>10}{'flops':>8}{'macros':>8}{'area um2':>12}")
    total = {"cells": 0, "flops": 0, "macros": 0, "area": 0.0}
    for unit, row in sorted(rows.items(), key=lambda item: -item[1]["cells"]):
        lines.append(f"{unit:<16}{row['instances']:>10}{row['cells']:>10}{row['flops']:>8}{row['macros']:>8}"
                     f"{row['area']:>12.1f}")
        for key in total:
            total[key] += row[key]
    lines.append(f"{'total':<16}{'':>10}{total['cells']:>10}{total['flops']:>8}{total['macros']:>8}"
                 f"{total['area']:>12.1f}")
    lines.append("")

    flat = json.load(open(flat_json))["design"]["num_cells_by_type"]
    cells = {name.lstrip("\\"): number for name, number in flat.items() if name.lstrip("\\") not in MACROS}
    count = sum(cells.values())
    flavours = {"L": 0, "R": 0, "SL": 0}
    for name, number in cells.items():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if match:
            flavours[match.group(1)] += number
    flops = sum(number for name, number in cells.items() if re.match(r"(DFF|SDF)", name))
    lines.append(f"Flat netlist: {count} cells, {flops} flops, "
                 f"{sum(number for name, number in flat.items() if name.lstrip(chr(92)) in MACROS)} macros")
    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        lines.append(f"  {label:<5}{flavours[flavour]:>8}  {100.0 * flavours[flavour] / max(count, 1):5.1f}%")
    text = "\n".join(lines) + "\n"
    open(output, "w").write(text)
    sys.stdout.write(text)
    if flavours["SL"] > SLVT_LIMIT * count:
        sys.exit(f"SLVT share {flavours['SL'] / count:.1%} is over {SLVT_LIMIT:.0%}")


if __name__ == "__main__":
    main()
