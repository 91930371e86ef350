#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def liberty_areas(path):
    areas = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    return areas


def unit_of(name):
    name = name.lstrip("\\")
    match = re.match(r"gen_lane\[(\d+)\]\.u_lane\.", name)
    if match:
        return f"u_lane[{match.group(1)}]"
    if "." not in name:
        return "top"
    return name.split(".", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    areas = {}
    for path in arguments.liberty:
        for cell, area in liberty_areas(path).items():
            areas.setdefault(cell, area)

    units = {}
    for line in Path(arguments.netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cell, name = match.groups()
        if cell not in areas:
            sys.exit(f"cells_by_unit: {cell} has no area in the Liberty files given")
        entry = units.setdefault(unit_of(name), {"cells": 0, "flops": 0, "area": 0.0, "macros": 0})
        if cell.startswith("RM_"):
            entry["macros"] += 1
            continue
        entry["cells"] += 1
        entry["area"] += areas[cell]
        if re.match(r"sg13g2_s?df", cell):
            entry["flops"] += 1
    if not units:
        sys.exit(f"cells_by_unit: no instances in {arguments.netlist}")

    def order(item):
        match = re.match(r"u_lane\[(\d+)\]", item[0])
        return (1, int(match.group(1))) if match else (0 if item[0] != "top" else 2, item[0])

    lines = [f"{'unit':24} {'cells':>7} {'flops':>6} {'area um2':>11} {'macros':>6}"]
    total = {"cells": 0, "flops": 0, "area": 0.0, "macros": 0}
    for unit, entry in sorted(units.items(), key=order):
        lines.append(f"{unit:24} {entry['cells']:7d} {entry['flops']:6d} {entry['area']:11.1f} {entry['macros']:6d}")
        for key in total:
            total[key] += entry[key]
    lines.append(f"{'total':24} {total['cells']:7d} {total['flops']:6d} {total['area']:11.1f} {total['macros']:6d}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
