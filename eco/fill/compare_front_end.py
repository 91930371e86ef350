#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# a metal-only change may redo these and no other layer
INTERCONNECT = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
                "TopMetal1", "TopVia2", "TopMetal2"]

# the table must list these, or it is not the kit's
FRONT_END = ["NWell", "PWell", "nBuLay", "Activ", "ThickGateOx", "GatPoly", "pSD", "nSD", "SalBlock", "EXTBlock",
             "Cont"]


class Failure(Exception):
    pass


def layer_table(path):
    if not Path(path).is_file():
        raise Failure(f"no layer table {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"{path} cannot be parsed: {error}")
    table = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name is None and source is None:
            continue
        found = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (source or "").strip())
        if name is None or not found:
            raise Failure(f"{path}: layer entry {name!r} with source {source!r} is not a name and layer/datatype")
        table[(int(found.group(1)), int(found.group(2)))] = name.strip()
    if not table:
        raise Failure(f"{path} lists no layers")
    return table


def read(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def flat(layout, top, pair):
    index = layout.find_layer(*pair)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def compare(arguments):
    table = layer_table(arguments.layer_table)
    by_layer = {}
    for (number, datatype), name in table.items():
        by_layer.setdefault(name.split(".")[0], set()).add(number)
    missing = [name for name in INTERCONNECT + FRONT_END if name not in by_layer]
    if missing:
        raise Failure(f"{arguments.layer_table} lacks {', '.join(missing)}")
    interconnect = set().union(*(by_layer[name] for name in INTERCONNECT))

    released, released_top = read(arguments.released)
    changed, changed_top = read(arguments.changed)
    if released_top.name != changed_top.name:
        raise Failure(f"top cells differ: {released_top.name} and {changed_top.name}")
    if released.dbu != changed.dbu:
        raise Failure(f"database units differ: {released.dbu} and {changed.dbu} um")
    dbu = released.dbu

    # every layer of the table below the interconnect, and any other layer that either GDS holds
    pairs = {pair for pair in table if pair[0] not in interconnect}
    for layout in (released, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in interconnect:
                pairs.add((info.layer, info.datatype))

    print(f"{'layer':<24} {'GDS':>8} {'released':>12} {'changed':>12} {'differ':>8}")
    differences = []
    compared = 0
    for pair in sorted(pairs):
        before = flat(released, released_top, pair)
        after = flat(changed, changed_top, pair)
        if before.count() == 0 and after.count() == 0:
            continue
        compared += 1
        difference = before ^ after
        name = table.get(pair, "(not in the layer table)")
        print(f"{name:<24} {pair[0]:>4}/{pair[1]:<3} {before.count():>12} {after.count():>12} {difference.count():>8}")
        for polygon in difference.each():
            box = polygon.bbox()
            differences.append((name, pair, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))

    if compared == 0:
        raise Failure(f"no front-end shapes in {arguments.released} or {arguments.changed}")
    if differences:
        print(f"first places that differ (um), of {len(differences)}:")
        for name, pair, left, bottom, right, top in sorted(differences, key=lambda item: item[2:])[:arguments.first]:
            print(f"  {name} {pair[0]}/{pair[1]}: {left:.3f} {bottom:.3f} {right:.3f} {top:.3f}")
        raise Failure(f"{len(differences)} front-end differences between {arguments.changed} and {arguments.released}")
    print(f"PASS  compare_front_end: {compared} layers other than metal and via equal in {arguments.changed} and "
          f"{arguments.released}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="GDS of the released layout")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout")
    parser.add_argument("--layer-table", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--first", type=int, default=10, help="places of difference to list")
    arguments = parser.parse_args()
    try:
        compare(arguments)
    except Failure as failure:
        print(f"FAIL  compare_front_end: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
