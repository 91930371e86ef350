#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

ASPECT = 1.6
UTILISATION = 0.54
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 16 * SITE_WIDTH
MARGIN_Y = 2 * ROW_HEIGHT


def liberty_areas(path):
    areas = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    if not areas:
        sys.exit(f"outline: no cell areas in {path}")
    return areas


def macro_sizes(memory_list):
    sizes = {}
    for line in Path(memory_list).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        name, lef = line.split()[:2]
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text())
        if not match:
            sys.exit(f"outline: no SIZE in {lef}")
        sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def netlist_cells(path):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def usable_area(height):
    width = ASPECT * height
    side = height / 4
    return (width - 2 * MARGIN_X) * (height - 2 * MARGIN_Y) - (side - MARGIN_X) * (side - MARGIN_Y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--memories", required=True)
    parser.add_argument("--mk", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--height", type=float)
    parser.add_argument("--most-utilisation", type=float, default=0.60)
    arguments = parser.parse_args()

    areas = liberty_areas(arguments.liberty)
    sizes = macro_sizes(arguments.memories)
    counts = netlist_cells(arguments.netlist)

    unknown = [cell for cell in counts if cell not in areas and cell not in sizes]
    if unknown:
        sys.exit(f"outline: cells with no area: {' '.join(sorted(unknown))}")

    cell_area = sum(areas[cell] * count for cell, count in counts.items() if cell in areas)
    macros = {cell: count for cell, count in counts.items() if cell in sizes}
    macro_area = sum(sizes[cell][0] * sizes[cell][1] * count for cell, count in macros.items())
    needed = (cell_area + macro_area) / UTILISATION

    # die height on a grid of four rows, so that the keep-out's side, a quarter of it, ends on a row edge
    low, high = 100.0, 100000.0
    for _ in range(200):
        middle = (low + high) / 2
        if usable_area(middle) < needed:
            low = middle
        else:
            high = middle
    step = 4 * ROW_HEIGHT
    height = round(round(high / step) * step, 3)
    sized_height = height
    if arguments.height:
        height = arguments.height
    width = round(round(ASPECT * height / (2 * SITE_WIDTH)) * 2 * SITE_WIDTH, 3)
    side = height / 4
    core = (MARGIN_X, MARGIN_Y, round(width - MARGIN_X, 3), round(height - MARGIN_Y, 3))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_area = (side - MARGIN_X) * (side - MARGIN_Y)
    utilisation = (cell_area + macro_area) / (core_area - keepout_area)

    figures = {
        "cell_area_um2": round(cell_area, 1),
        "cells": sum(count for cell, count in counts.items() if cell in areas),
        "macro_area_um2": round(macro_area, 1),
        "macros": macros,
        "aspect_target": ASPECT,
        "utilisation_target": UTILISATION,
        "die_um": [0.0, 0.0, width, height],
        "core_um": list(core),
        "keepout_um": [round(width - side, 3), 0.0, width, round(side, 3)],
        "core_area_um2": round(core_area, 1),
        "keepout_core_area_um2": round(keepout_area, 1),
        "aspect": round(width / height, 4),
        "utilisation": round(utilisation, 4),
    }
    figures["sized_height_um"] = sized_height
    Path(arguments.json).write_text(json.dumps(figures, indent=2) + "\n")

    Path(arguments.mk).write_text(
        f"export DIE_AREA = 0 0 {width} {height}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n"
        f"FLOW_MACROS = {' '.join(sorted(macros))}\n"
    )

    Path(arguments.report).write_text(
        f"standard cells       {figures['cells']} cells, {cell_area:,.1f} um2 (synthesized)\n"
        f"macros               {sum(macros.values())}, {macro_area:,.1f} um2\n"
        f"die                  {width:.3f} x {height:.3f} um, aspect {width / height:.4f}\n"
        f"core                 {core[0]} {core[1]} {core[2]} {core[3]}, {core_area:,.1f} um2\n"
        f"keep-out             side {side:.3f} um at the south-east corner, {keepout_area:,.1f} um2 of the core\n"
        f"utilization          {100 * utilisation:.2f}% of the core less the keep-out (target {100 * UTILISATION:.0f}%)\n"
        f"sized height         {sized_height:.3f} um from this netlist, {height:.3f} um used\n"
    )
    print(Path(arguments.report).read_text(), end="")
    if utilisation > arguments.most_utilisation:
        sys.exit(f"outline: {100 * utilisation:.2f}% of the fixed outline's core is over {100 * arguments.most_utilisation:.0f}%")


if __name__ == "__main__":
    main()
