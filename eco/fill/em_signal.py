#!/usr/bin/env python3
"""Electromigration of the signal and clock nets at the driver's first routed segment and via."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from fractions import Fraction
from pathlib import Path

from em_grid import (def_statements, derating, derating_line, fail, limit_of_wire, need_file, place, read_lef_pins,
                     read_vias)

WORST_NETS = 10
KINDS = ("clock", "gated clock", "signal")
FAIL_LINES = 40
MAP_LINE = re.compile(r"^(\*\d+)\s+(\S+)\s*$")
ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


# tech LEF: default widths and fixed vias
def read_tech(path):
    widths = {}
    vias = {}
    layer = via = None
    cut_layers = set()
    with open(need_file(path)) as stream:
        for line in stream:
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            keyword = fields[0].upper()
            if keyword == "LAYER" and via is None and len(fields) == 2:
                layer = fields[1]
            elif layer and keyword == "TYPE" and fields[1] == "CUT":
                cut_layers.add(layer)
            elif layer and keyword == "WIDTH" and len(fields) == 3 and layer not in widths:
                widths[layer] = round(float(fields[1]) * 1000)
            elif keyword == "END" and len(fields) > 1 and fields[1] == layer:
                layer = None
            elif keyword == "VIA" and len(fields) >= 2 and layer is None:
                via = {"name": fields[1], "layers": [], "rects": {}}
            elif via is not None and keyword == "LAYER":
                via["layers"].append(fields[1])
                via["rects"][fields[1]] = []
            elif via is not None and keyword == "RECT":
                box = tuple(round(float(value) * 1000) for value in fields[1:5])
                via["rects"][via["layers"][-1]].append(box)
            elif via is not None and keyword == "END" and len(fields) > 1 and fields[1] == via["name"]:
                metals = [name for name in via["layers"] if name not in cut_layers]
                cuts = [name for name in via["layers"] if name in cut_layers]
                if len(metals) == 2 and len(cuts) == 1:
                    vias[via["name"]] = {"bottom": metals[0], "cut": cuts[0], "top": metals[1],
                                         "cuts": len(via["rects"][cuts[0]])}
                via = None
    return widths, vias


def read_rules(path, widths):
    rules = {}
    for tokens in def_statements(path, "NONDEFAULTRULES"):
        rule = dict(widths)
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                rule[tokens[index + 1]] = int(tokens[index + 3])
        rules[tokens[1]] = rule
    return rules


def read_ports(path):
    ports = {}
    for tokens in def_statements(path, "PINS"):
        name = tokens[1].replace("\\", "")
        if "SPECIAL" in tokens:
            continue
        shapes = []
        at = None
        for index, token in enumerate(tokens):
            if token == "LAYER":
                x1, y1, x2, y2 = int(tokens[index + 3]), int(tokens[index + 4]), int(tokens[index + 7]), int(tokens[index + 8])
                shapes.append((tokens[index + 1], x1, y1, x2, y2))
            elif token in ("FIXED", "PLACED", "COVER"):
                at = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        if at is None:
            fail(f"{path}: port {name} is not placed")
        if at[2] != "N":
            fail(f"{path}: port {name} is placed {at[2]}, only N is handled")
        ports[name] = [(layer, at[0] + x1, at[1] + y1, at[0] + x2, at[1] + y2) for layer, x1, y1, x2, y2 in shapes]
    return ports


def routing(tokens, index, width_of, vias, path, net):
    """Wires as (layer, box, width) and vias as (x, y, via) from a net's + ROUTED part."""
    wires, placed = [], []
    while index < len(tokens):
        layer = tokens[index]
        index += 1
        last = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    fail(f"{path}: {net}: unread point {' '.join(values)}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                point = (x, y, extension)
                if last is not None:
                    wires.append((layer, segment_box(last, point, width_of(layer), path, net), width_of(layer)))
                last = point
                index = close + 1
            elif token == "RECT":
                # a patch is metal for area, not a path that carries the net's current along it
                index += 7
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                values = tokens[index + 2:close]
                last = (int(values[0]) if values[0] != "*" else last[0], int(values[1]) if values[1] != "*" else last[1], None)
                index = close + 1
            elif token in vias:
                via = vias[token]
                if last is None or layer not in (via["bottom"], via["top"]):
                    fail(f"{path}: {net}: via {token} does not follow a point on {layer}")
                placed.append((last[0], last[1], via))
                layer = via["top"] if layer == via["bottom"] else via["bottom"]
                index += 1
            else:
                fail(f"{path}: {net}: unread {token}")
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        break
    return wires, placed, index


def segment_box(start, end, width, path, net):
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    half = width / 2
    first = half if extension1 is None else extension1
    second = half if extension2 is None else extension2
    if y1 == y2:
        if x1 > x2:
            first, second = second, first
        return (min(x1, x2) - first, y1 - half, max(x1, x2) + second, y1 + half)
    if x1 == x2:
        if y1 > y2:
            first, second = second, first
        return (x1 - half, min(y1, y2) - first, x1 + half, max(y1, y2) + second)
    fail(f"{path}: {net}: diagonal wire at ({x1}, {y1})")


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def overlap(one, two):
    return one[0] <= two[2] and two[0] <= one[2] and one[1] <= two[3] and two[1] <= one[3]


def first_segment(pin_shapes, wires, placed):
    """The vias (x, y, via) from the pin up to the first wire and the wires that leave them, or the wires on the pin."""
    on_pin = [(x, y, via) for x, y, via in placed
              if any(layer in (via["bottom"], via["top"]) and inside((x1, y1, x2, y2), x, y)
                     for layer, x1, y1, x2, y2 in pin_shapes)]
    if on_pin:
        x, y, via = min(on_pin, key=lambda item: item[2]["cuts"])
        pin_layers = {shape[0] for shape in pin_shapes}
        layer = via["top"] if via["bottom"] in pin_layers else via["bottom"]
        stack = [(x, y, via)]
        while True:
            leaving = [wire for wire in wires if wire[0] == layer and inside(wire[1], x, y)]
            if leaving:
                return stack, leaving
            # a stacked via: follow it to the first wire
            stacked = [item for item in placed if item[0] == x and item[1] == y and item not in stack
                       and layer in (item[2]["bottom"], item[2]["top"])]
            if not stacked:
                return stack, []
            stack.append(stacked[0])
            layer = stacked[0][2]["top"] if layer == stacked[0][2]["bottom"] else stacked[0][2]["bottom"]
    leaving = [wire for wire in wires for layer, x1, y1, x2, y2 in pin_shapes
               if wire[0] == layer and overlap(wire[1], (x1, y1, x2, y2))]
    ends = [(x, y, via) for x, y, via in placed for wire in leaving
            if wire[0] in (via["bottom"], via["top"]) and inside(wire[1], x, y)]
    return ends, leaving


def ungated_clocks(kinds, connections, drivers):
    """Clock nets that a clock port reaches through buffers and inverters alone, with no clock gate ahead of them."""
    nets_of = defaultdict(list)
    for net, pins in connections.items():
        for instance, _ in pins:
            if instance != "PIN":
                nets_of[instance].append(net)
    ungated = {}

    def reached(net):
        if net not in ungated:
            ungated[net] = False
            driver = drivers[net]
            if kinds[net] == "clock" and "/" not in driver:
                ungated[net] = True
            elif kinds[net] == "clock":
                # a cell with one input and one output is followed; a clock gate, mux or register stops the walk
                nets = nets_of[driver.rsplit("/", 1)[0]]
                ungated[net] = len(set(nets)) == 2 and reached(next(other for other in nets if other != net))
        return ungated[net]

    return {net for net in kinds if reached(net)}


def read_activity(path):
    rates = {}
    tail = False
    with open(need_file(path)) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            match = ENTRY.match(line)
            if match and not tail:
                try:
                    rates[match.group(1).replace("\\", "")] = float(match.group(2))
                except ValueError:
                    fail(f"{path}:{number}: unread rate {match.group(2)}")
            elif line.startswith("foreach ") and rates:
                tail = True
            elif not (tail and line.strip()):
                fail(f"{path}:{number}: unread line {line}")
    if not tail:
        fail(f"{path}: no loop that applies the rates")
    return rates


def read_spef_caps(path):
    scale = None
    factor = None
    names = {}
    caps = {}
    in_map = False
    with open(need_file(path)) as stream:
        for line in stream:
            if in_map:
                match = MAP_LINE.match(line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = {"PF": 1e-12, "FF": 1e-15}.get(fields[2].upper())
                if unit is None:
                    fail(f"{path}: unread {line.strip()}")
                factor = float(fields[1])
                scale = factor * unit
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: unread {line.strip()}")
                try:
                    caps[names.get(fields[1], fields[1].replace("\\", ""))] = float(fields[2])
                except ValueError:
                    fail(f"{path}: unread {line.strip()}")
    if scale is None or not caps:
        fail(f"{path}: no C_UNIT or no nets")
    return {name: value * scale for name, value in caps.items()}, factor


def read_fill_bound(path):
    # each net's fill bound in fF, in the SPEF's base unit, from the fill-aware timing check
    bound = {}
    with open(need_file(path)) as stream:
        header = stream.readline().split("\t")
        if header[:3] != ["net", "class", "bound_fF"]:
            fail(f"{path}: unread header")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            try:
                bound[fields[0].replace("\\", "")] = float(fields[2])
            except (IndexError, ValueError):
                fail(f"{path}: unread line {line.strip()[:80]}")
    return bound


def read_session(path):
    nets = {}
    with open(need_file(path)) as stream:
        header = stream.readline().split()
        if header != ["net", "driver", "pin_cap_f", "wire_cap_f", "slew_s"]:
            fail(f"{path}: unexpected header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                nets[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unread line {line.rstrip()}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF")
    parser.add_argument("--spef", required=True, help="slow corner parasitics")
    parser.add_argument("--session", action="append", required=True, help="nets.tsv of a corner session")
    parser.add_argument("--fast-session", required=True, help="nets.tsv of the fast corner, for transition times")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--supply", type=float, default=1.32, help="highest supply, V")
    parser.add_argument("--frame-ratio", default="157/128", help="average frame period over the peak one")
    parser.add_argument("--fill-bound", help="bounds.tsv of the fill-aware timing check, added to each net")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    limits = json.loads(Path(need_file(arguments.limits)).read_text())
    factor, stated, judged = derating(limits)
    frames = Fraction(arguments.frame_ratio)
    rates = read_activity(arguments.activity)
    caps, corner_factor = read_spef_caps(arguments.spef)
    fill_bound = read_fill_bound(arguments.fill_bound) if arguments.fill_bound else None
    sessions = [read_session(path) for path in arguments.session]
    fast = read_session(arguments.fast_session)
    widths, lef_vias = read_tech(arguments.tech_lef)
    vias = dict(lef_vias)
    vias.update(read_vias(arguments.def_path))
    rules = read_rules(arguments.def_path, widths)
    masters = {}
    for path in arguments.lef:
        masters.update(read_lef_pins(path, None))
    places = {}
    for tokens in def_statements(arguments.def_path, "COMPONENTS"):
        for key in ("FIXED", "PLACED", "COVER"):
            if key in tokens:
                at = tokens.index(key)
                places[tokens[1].replace("\\", "")] = (tokens[2], int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
    ports = read_ports(arguments.def_path)

    def pin_shapes(driver):
        if "/" not in driver:
            if driver not in ports:
                fail(f"no port {driver} in the DEF")
            return ports[driver]
        instance, pin = driver.rsplit("/", 1)
        if instance not in places:
            fail(f"no placed instance {instance} in the DEF")
        master, x, y, orient = places[instance]
        if master not in masters or pin not in masters[master]["pins"]:
            fail(f"no pin {pin} of {master} in the LEF")
        width, height = masters[master]["size"]
        shapes = []
        for layer, x1, y1, x2, y2 in masters[master]["pins"][pin]:
            placed_corners = [place(orient, width, height, px, py) for px, py in ((x1, y1), (x2, y2))]
            xs = [x + round(px * 1000) for px, _ in placed_corners]
            ys = [y + round(py * 1000) for _, py in placed_corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        return shapes

    routed = {}
    kinds = {}
    connections = {}
    unloaded = []
    for tokens in def_statements(arguments.def_path, "NETS"):
        net = tokens[1].replace("\\", "")
        kind = "signal"
        rule = None
        index = 2
        pins = []
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            pins.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
            index = close + 1
        wires, placed = [], []
        while index < len(tokens):
            if tokens[index] != "+":
                fail(f"{arguments.def_path}: {net}: unread {tokens[index]}")
            key = tokens[index + 1]
            if key == "USE":
                kind = {"CLOCK": "clock", "SIGNAL": "signal"}.get(tokens[index + 2])
                if kind is None:
                    fail(f"{arguments.def_path}: {net}: unhandled USE {tokens[index + 2]}")
                index += 3
            elif key == "NONDEFAULTRULE":
                rule = tokens[index + 2]
                if rule not in rules:
                    fail(f"{arguments.def_path}: {net}: no rule {rule}")
                index += 3
            elif key in ("SOURCE", "WEIGHT"):
                index += 3
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                table = rules[rule] if rule else widths
                width_of = table.__getitem__
                more_wires, more_vias, index = routing(tokens, index + 2, width_of, vias, arguments.def_path, net)
                wires += more_wires
                placed += more_vias
            else:
                fail(f"{arguments.def_path}: {net}: unread + {key}")
        # a tie cell that a metal-only change left without loads drives a net of one pin and no wire, which
        # carries no current
        if len(pins) < 2 and not wires and not placed:
            unloaded.append(net)
            continue
        if net not in fast:
            fail(f"{net}: not in the timing session")
        routed[net] = (wires, placed)
        kinds[net] = kind
        connections[net] = pins

    # clock nets ahead of every clock gate toggle every cycle at any workload, so the frame ratio is not applied
    ungated = ungated_clocks(kinds, connections, {net: fast[net][0] for net in kinds})
    clock_ports = sorted({fast[net][0] for net in ungated if "/" not in fast[net][0]})

    results = []
    problems = []
    for net, (wires, placed) in routed.items():
        kind = kinds[net]
        if kind == "clock" and net not in ungated:
            kind = "gated clock"
        driver, _, _, slew = fast[net]
        rate_key = driver.replace("/", ".")
        if rate_key not in rates:
            fail(f"{net}: no activity for its driver {driver}")
        if net not in caps:
            fail(f"{net}: no parasitics in {arguments.spef}")
        pin_cap = max(session[net][1] for session in sessions if net in session)
        capacitance = caps[net] + pin_cap
        if fill_bound is not None:
            if net not in fill_bound:
                fail(f"{net}: no fill bound in {arguments.fill_bound}")
            capacitance += fill_bound[net] * 1e-15 * corner_factor
        rate = rates[rate_key] if net in ungated else rates[rate_key] * float(frames)
        if not wires and not placed:
            fail(f"{net}: no routing in the DEF")
        stack, leaving = first_segment(pin_shapes(driver), wires, placed)
        if not leaving:
            fail(f"{net}: no routed segment found at its driver {driver}")
        layer, box, width = min(leaving, key=lambda wire: wire[2])
        metal_limit = limit_of_wire(limits, layer, width / 1000)
        if metal_limit is None:
            fail(f"{net}: no limit for {layer} {width / 1000:.3f} um wide")
        if stack:
            via_x, via_y, via = min(stack, key=lambda item: limits["cuts"][item[2]["cut"]]["per_cut"] * item[2]["cuts"])
            via_limit = limits["cuts"][via["cut"]]["per_cut"] * via["cuts"]
        else:
            via_x = via_y = via = None
            via_limit = math.inf
        # every transition moves C V through the driver's first segment within the driver's transition time
        charge = capacitance * arguments.supply
        average = charge * rate * 1e3
        if rate == 0:
            peak = rms = 0.0
        elif slew <= 0:
            fail(f"{net}: no transition time at {driver}")
        else:
            peak = charge / slew * 1e3
            rms = charge * math.sqrt(rate / slew) * 1e3
        limit = min(metal_limit, via_limit)
        entry = {"net": net, "kind": kind, "driver": driver, "layer": layer, "width": width / 1000,
                 "via": f"{via['cut']} x{via['cuts']}" if via else "none",
                 "via_at": f"({via_x / 1000:.3f}, {via_y / 1000:.3f})" if via else "", "via_binds": via_limit <= metal_limit,
                 "cap": capacitance, "rate": rate, "slew": slew, "average": average, "rms": rms, "peak": peak,
                 "limit": limit, "margin": average / limit, "hot": average / (limit * factor)}
        results.append(entry)
        if entry["hot"] > 1:
            problems.append(entry)

    if len(results) + len(unloaded) != len(fast):
        fail(f"{len(results) + len(unloaded)} nets in the DEF, {len(fast)} in the timing session")
    out = []

    def say(line=""):
        print(line)
        out.append(line)

    counts = {kind: sum(1 for entry in results if entry["kind"] == kind) for kind in KINDS}
    own = [entry["rate"] / 2e6 for entry in results if entry["kind"] == "clock"]
    say(f"{counts['clock']} clock nets ahead of every clock gate, {counts['gated clock']} gated clock nets and "
        f"{counts['signal']} signal nets at {arguments.supply:.2f} V, slow corner capacitance"
        f"{' with each fill bound' if fill_bound is not None else ''}, fast corner transitions")
    if unloaded:
        say(f"{len(unloaded)} nets of one pin and no wire carry no current: {', '.join(sorted(unloaded))}")
    say(f"clock nets from {' and '.join(clock_ports) or 'no port'} to the first clock gate at their own rate "
        f"({min(own, default=0):.1f} to {max(own, default=0):.1f} MHz), gated clock and signal nets at the workload's "
        f"rate x {frames.numerator}/{frames.denominator}")
    say(f"average current checked against the metal and via limits at {judged}; RMS and peak unchecked, "
        "as the Process Specification gives no limit for them; MHz is the rate over two")
    say(derating_line(limits, factor, judged))
    for kind in KINDS:
        say("")
        say(f"worst {WORST_NETS} {kind} nets, average current over its limit at {stated} and at {judged}")
        say(f"{'net':<40} {'segment':<16} {'via':<11} {'C fF':>7} {'MHz':>7} {'avg mA':>8} {'limit ' + stated:>11} "
            f"{'limit ' + judged:>11} {'ratio ' + stated:>11} {'ratio ' + judged:>11} {'rms mA':>8} {'peak mA':>8}  "
            f"via at (um)")
        chosen = sorted((entry for entry in results if entry["kind"] == kind), key=lambda entry: -entry["margin"])
        for entry in chosen[:WORST_NETS]:
            say(f"{entry['net'][:40]:<40} {entry['layer'] + ' ' + format(entry['width'], '.2f'):<16} {entry['via']:<11} "
                f"{entry['cap'] * 1e15:7.1f} {entry['rate'] / 2e6:7.1f} {entry['average']:8.4f} {entry['limit']:11.4f} "
                f"{entry['limit'] * factor:11.4f} {entry['margin']:11.4f} {entry['hot']:11.4f} {entry['rms']:8.4f} "
                f"{entry['peak']:8.3f}  {entry['via_at']}")
        if chosen:
            top_rms = max(chosen, key=lambda entry: entry["rms"])
            top_peak = max(chosen, key=lambda entry: entry["peak"])
            say(f"highest {kind} RMS {top_rms['rms']:.4f} mA ({top_rms['net']}), "
                f"peak {top_peak['peak']:.3f} mA ({top_peak['net']}), unchecked")
    say("")
    for entry in sorted(problems, key=lambda entry: -entry["hot"])[:FAIL_LINES]:
        if entry["via_binds"]:
            cause = f"{entry['via']} at {entry['via_at']}"
        else:
            cause = f"{entry['layer']} {entry['width']:.2f} um"
        say(f"FAIL  {entry['kind']} net {entry['net']}: {entry['average']:.4f} mA average over {entry['limit'] * factor:.4f} mA "
            f"at {judged} ({entry['margin']:.3f} of {entry['limit']:.4f} mA at {stated}), set by {cause} "
            f"from {entry['driver']}")
    if problems:
        say(f"{Path(sys.argv[0]).stem}: FAIL  {len(problems)} nets over their limits at {judged}")
    else:
        say(f"{Path(sys.argv[0]).stem}: PASS at {judged}")
    Path(arguments.report).write_text("\n".join(out) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
