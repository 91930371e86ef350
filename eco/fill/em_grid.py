#!/usr/bin/env python3
"""Electromigration of the supply grid from sign-off's per-segment currents."""

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from fractions import Fraction
from pathlib import Path

STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
BOLTZMANN = 8.617333262e-5
BUCKET = 20000
VIA_REACH = 1000
FAIL_LINES = 40
PROGRAM = Path(sys.argv[0]).stem


def fail(message):
    print(f"{PROGRAM}: FAIL  {message}")
    sys.exit(1)


def need_file(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        fail(f"missing file {path}")
    return path


def derating(limits):
    """Factor from the stated limits to the judged temperature by Black's equation, and the two temperatures."""
    rule = limits.get("derating")
    if not isinstance(rule, dict):
        fail("no derating in the limits file")
    try:
        stated, judged = float(rule["from_c"]), float(rule["to_c"])
        energy, exponent = float(rule["activation_energy_ev"]), float(rule["current_exponent"])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"unread derating in the limits file: {error}")
    if energy <= 0 or exponent <= 0 or judged < stated:
        fail("the derating needs a positive activation energy and exponent and a higher temperature")
    factor = math.exp(energy / (exponent * BOLTZMANN) * (1 / (judged + 273.15) - 1 / (stated + 273.15)))
    return factor, f"{stated:g} C", f"{judged:g} C"


def derating_line(limits, factor, judged):
    rule = limits["derating"]
    return (f"limits at {judged} are {factor:.4f} of the Process Specification's figures (Black's equation, "
            f"{rule['activation_energy_ev']:g} eV, n = {rule['current_exponent']:g}, assumed)")


def limit_of_wire(limits, layer, width):
    rule = limits["metals"].get(layer)
    if rule is None:
        return None
    narrow = rule.get("narrow")
    if narrow and width <= narrow["max_width"] + 1e-9:
        if width < narrow["min_width"] - 1e-9:
            return None
        return narrow["current"]
    return rule["per_width"] * width


# LEF: pin shapes of the cells and macros
def read_lef_pins(path, wanted):
    masters = {}
    master = pin = layer = None
    with open(need_file(path)) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                master = {"size": None, "pins": defaultdict(list)}
                masters[fields[1]] = master
            elif master is None:
                continue
            elif pin is None:
                if fields[0] == "SIZE":
                    master["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN":
                    pin = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif wanted is not None and pin not in wanted:
                continue
            elif fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in fields[1:5])
                master["pins"][pin].append((layer, x1, y1, x2, y2))
            elif fields[0] in ("POLYGON", "PATH"):
                fail(f"{path}:{number}: {fields[0].lower()} pin shapes are not handled")
    return masters


def place(orient, width, height, x, y):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x),
    }[orient]


# DEF: vias, placements and the supply nets
def def_statements(path, section):
    """Statements of one DEF section, each as a list of tokens."""
    inside = False
    statement = []
    with open(need_file(path)) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if not inside:
                if fields[0] == section:
                    inside = True
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                return
            statement.extend(fields)
            if statement[-1] == ";":
                yield statement[:-1]
                statement = []
    if not inside:
        fail(f"{path}: no {section} section")
    fail(f"{path}: {section} section does not end")


def read_vias(path):
    vias = {}
    for tokens in def_statements(path, "VIAS"):
        name = tokens[1]
        values = {}
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                fail(f"{path}: via {name}: unread {tokens[index]}")
            key = tokens[index + 1]
            count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                     "ORIGIN": 2, "OFFSET": 4}.get(key)
            if count is None:
                fail(f"{path}: via {name}: unread + {key}")
            values[key] = tokens[index + 2:index + 2 + count]
            index += 2 + count
        for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
            if key not in values:
                fail(f"{path}: via {name} has no {key}")
        cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
        space_x, space_y = (int(value) for value in values["CUTSPACING"])
        rows, columns = (int(value) for value in values["ROWCOL"])
        origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in values.get("OFFSET", ["0"] * 4)]
        enclosure = [int(value) for value in values["ENCLOSURE"]]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        bottom, cut, top = values["LAYERS"]

        def metal(enclose_x, enclose_y, offset_x, offset_y):
            return (origin_x + offset_x - half_x - enclose_x, origin_y + offset_y - half_y - enclose_y,
                    origin_x + offset_x + half_x + enclose_x, origin_y + offset_y + half_y + enclose_y)

        vias[name] = {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns,
                      "bottom_box": metal(enclosure[0], enclosure[1], offsets[0], offsets[1]),
                      "top_box": metal(enclosure[2], enclosure[3], offsets[2], offsets[3])}
    return vias


def read_places(path, masters):
    places = []
    for tokens in def_statements(path, "COMPONENTS"):
        if tokens[2] not in masters:
            fail(f"{path}: {tokens[1]} is a {tokens[2]}, which no LEF defines")
        for key in ("FIXED", "PLACED", "COVER"):
            if key in tokens:
                at = tokens.index(key)
                places.append((tokens[2], int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]))
                break
        else:
            fail(f"{path}: {tokens[1]} is not placed")
    return places


def points_of(tokens, index, path, net):
    """Routing points from tokens[index], with '*' taken from the point before."""
    points = []
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if len(values) not in (2, 3):
            fail(f"{path}: {net}: unread point {' '.join(values)}")
        x = points[-1][0] if values[0] == "*" else int(values[0])
        y = points[-1][1] if values[1] == "*" else int(values[1])
        points.append((x, y))
        index = close + 1
    return points, index


def read_supply(path, vias, nets):
    """Wire rectangles and vias of the supply nets, and the pins that each net joins."""
    wires = defaultdict(list)
    cuts = defaultdict(list)
    pins = {}
    for tokens in def_statements(path, "SPECIALNETS"):
        net = tokens[1]
        if net not in nets:
            continue
        pins[net] = set()
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            if tokens[index + 1] == "*":
                pins[net].add(tokens[index + 2])
            index = close + 1
        while index < len(tokens):
            if tokens[index] != "+":
                fail(f"{path}: {net}: unread {tokens[index]}")
            key = tokens[index + 1]
            if key in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP"):
                index += 3
                continue
            if key not in ("ROUTED", "FIXED", "COVER"):
                fail(f"{path}: {net}: unread + {key}")
            index += 2
            while True:
                layer, width = tokens[index], int(tokens[index + 1])
                index += 2
                while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                points, index = points_of(tokens, index, path, net)
                if not points:
                    fail(f"{path}: {net}: {layer} wire without points")
                if index < len(tokens) and tokens[index] not in ("NEW", "+"):
                    name = tokens[index]
                    if name not in vias:
                        fail(f"{path}: {net}: via {name} has no definition in the DEF")
                    if len(points) != 1:
                        fail(f"{path}: {net}: via {name} after a path")
                    cuts[vias[name]["cut"]].append((points[0][0], points[0][1], vias[name], net))
                    index += 1
                    if index < len(tokens) and tokens[index] == "DO":
                        fail(f"{path}: {net}: via arrays (DO) are not handled")
                else:
                    half = width / 2
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        if x1 != x2 and y1 != y2:
                            fail(f"{path}: {net}: diagonal {layer} wire at ({x1}, {y1})")
                        if y1 == y2:
                            box = (min(x1, x2) - half, y1 - half, max(x1, x2) + half, y1 + half)
                        else:
                            box = (x1 - half, min(y1, y2) - half, x1 + half, max(y1, y2) + half)
                        wires[layer].append((box, width, net))
                if index < len(tokens) and tokens[index] == "NEW":
                    index += 1
                    continue
                break
    for net in nets:
        if net not in pins:
            fail(f"{path}: no special net {net}")
    return wires, cuts, pins


class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, box, item):
        for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                self.buckets[column, row].append((box, item))

    def at(self, x, y):
        return self.buckets.get((int(x // BUCKET), int(y // BUCKET)), [])


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def inside(box, x, y):
    return box[0] - 1 <= x <= box[2] + 1 and box[1] - 1 <= y <= box[3] + 1


def wire_width(index, x0, y0, x1, y1):
    """Width in um of the metal that a segment lies on, or None."""
    first = [box for box, _ in index.at(x0, y0) if inside(box, x0, y0)]
    common = [box for box in first if inside(box, x1, y1)]
    if common:
        widths = []
        for box in common:
            if y0 == y1 and x0 != x1:
                widths.append(box[3] - box[1])
            elif x0 == x1 and y0 != y1:
                widths.append(box[2] - box[0])
            else:
                widths.append(min(box[2] - box[0], box[3] - box[1]))
        # a segment on overlapping shapes, such as a rail and a cell's supply pin, takes the narrowest of them
        return min(widths) / 1000
    # so does a segment that joins a node on one shape to a node on an overlapping one
    second = [box for box, _ in index.at(x1, y1) if inside(box, x1, y1)]
    widths = [min(a[2] - a[0], a[3] - a[1], b[2] - b[0], b[3] - b[1]) for a in first for b in second
              if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]]
    return min(widths) / 1000 if widths else None


# sign-off's ir session: supply, cell power and feed points
def read_ir_session(path):
    text = Path(need_file(path)).read_text()
    watts = re.search(r'^set ::so::watts \[list (.*)\]$', text, re.M)
    volts = re.search(r'^set ::so::volts "([0-9.]+)"$', text, re.M)
    sources = re.search(r'^set ::so::sources \[list (.*)\]$', text, re.M)
    if not (watts and volts and sources):
        fail(f"{path}: no cell power, supply or feed points")
    values = re.findall(r'"([^"]*)" "([^"]*)"', watts.group(1))
    if not values:
        fail(f"{path}: empty cell power list")
    total = 0.0
    for name, value in values:
        try:
            total += float(value)
        except ValueError:
            fail(f"{path}: unread power {value} of {name}")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))
    if len(boxes) != len(re.findall(r'\[list "[A-Za-z]', sources.group(1))):
        fail(f"{path}: unread feed points")
    return total, float(volts.group(1)), [(layer, *(int(value) for value in box)) for layer, *box in boxes]


def read_summary(path):
    values = {}
    with open(need_file(path)) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path}: unread line {line.rstrip()}")
            values[fields[0]] = fields[1]
    for key in ("corner", "total_w"):
        if key not in values:
            fail(f"{path}: no {key}")
    return values["corner"], float(values["total_w"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--power", action="append", required=True, help="summary.txt of a corner session")
    parser.add_argument("--typical", default="typ_1p20V_25C")
    parser.add_argument("--frame-ratio", default="157/128", help="average frame period over the peak one")
    parser.add_argument("--current", action="append", default=[], help="NET=FILE, to replace sign-off's currents")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    limits = json.loads(Path(need_file(arguments.limits)).read_text())
    factor, stated, judged = derating(limits)
    out = []

    def say(line=""):
        print(line)
        out.append(line)

    # scale: highest corner power over the typical power that sign-off's ir drew, and the peak frame rate
    nets = ["VDD", "VSS"]
    sessions = {net: read_ir_session(f"{arguments.ir}/{net}.tcl") for net in nets}
    signoff_power, volts, _ = sessions["VDD"]
    if abs(sessions["VSS"][0] - signoff_power) > 1e-9 * signoff_power:
        fail("sign-off's ir sessions of VDD and VSS drew different power")
    corners = dict(read_summary(path) for path in arguments.power)
    if arguments.typical not in corners:
        fail(f"no session of the typical corner {arguments.typical}")
    if abs(corners[arguments.typical] - signoff_power) > 0.005 * signoff_power:
        fail(f"the typical session's {corners[arguments.typical] * 1e3:.3f} mW differs from sign-off's "
             f"{signoff_power * 1e3:.3f} mW by over 0.5%")
    highest = max(corners, key=corners.get)
    frames = Fraction(arguments.frame_ratio)
    power_ratio = corners[highest] / signoff_power
    scale = power_ratio * float(frames)
    say("corner power with the workload's activity")
    for corner, power in corners.items():
        say(f"  {corner:<17} {power * 1e3:8.3f} mW")
    say(f"  sign-off's ir     {signoff_power * 1e3:8.3f} mW at {volts:.2f} V")
    say(f"scale {scale:.4f} = {corners[highest] * 1e3:.3f} mW ({highest}) / {signoff_power * 1e3:.3f} mW "
        f"x {frames.numerator}/{frames.denominator} (peak frame rate)")
    say(derating_line(limits, factor, judged))

    # shapes: the supply nets' wires and vias, and the supply pins of every cell and macro
    vias = read_vias(arguments.def_path)
    wires, cuts, supply_pins = read_supply(arguments.def_path, vias, nets)
    masters = {}
    for path in arguments.lef:
        masters.update(read_lef_pins(path, set().union(*supply_pins.values())))
    for master, x, y, orient in read_places(arguments.def_path, masters):
        width, height = masters[master]["size"]
        for net in nets:
            for pin in supply_pins[net]:
                for layer, x1, y1, x2, y2 in masters[master]["pins"].get(pin, []):
                    corners_placed = [place(orient, width, height, px, py) for px, py in ((x1, y1), (x2, y2))]
                    xs = [x + round(px * 1000) for px, _ in corners_placed]
                    ys = [y + round(py * 1000) for _, py in corners_placed]
                    box = (min(xs), min(ys), max(xs), max(ys))
                    wires[layer].append((box, min(box[2] - box[0], box[3] - box[1]), net))
    wire_index = {net: defaultdict(Index) for net in nets}
    for layer, shapes in wires.items():
        for box, width, net in shapes:
            wire_index[net][layer].add(box, (box, width))
    via_index = {net: defaultdict(Index) for net in nets}
    for cut, placed in cuts.items():
        for x, y, via, net in placed:
            bottom = (x + via["bottom_box"][0], y + via["bottom_box"][1], x + via["bottom_box"][2], y + via["bottom_box"][3])
            top = (x + via["top_box"][0], y + via["top_box"][1], x + via["top_box"][2], y + via["top_box"][3])
            outline = (min(bottom[0], top[0]), min(bottom[1], top[1]), max(bottom[2], top[2]), max(bottom[3], top[3]))
            via_index[net][cut].add(outline, (bottom, top, via["cuts"]))
    cut_of = {(rule["below"], rule["above"]): name for name, rule in limits["cuts"].items()}

    # segments
    replaced = dict(item.split("=", 1) for item in arguments.current)
    worst = {}
    over = []
    feeds = []
    for net in nets:
        path = replaced.get(net, f"{arguments.ir}/{net}.current.csv")
        total_power, _, sources = sessions[net]
        source_index = Index()
        for number, (layer, x1, y1, x2, y2) in enumerate(sources):
            source_index.add((x1, y1, x2, y2), number)
        feed = [0.0] * len(sources)
        count = 0
        with open(need_file(path), newline="") as stream:
            rows = csv.reader(stream)
            if next(rows, None) != HEADER:
                fail(f"{path}: unexpected header")
            for number, row in enumerate(rows, 2):
                try:
                    if len(row) != 7 or row[0] not in STACK or row[3] not in STACK:
                        raise ValueError
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1 = (round(float(value) * 1000) for value in (row[1], row[2], row[4], row[5]))
                    current = abs(float(row[6])) * 1e3
                except ValueError:
                    fail(f"{path}:{number}: unread line {','.join(row)}")
                count += 1
                scaled = current * scale
                where = f"({x0 / 1000:.3f}, {y0 / 1000:.3f})"
                if layer0 == layer1:
                    kind = layer0
                    width = wire_width(wire_index[net][layer0], x0, y0, x1, y1)
                    if width is None:
                        fail(f"{path}:{number}: {net} {layer0} segment {where} to ({x1 / 1000:.3f}, {y1 / 1000:.3f}) "
                             f"lies on no {layer0} shape of the net")
                    limit = limit_of_wire(limits, layer0, width)
                    if limit is None:
                        fail(f"{path}:{number}: no limit for {layer0} {width:.3f} um wide")
                    detail = f"{width:.2f} um"
                else:
                    low, high = sorted((layer0, layer1), key=STACK.index)
                    if STACK.index(high) - STACK.index(low) != 1:
                        fail(f"{path}:{number}: segment from {layer0} to {layer1} skips a layer")
                    kind = cut_of[low, high]
                    low_point = (x0, y0) if layer0 == low else (x1, y1)
                    high_point = (x1, y1) if layer0 == low else (x0, y0)
                    near = [item for _, item in via_index[net][kind].at(*high_point)]
                    near += [item for _, item in via_index[net][kind].at(*low_point)]
                    # the grid solver may join a via to a node of the layer below or above up to a few um away, so
                    # one of the two nodes must lie within 1 um of the via, and the nearest such via is taken
                    scored = []
                    for bottom, top, cut_count in near:
                        below, above = distance(bottom, *low_point), distance(top, *high_point)
                        if min(below, above) <= VIA_REACH:
                            scored.append((below + above, cut_count))
                    if not scored:
                        fail(f"{path}:{number}: {net} {kind} element at {where} matches no via of the net")
                    nearest = min(score for score, _ in scored)
                    counts = [cut_count for score, cut_count in scored if score == nearest]
                    # overlapping vias: the fewest cuts is taken
                    cut_count = min(counts)
                    limit = limits["cuts"][kind]["per_cut"] * cut_count
                    detail = f"{cut_count} cuts"
                    where = f"({high_point[0] / 1000:.3f}, {high_point[1] / 1000:.3f})"
                ratio = scaled / limit
                key = (kind, net)
                if key not in worst or ratio > worst[key][0]:
                    worst[key] = (ratio, scaled, limit, detail, where)
                if ratio / factor > 1:
                    over.append(f"{net} {kind} {scaled:.4f} mA over {limit * factor:.4f} mA at {judged} "
                                f"({ratio:.3f} of {limit:.4f} mA at {stated}, {detail}) at {where}")
                inside0 = [item for box, item in source_index.at(x0, y0) if layer0 == sources[item][0] and inside(box, x0, y0)]
                inside1 = [item for box, item in source_index.at(x1, y1) if layer1 == sources[item][0] and inside(box, x1, y1)]
                if inside0 and not inside1:
                    feed[inside0[0]] += scaled
                elif inside1 and not inside0:
                    feed[inside1[0]] += scaled
        expected = total_power / volts * 1e3 * scale
        if abs(sum(feed) - expected) > 0.01 * expected:
            fail(f"{net}: the feed points carry {sum(feed):.3f} mA, the cells draw {expected:.3f} mA")
        say(f"{net}: {count} segments, {sum(feed):.3f} mA through {len(sources)} feed points "
            f"(cells {expected:.3f} mA)")
        feeds.append((net, sources, feed))

    say("")
    say(f"worst current over its limit at {stated} and at {judged}, per layer and net")
    say(f"{'layer':<10} {'net':<4} {'ratio ' + stated:>11} {'ratio ' + judged:>11} {'mA':>9} {'limit ' + stated:>11} "
        f"{'limit ' + judged:>11}  {'shape':<10} place (um)")
    order = STACK + list(limits["cuts"])
    for (kind, net), (ratio, scaled, limit, detail, where) in sorted(worst.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        say(f"{kind:<10} {net:<4} {ratio:11.4f} {ratio / factor:11.4f} {scaled:9.4f} {limit:11.4f} {limit * factor:11.4f}  "
            f"{detail:<10} {where}")

    per_via = limits["cuts"]["TopVia2"]["per_cut"] * factor
    say("")
    say(f"feed points: current and TopVia2 cuts needed at {per_via:.3g} mA a cut ({judged})")
    for net, sources, feed in feeds:
        top = max(range(len(feed)), key=feed.__getitem__)
        layer, x1, y1, x2, y2 = sources[top]
        say(f"{net}: {len(feed)} feed points, largest {feed[top]:.4f} mA at ({(x1 + x2) / 2000:.2f}, {(y1 + y2) / 2000:.2f}), "
            f"smallest {min(feed):.4f} mA, mean {sum(feed) / len(feed):.4f} mA, "
            f"{max(1, math.ceil(max(feed) / per_via))} cut each")
    detail = [f"{'net':<4} {'x um':>8} {'y um':>8} {'mA':>8} cuts"]
    for net, sources, feed in feeds:
        for (layer, x1, y1, x2, y2), current in zip(sources, feed):
            detail.append(f"{net:<4} {(x1 + x2) / 2000:8.2f} {(y1 + y2) / 2000:8.2f} {current:8.4f} "
                          f"{max(1, math.ceil(current / per_via))}")

    say("")
    if over:
        for line in over[:FAIL_LINES]:
            say(f"FAIL  {line}")
        if len(over) > FAIL_LINES:
            say(f"FAIL  and {len(over) - FAIL_LINES} more")
        say(f"em_grid: FAIL  {len(over)} segments or vias over their limits at {judged}")
    else:
        say(f"em_grid: PASS at {judged}")
    Path(arguments.report).write_text("\n".join(out[:-1] + [""] + detail + ["", out[-1]]) + "\n")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
