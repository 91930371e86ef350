"""Cluster points of the spare cells, derived from a layout's DEF.

The rule: every functional standard cell has a complete cluster within RULE_UM (Manhattan, centre to centre).
The core is tiled evenly with pitches of at most PITCH_MAX_UM. The farthest point of a tile is half the sum of its
pitches from its centre, so a cluster may stand the rest of the rule from its point: the cap is RULE_UM less that
half sum, rounded down to a micron (at least RULE_UM - PITCH_MAX_UM, the margin of a square grid at the largest
pitch).

Points: the centres of an even tiling of the core with pitches of at most PITCH_MAX_UM, less those on a macro or
its halo, in a placement blockage (the keep-out and the rows between the corner-turn halves) or in a channel
between two bank macros; each such channel gets its own row of points on its centre line, spaced so that a cell on
the channel's edge row is within the rule of a point whose cluster stands the cap off.

Run as a script it writes the points as JSON and as a Tcl file for the spare-cell ECO.
"""
import argparse
import json
import math
import re
import sys

RULE_UM = 200.0
PITCH_MAX_UM = 170.0
CHANNEL_MIN_UM = 100.0


class Unparsed(Exception):
    pass


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_floorplan(def_path, sizes, halo):
    """Core box from the rows, macros with their halo, and placement blockages, in microns."""
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Unparsed(f"{def_path}: no UNITS")
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, nx, ny, sx, sy = (int(value) for value in match.groups())
        height = 3780
        rows.append((x / scale, y / scale, (x + nx * sx) / scale, (y + height) / scale))
    if not rows:
        raise Unparsed(f"{def_path}: no ROW")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise Unparsed(f"{def_path}: no COMPONENTS")
    macros = []
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text[start:end]):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        macros.append({"name": name, "master": master, "box": (x0, y0, x0 + width, y0 + height)})
    blockages = []
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            blockages.append(tuple(int(value) / scale for value in match.groups()))
    return core, rows, macros, blockages


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def channels(macros, halo, bank_master):
    """Vertical gaps wider than CHANNEL_MIN_UM between bank macros stacked in one column, joined across columns."""
    banks = [m["box"] for m in macros if m["master"] == bank_master]
    bands = {}
    for lower in banks:
        for upper in banks:
            if upper is lower or upper[0] != lower[0] or upper[1] <= lower[3]:
                continue
            if any(b is not lower and b is not upper and b[0] == lower[0] and lower[3] <= b[1] < upper[1] for b in banks):
                continue
            gap = upper[1] - lower[3]
            if gap > CHANNEL_MIN_UM:
                key = (lower[3] + halo, upper[1] - halo)
                x0, x1 = bands.get(key, (lower[0], lower[2]))
                bands[key] = (min(x0, lower[0]), max(x1, lower[2]))
    return [(x0, y0, x1, y1) for (y0, y1), (x0, x1) in sorted(bands.items())]


def points(core, rows, macros, blockages, halo, bank_master):
    width, height = core[2] - core[0], core[3] - core[1]
    columns, lines = math.ceil(width / PITCH_MAX_UM), math.ceil(height / PITCH_MAX_UM)
    pitch_x, pitch_y = width / columns, height / lines
    cap = math.floor(RULE_UM - (pitch_x + pitch_y) / 2.0)
    bands = channels(macros, halo, bank_master)
    excluded = [grown(m["box"], halo) for m in macros] + blockages
    result = []
    for line in range(lines):
        for column in range(columns):
            point = (core[0] + pitch_x * (column + 0.5), core[1] + pitch_y * (line + 0.5))
            if any(inside(point, box) for box in excluded) or any(inside(point, band) for band in bands):
                continue
            if not any(inside(point, row) for row in rows):
                continue
            result.append({"kind": "grid", "x": round(point[0], 3), "y": round(point[1], 3)})
    channel_rows = []
    for band in bands:
        half = (band[3] - band[1]) / 2.0
        reach = RULE_UM - cap - half
        if reach <= 0:
            raise Unparsed(f"channel {band} is too tall for one row of clusters")
        count = math.ceil((band[2] - band[0]) / (2.0 * reach))
        step = (band[2] - band[0]) / count
        centre = (band[1] + band[3]) / 2.0
        channel_rows.append({"band": band, "spacing": step, "count": count})
        for index in range(count):
            result.append({"kind": "channel", "x": round(band[0] + step * (index + 0.5), 3), "y": round(centre, 3)})
    result.sort(key=lambda p: (-p["y"], p["x"]))
    for index, point in enumerate(result):
        point["name"] = f"spare_c{index:02d}"
    return {"rule_um": RULE_UM, "pitch_max_um": PITCH_MAX_UM, "cap_um": float(cap), "core": core,
            "pitch_um": [round(pitch_x, 3), round(pitch_y, 3)], "tiles": [columns, lines],
            "channels": channel_rows, "points": result}


def nearest(plan, target):
    return min(plan["points"], key=lambda p: abs(p["x"] - target[0]) + abs(p["y"] - target[1]))["name"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--halo", type=float, required=True, help="macro halo, um")
    parser.add_argument("--bank", required=True, help="master of the corner-turn bank macros")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()
    core, rows, macros, blockages = read_floorplan(arguments.def_path, macro_sizes(arguments.lef), arguments.halo)
    if not any(m["master"] == arguments.bank for m in macros):
        raise Unparsed(f"no macro {arguments.bank} in {arguments.def_path}")
    plan = points(core, rows, macros, blockages, arguments.halo, arguments.bank)
    with open(arguments.json, "w") as out:
        json.dump(plan, out, indent=1)
    with open(arguments.tcl, "w") as out:
        out.write("# generated by eco/spare_cells/grid.py from the start layout; name x y in um\n")
        out.write(f"set ::spare_cap_um {plan['cap_um']}\n")
        out.write("set ::spare_points {\n")
        for point in plan["points"]:
            out.write(f"  {point['name']} {point['x']} {point['y']} {point['kind']}\n")
        out.write("}\n")
    print(f"grid: pitch {plan['pitch_um'][0]} x {plan['pitch_um'][1]} um over {plan['tiles'][0]} x {plan['tiles'][1]}"
          f" tiles, cap {plan['cap_um']} um, {len(plan['points'])} cluster points"
          f" ({sum(p['kind'] == 'channel' for p in plan['points'])} on channel rows)")
    for row in plan["channels"]:
        band = row["band"]
        print(f"channel: y {band[1]:.2f} to {band[3]:.2f} um, x {band[0]:.2f} to {band[2]:.2f} um,"
              f" {row['count']} points {row['spacing']:.1f} um apart")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unparsed as problem:
        print(f"grid: FAIL  {problem}")
        sys.exit(1)
