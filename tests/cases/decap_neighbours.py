#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

SITE = 480
ROW = 3780
RAIL = 220
BLOCK_PITCH = 6 * ROW
DECAPS = ("sg13g2_decap_4", "sg13g2_decap_8")
FILLS = ((8, "sg13g2_fill_8"), (4, "sg13g2_fill_4"), (2, "sg13g2_fill_2"), (1, "sg13g2_fill_1"))
SEPARATOR = "sg13g2_fill_2"
BOUNDARY = (189, 4)
METAL1 = (8, 0)
NEAR_EDGE = 0.3

# placed orientations by row, as DEF names them: a neighbour is also tried flipped left to right
ORIENTATIONS = {"N": db.Trans.R0, "FS": db.Trans.M0, "FN": db.Trans.M90, "S": db.Trans.R180}
FLIPPED = {"N": "FN", "FS": "S"}


def cell_widths(layout):
    boundary = layout.find_layer(*BOUNDARY)
    widths = {}
    for cell in layout.each_cell():
        box = cell.bbox_per_layer(boundary)
        if box.empty() or box.left != 0 or box.bottom != 0 or box.top != ROW or box.width() % SITE:
            raise SystemExit(f"{cell.name}: cell boundary {box} is not on the {SITE} x {ROW} site grid")
        widths[cell.name] = box.width()
    return widths


def fill_for(width):
    cells = []
    sites = width // SITE
    for size, name in FILLS:
        while sites >= size:
            cells.append(name)
            sites -= size
    return cells


def placement(orientation, x, y, width):
    # mirrored cells keep their boundary on the same sites
    dx = width if orientation in ("FN", "S") else 0
    dy = ROW if orientation in ("FS", "S") else 0
    return db.Trans(ORIENTATIONS[orientation], x + dx, y + dy)


def closest_metal1(layout, widths, neighbours):
    metal1 = layout.find_layer(*METAL1)
    between_rails = db.Region(db.Box(-100 * ROW, RAIL + 1, 1000 * ROW, ROW - RAIL - 1))

    def shapes(name, orientation, x):
        region = db.Region(layout.cell(name).begin_shapes_rec(metal1))
        return region.transformed(placement(orientation, x, 0, widths[name])) & between_rails

    closest = None
    for decap in DECAPS:
        own = shapes(decap, "N", 0)
        for neighbour in neighbours:
            for orientation in ("N", "FN"):
                for side, x in (("left", -widths[neighbour]), ("right", widths[decap])):
                    pairs = own.separation_check(shapes(neighbour, orientation, x), 1000)
                    for pair in pairs.each():
                        if closest is None or pair.distance() < closest[0]:
                            closest = (pair.distance(), decap, neighbour, orientation, side)
    return closest


def write_layout(arguments):
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(arguments.cells)
    widths = cell_widths(layout)
    neighbours = arguments.neighbours or sorted(widths)
    for name in neighbours:
        if name not in widths:
            raise SystemExit(f"{name} is not a cell of {arguments.cells}")
    gap = int(round(arguments.gap / layout.dbu))
    top = layout.create_cell(arguments.top)
    rows = []

    def place_row(block, decap, cells, y, orientation):
        x = 0
        placed = []
        for name, role, flipped, space in cells:
            x += space
            facing = FLIPPED[orientation] if flipped else orientation
            trans = placement(facing, x, y, widths[name])
            top.insert(db.CellInstArray(layout.cell(name).cell_index(), trans))
            placed.append({"name": name, "role": role, "orientation": facing,
                           "x0": x * layout.dbu, "x1": (x + widths[name]) * layout.dbu})
            x += widths[name]
        rows.append({"block": block, "decap": decap, "orientation": orientation,
                     "y0": y * layout.dbu, "y1": (y + ROW) * layout.dbu, "cells": placed})

    # the neighbour on both sides of the decap, each group ended by a plain fill
    def groups(decap, control, flipped):
        cells = []
        for number, neighbour in enumerate(neighbours):
            middle = fill_for(widths[decap]) if control else [decap]
            side = fill_for(widths[neighbour]) if control and neighbour in DECAPS else [neighbour]
            # the bad control leaves a gap under the Metal1 space beside its first decap site
            space = gap if control and number == 0 else 0
            cells += [(name, "left", flipped, 0) for name in side]
            cells += [(name, "middle", False, 0) for name in middle]
            cells += [(name, "right", flipped, space if index == 0 else 0) for index, name in enumerate(side)]
            cells.append((SEPARATOR, "separator", False, 0))
        return cells

    # rows abut in pairs, the upper one flipped, as in the placed block
    y = 0
    for decap in DECAPS:
        for block in ("decap", "control"):
            for flipped in (False, True):
                cells = groups(decap, block == "control", flipped)
                place_row(block, decap, cells, y, "N")
                place_row(block, decap, cells, y + ROW, "FS")
                y += BLOCK_PITCH

    for decap in DECAPS:
        place_row("alone", decap, [(decap, "middle", False, 0)], y, "N")
        y += BLOCK_PITCH

    Path(arguments.gds).parent.mkdir(parents=True, exist_ok=True)
    layout.write(arguments.gds)
    with open(arguments.map, "w") as stream:
        json.dump({"top": arguments.top, "rows": rows}, stream, indent=1)
    print(f"wrote {arguments.gds}: {len(rows)} rows, {sum(len(row['cells']) for row in rows)} cells, "
          f"{len(neighbours)} neighbours for each decap")
    distance, decap, neighbour, orientation, side = closest_metal1(layout, widths, neighbours)
    print(f"closest Metal1 across a decap edge between the rails: {distance * layout.dbu:.3f} um "
          f"({neighbour} {orientation} on the {side} of {decap})")
    return 0


def read_markers(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise ValueError("missing or empty")
    database = rdb.ReportDatabase("drc")
    database.load(str(path))
    if not any(True for _ in database.each_category()):
        raise ValueError("no rule categories in it")
    markers = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        for value in item.each_value():
            if value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_edge():
                box = value.edge().bbox()
            else:
                raise ValueError(f"a marker of {category.name()} is not a shape: {value}")
            markers.append({"rule": category.name(), "description": category.description, "value": str(value),
                            "box": box})
    return markers


def locate(box, rows):
    middle_x = (box.left + box.right) / 2
    middle_y = (box.bottom + box.top) / 2
    for row in rows:
        if not row["y0"] - NEAR_EDGE <= middle_y <= row["y1"] + NEAR_EDGE:
            continue
        cells = row["cells"]
        for index, cell in enumerate(cells):
            if not cell["x0"] - NEAR_EDGE <= middle_x <= cell["x1"]:
                continue
            # a marker near a cell edge belongs to the pair that meets there
            if middle_x - cell["x0"] < NEAR_EDGE and index > 0:
                return row, cells[index - 1], cell
            if cell["x1"] - middle_x < NEAR_EDGE and index + 1 < len(cells):
                return row, cell, cells[index + 1]
            return row, cell, None
    return None, None, None


def report(arguments):
    log = Path(arguments.log)
    if not log.is_file():
        print(f"FAIL  no DRC log at {log}")
        return 1
    text = log.read_text(errors="replace")
    if re.search(r"generated an exception|Traceback|did not generate", text):
        print(f"FAIL  the DRC run in {log} broke off")
        return 1
    if not re.search(r"KLayout DRC Check (Passed|Failed)", text):
        print(f"FAIL  the DRC log {log} ends without a result")
        return 1
    try:
        markers = read_markers(arguments.lyrdb)
    except Exception as error:
        print(f"FAIL  cannot read the DRC report {arguments.lyrdb}: {error}")
        return 1
    with open(arguments.map) as stream:
        rows = json.load(stream)["rows"]

    findings = {}
    faults = []
    for marker in markers:
        box = marker["box"]
        row, left, right = locate(box, rows)
        where = f"({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f})"
        if row is None:
            faults.append(f"{marker['rule']} outside every row at {where}")
            continue
        pair = f"{left['name']} {left['orientation']}" + (f" | {right['name']} {right['orientation']}" if right else "")
        if row["block"] == "control":
            faults.append(f"{marker['rule']} in a control row, {pair} at {where}")
            continue
        if right is None and left["name"] in DECAPS:
            decap, neighbour, side = left, None, "inside"
        elif right is not None and (right["role"] == "middle" or right["name"] in DECAPS and left["role"] != "middle"):
            decap, neighbour, side = right, left, "left"
        elif right is not None and left["name"] in DECAPS:
            decap, neighbour, side = left, right, "right"
        else:
            faults.append(f"{marker['rule']} away from every decap, {pair} at {where}")
            continue
        name = f"{neighbour['name']} {neighbour['orientation']}" if neighbour else "none"
        key = (f"{decap['name']} {decap['orientation']}", name, side, marker["rule"])
        finding = findings.setdefault(key, {"count": 0, "marker": marker})
        finding["count"] += 1

    decap_rows = [row for row in rows if row["block"] == "decap"]
    control_rows = [row for row in rows if row["block"] == "control"]
    pairs = sum(1 for row in decap_rows for cell in row["cells"] if cell["role"] == "middle")
    print(f"{len(markers)} markers in {arguments.lyrdb}")
    print(f"{pairs} decaps placed each between two neighbours, in {len(decap_rows)} rows")
    print(f"{'decap':19} {'neighbour':26} {'side':6} {'rule':8} {'count':>5}  first marker (um)")
    for (decap, neighbour, side, rule), finding in sorted(findings.items()):
        print(f"{decap:19} {neighbour:26} {side:6} {rule:8} {finding['count']:5}  {finding['marker']['value']}")
    if not findings:
        print("none: no marker beside or inside a decap")
    for description in sorted({finding["marker"]["description"] for finding in findings.values()}):
        print(f"rule: {description}")

    for fault in faults[:40]:
        print(f"FAIL  {fault}")
    if faults:
        print(f"FAIL  {len(faults)} markers in control rows or away from every decap")
        return 1
    if not control_rows or not decap_rows:
        print("FAIL  the layout map has no control rows or no decap rows")
        return 1
    checked = sum(len(row["cells"]) for row in control_rows)
    print(f"PASS  {len(control_rows)} control rows with fill in place of the decaps are clean ({checked} cells)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--cells", required=True, help="standard-cell GDS")
    write.add_argument("--gds", required=True)
    write.add_argument("--map", required=True, help="JSON of the rows and the cells in them")
    write.add_argument("--top", default="decap_neighbours")
    write.add_argument("--neighbours", nargs="*", help="neighbours to place, every cell if none")
    write.add_argument("--gap", type=float, default=0.0, help="gap in the first group of each control row, um")
    read = commands.add_parser("report")
    read.add_argument("--lyrdb", required=True)
    read.add_argument("--log", required=True, help="output of the DRC run")
    read.add_argument("--map", required=True)
    arguments = parser.parse_args()
    return write_layout(arguments) if arguments.command == "write" else report(arguments)


if __name__ == "__main__":
    sys.exit(main())
