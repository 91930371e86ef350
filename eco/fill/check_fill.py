#!/usr/bin/env python3
"""Fill of a final GDS against the block's edges: distances to the outline and the keep-out, nothing on TopMetal2."""

import argparse
import json
import sys

import klayout.db as db

FILL_DATATYPE = 22
TOPMETAL2 = 134
MACRO_PREFIX = "RM_IHPSG13_"
VIA_PREFIX = "VIA_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--rules", required=True)
    args = parser.parse_args()

    with open(args.rules) as stream:
        rules = json.load(stream)
    with open(args.outline) as stream:
        outline = json.load(stream)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        print(f"FAIL  {args.gds}: no single top cell")
        sys.exit(1)
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    die = db.Region(db.Box(*(um(value) for value in outline["die_um"])))
    keepout = db.Region(db.Box(*(um(value) for value in outline["keepout_um"])))
    if layout.dbu != 0.001 or top.bbox() != die.bbox():
        print(f"FAIL  {args.gds}: extent {top.bbox()} is not the outline {die.bbox()}")
        sys.exit(1)

    checks = []
    for name, rule in rules["layers"].items():
        checks.append((name, tuple(rule["fill"]), rule["edge"]))
    front = rules["front_end"]
    for name in ("Activ", "GatPoly"):
        checks.append((name, tuple(front[name]["fill"]), front["edge"]))

    failures = 0
    total = 0

    def report(kind, name, region, limit):
        nonlocal failures
        if region.is_empty():
            return
        failures += 1
        box = region.bbox()
        print(f"FAIL  {name} fill {kind} {limit:.2f} um: {region.count()} places, first at "
              f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

    for name, pair, edge in checks:
        index = layout.find_layer(*pair)
        if index is None:
            print(f"FAIL  {name}: no fill layer {pair[0]}/{pair[1]} in the GDS")
            failures += 1
            continue
        fill = db.Region(top.begin_shapes_rec(index))
        total += fill.count()
        if fill.is_empty():
            print(f"FAIL  {name}: no fill shapes")
            failures += 1
            continue
        inner = die.sized(-um(edge))
        report("closer to the outline than", name, fill - inner, edge)
        grown = keepout.sized(um(edge), um(edge), 5)
        report("inside the keep-out or closer to its edges than", name, fill & grown, edge)
        print(f"{name:10} {fill.count():8d} fill shapes, {fill.area() * dbu * dbu:12.1f} um2")

    # front-end fill stays off every cell and macro
    cells = db.Region()
    for instance in top.each_inst():
        if not instance.cell.name.startswith(VIA_PREFIX):
            cells.insert(instance.bbox())
    clearance = um(front["cell"])
    for name in ("Activ", "GatPoly"):
        index = layout.find_layer(*front[name]["fill"])
        if index is not None:
            fill = db.Region(top.begin_shapes_rec(index))
            report("over a cell or macro, or closer to one than", name, fill & cells.sized(clearance, clearance, 5),
                   front["cell"])

    # TopMetal2 belongs to the chip, fill or not
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOPMETAL2:
            shapes = db.Region(top.begin_shapes_rec(index))
            if not shapes.is_empty():
                report(f"(datatype {info.datatype}) on TopMetal2, allowed", "TopMetal2", shapes, 0.0)

    if failures:
        print(f"FAIL  {failures} fill rules broken in {args.gds}")
        sys.exit(1)
    print(f"PASS  {total} fill shapes keep their distances to the outline and the keep-out, none on TopMetal2")


if __name__ == "__main__":
    main()
