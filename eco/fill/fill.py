#!/usr/bin/env python3
"""Metal, Activ and GatPoly fill of a routed block, by the project's own fill rules.

Metal fill (Metal1 to Metal5, TopMetal1) is written as rectangles for the database. Activ and GatPoly fill
go into a copy of the GDS alone, outside every cell and macro.
"""

import argparse
import json
import sys

import klayout.db as db

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
MACRO_PREFIX = "RM_IHPSG13_"
VIA_PREFIX = "VIA_"


def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


def read_boxes(path, dbu):
    boxes = db.Region()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4:
                fail(f"{path}:{number}: expected x1 y1 x2 y2")
            x1, y1, x2, y2 = (int(value) for value in fields)
            boxes.insert(db.Box(x1, y1, x2, y2))
    return boxes.merged()


def read_classes(path, known):
    classes = {}
    if path is None:
        return classes
    # the first class in the rules wins where a net is listed twice
    rank = {kind: position for position, kind in enumerate(known)}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or fields[0] not in rank or fields[0] == "other":
                fail(f"{path}:{number}: expected 'CLASS NET' with CLASS one of {', '.join(known[:-1])}")
            # the stream writes net names without the DEF's escapes
            kind, net = fields[0], fields[1].replace("\\", "")
            if net not in classes or rank[kind] < rank[classes[net]]:
                classes[net] = kind
    return classes


def um(value, dbu):
    return int(round(value / dbu))


def grow(region, distance):
    # square corners, so that the distance holds in every direction
    return region.sized(distance, distance, 5) if distance > 0 else region.dup()


def keep(keepaway, kind, layer):
    """A class's keep-away beside and above and below a wire on one layer, where the class sets one for it."""
    entry = keepaway[kind]
    entry = entry.get("layers", {}).get(layer, entry)
    return entry["same"], entry["adjacent"]


def layer_index(layout, pair):
    index = layout.find_layer(pair[0], pair[1])
    return index


def flat(layout, top, pair, skip_macros):
    index = layer_index(layout, pair)
    region = db.Region()
    if index is None:
        return region
    shapes = top.begin_shapes_rec(index)
    if skip_macros:
        shapes.unselect_cells(MACRO_PREFIX + "*")
    region.insert(shapes)
    return region


def net_shapes(layout, top, pair, classes, kinds):
    """Wires of the top cell on one layer by net class, from the net name that the stream carries."""
    by_class = {kind: db.Region() for kind in kinds}
    index = layer_index(layout, pair)
    if index is None:
        return by_class
    for shape in top.shapes(index).each():
        if not shape.prop_id:
            continue
        net = dict(layout.properties(shape.prop_id)).get(1)
        kind = classes.get(net)
        if kind:
            by_class[kind].insert(shape.polygon)
    return by_class


def grid(layout, area, width, height, space):
    """Rectangles of width x height at the given space, wholly inside area, each piece of area on its own grid."""
    if area.is_empty():
        return db.Region()
    marker = layout.layer(255, 255)
    pattern = layout.create_cell("FILL_PATTERN")
    pattern.shapes(marker).insert(db.Box(0, 0, width, height))
    holder = layout.create_cell("FILL_HOLDER")
    half = space // 2
    frame = db.Box(-half, -half, width + space - half, height + space - half)
    holder.fill_region(area, pattern.cell_index(), frame, db.Vector(width + space, 0), db.Vector(0, height + space),
                       None, None, db.Vector(0, 0), None)
    holder.flatten(True)
    placed = db.Region(holder.shapes(marker))
    holder.delete()
    leftover = layout.cell("FILL_PATTERN")
    if leftover is not None:
        leftover.delete()
    layout.delete_layer(marker)
    return placed


def metal_fill(layout, top, rules, outline, classes, area_limit, report):
    dbu = layout.dbu
    die = db.Region(db.Box(*(um(value, dbu) for value in outline["die_um"])))
    keepout = db.Region(db.Box(*(um(value, dbu) for value in outline["keepout_um"])))
    macros = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(MACRO_PREFIX):
            macros.insert(instance.bbox())
    if macros.count() == 0:
        fail("no macro found in the top cell")

    keepaway = rules["keepaway"]
    if list(keepaway)[-1] != "other":
        fail("rules: the last keep-away class must be 'other'")
    kinds = list(keepaway)[:-1]

    layers = rules["layers"]
    by_layer = {}
    for name in METALS:
        if name not in layers:
            fail(f"rules: layer {name} missing")
        by_layer[name] = net_shapes(layout, top, layers[name]["gds"], classes, kinds)

    fills = {}
    for position, name in enumerate(METALS):
        rule = layers[name]
        edge = um(rule["edge"], dbu)
        space = um(max(rule["space"], keepaway["other"]["same"]), dbu)

        area = die.sized(-edge) - grow(keepout, edge)
        if rule["macro"]:
            area -= grow(macros, space)
        if area_limit is not None:
            area &= area_limit

        drawn = flat(layout, top, rule["gds"], skip_macros=rule["macro"])
        pins = flat(layout, top, [rule["gds"][0], 2], skip_macros=rule["macro"])
        blocked = grow(drawn + pins, space)
        if area_limit is not None:
            # a refill keeps the fill spacing to the fill that stays around its area
            kept = flat(layout, top, rule["fill"], skip_macros=False)
            blocked += grow(kept, um(max(gap for _, _, gap in rule["shapes"]), dbu))
        for kind in kinds:
            blocked += grow(by_layer[name][kind], um(keep(keepaway, kind, name)[0], dbu))
            for neighbour in (position - 1, position + 1):
                if 0 <= neighbour < len(METALS):
                    adjacent = um(keep(keepaway, kind, METALS[neighbour])[1], dbu)
                    if adjacent > 0:
                        blocked += grow(by_layer[METALS[neighbour]][kind], adjacent)
        free = (area - blocked).merged()

        placed = db.Region()
        for width, height, gap in rule["shapes"]:
            width, height, gap = um(width, dbu), um(height, dbu), um(gap, dbu)
            room = (free - grow(placed, gap)).merged() if placed.count() else free
            placed += grid(layout, room, width, height, gap)
        fills[name] = placed
        report["metal"][name] = {
            "shapes": placed.count(),
            "area_um2": round(placed.area() * dbu * dbu, 1),
            "free_um2": round(free.area() * dbu * dbu, 1),
            "class_wires": {kind: by_layer[name][kind].count() for kind in kinds},
        }
        print(f"{name}: {placed.count()} fill shapes, {placed.area() * dbu * dbu:.0f} um2", flush=True)
    return fills


def front_end_fill(layout, top, rules, outline, area_limit, report):
    dbu = layout.dbu
    front = rules["front_end"]
    edge = um(front["edge"], dbu)
    clearance = um(front["cell"], dbu)
    die = db.Region(db.Box(*(um(value, dbu) for value in outline["die_um"])))
    keepout = db.Region(db.Box(*(um(value, dbu) for value in outline["keepout_um"])))
    cells = db.Region()
    for instance in top.each_inst():
        if not instance.cell.name.startswith(VIA_PREFIX):
            cells.insert(instance.bbox())
    # any front-end shape drawn in the top cell itself blocks too
    for pair in ([1, 0], [5, 0], [31, 0], [14, 0], [7, 0], [6, 0]):
        index = layer_index(layout, pair)
        if index is not None:
            cells.insert(top.shapes(index))
    area = die.sized(-edge) - grow(keepout, edge) - grow(cells.merged(), clearance)
    if area_limit is not None:
        area &= area_limit
    area = area.merged()

    origin = (die.bbox().left, die.bbox().bottom)
    placed = {}
    for name in ("Activ", "GatPoly"):
        rule = front[name]
        width, height = um(rule["shape"][0], dbu), um(rule["shape"][1], dbu)
        pitch_x, pitch_y = um(rule["pitch"][0], dbu), um(rule["pitch"][1], dbu)
        start = (origin[0] + um(rule["offset"][0], dbu), origin[1] + um(rule["offset"][1], dbu))
        placed[name] = grid_pitch(area, width, height, pitch_x, pitch_y, start)
        report["front_end"][name] = {
            "shapes": placed[name].count(),
            "area_um2": round(placed[name].area() * dbu * dbu, 1),
        }
        print(f"{name}: {placed[name].count()} fill shapes, {placed[name].area() * dbu * dbu:.0f} um2")
    report["front_end"]["free_um2"] = round(area.area() * dbu * dbu, 1)
    return placed


def grid_pitch(area, width, height, pitch_x, pitch_y, origin):
    box = area.bbox()
    if box.empty():
        return db.Region()
    x0 = origin[0] + ((box.left - origin[0]) // pitch_x) * pitch_x
    y0 = origin[1] + ((box.bottom - origin[1]) // pitch_y) * pitch_y
    candidates = db.Region()
    y = y0
    while y + height <= box.top:
        x = x0
        while x + width <= box.right:
            candidates.insert(db.Box(x, y, x + width, y + height))
            x += pitch_x
        y += pitch_y
    return candidates.inside(area)


def merge_def_fill(layout, top, report):
    """The stream puts the DEF's fill into a cell of its own: move it into the top cell, which holds all fill."""
    merged = 0
    for instance in list(top.each_inst()):
        if instance.cell.name == top.name + "_DEF_FILL":
            merged += instance.cell.bbox().empty() is False
            instance.flatten()
    leftover = layout.cell(top.name + "_DEF_FILL")
    if leftover is not None:
        leftover.delete()
    report["def_fill_cells_merged"] = merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--classes")
    parser.add_argument("--metal-out")
    parser.add_argument("--report", required=True)
    parser.add_argument("--area")
    parser.add_argument("--front-end-out")
    args = parser.parse_args()
    if not args.metal_out and not args.front_end_out:
        fail("nothing to do: give --metal-out, --front-end-out or both")

    with open(args.rules) as stream:
        rules = json.load(stream)
    with open(args.outline) as stream:
        outline = json.load(stream)
    classes = read_classes(args.classes, list(rules["keepaway"]))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        fail(f"{args.gds}: no single top cell")
    area_limit = read_boxes(args.area, layout.dbu) if args.area else None

    report = {"gds": args.gds, "classes": {}, "metal": {}, "front_end": {}}
    for kind in classes.values():
        report["classes"][kind] = report["classes"].get(kind, 0) + 1

    if args.metal_out:
        fills = metal_fill(layout, top, rules, outline, classes, area_limit, report)
        with open(args.metal_out, "w") as stream:
            for name in METALS:
                for polygon in fills[name].each():
                    box = polygon.bbox()
                    stream.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")

    if args.front_end_out:
        merge_def_fill(layout, top, report)
        placed = front_end_fill(layout, top, rules, outline, area_limit, report)
        for name, region in placed.items():
            pair = rules["front_end"][name]["fill"]
            index = layout.layer(pair[0], pair[1])
            top.shapes(index).insert(region)
        layout.write(args.front_end_out)

    with open(args.report, "w") as stream:
        json.dump(report, stream, indent=2)


if __name__ == "__main__":
    main()
