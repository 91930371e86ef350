#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

# SG13G2 Process Specification: metal thickness (um) from section 2.16, and for each isolator the maximum area
# capacitance (aF/um2) of section 2.17 with its thickness (um) from section 2.16, which give its permittivity
THICKNESS = {"Metal1": 0.42, "Metal2": 0.49, "Metal3": 0.49, "Metal4": 0.49, "Metal5": 0.49, "TopMetal1": 2.0}
ISOLATORS = {
    ("FrontEnd", "Metal1"): (69.0, 0.64),
    ("Metal1", "Metal2"): (82.0, 0.54),
    ("Metal2", "Metal3"): (82.0, 0.54),
    ("Metal3", "Metal4"): (82.0, 0.54),
    ("Metal4", "Metal5"): (82.0, 0.54),
    ("Metal5", "TopMetal1"): (49.0, 0.85),
    ("TopMetal1", "TopMetal2"): (16.0, 2.8),
}
STACK = ["FrontEnd", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# GatPoly fill stands its own thickness (160 to 170 nm) nearer to Metal1 than Activ does
GATPOLY_THICKNESS = 0.17

# the nominal extraction rules couple 1.3 to 1.4 times the sidewall plate capacitance (specification, section
# Extraction), so every plate term is raised by the upper figure
FRINGE = 1.4

UNITS = {"PF": 1.0, "FF": 1e-3}


def fail(message):
    print(f"fill_bound: FAIL  {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def need_file(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        fail(f"missing file {path}")
    return path


def read_rules(path):
    try:
        rules = json.loads(read_text(path))
        layers = {name: {"edge": float(layer["edge"])} for name, layer in rules["layers"].items()}
        keepaway = {}
        for name, value in rules["keepaway"].items():
            # a class may set its own keep-away on some layers
            keepaway[name] = {layer: (float(entry["same"]), float(entry["adjacent"]))
                              for layer, entry in value.get("layers", {}).items()}
            keepaway[name][None] = (float(value["same"]), float(value["adjacent"]))
        front_end = "front_end" in rules
    except (ValueError, KeyError, TypeError) as error:
        fail(f"unread rules in {path}: {error!r}")
    if not keepaway or list(keepaway)[-1] != "other":
        fail(f"{path}: the last keep-away class must be 'other'")
    for name in layers:
        if name not in THICKNESS:
            fail(f"{path}: no process data for the filled layer {name}")
    for name, entries in keepaway.items():
        for layer, (same, adjacent) in entries.items():
            if layer is not None and layer not in layers:
                fail(f"{path}: class {name} sets a keep-away on {layer}, which is not filled")
            if same < 0 or adjacent < 0:
                fail(f"{path}: negative keep-away for class {name}")
    return layers, keepaway, front_end


def read_widths(path):
    widths = {}
    layer = None
    routing = False
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2:
            layer, routing = words[1], False
        elif layer and words[0] == "TYPE":
            routing = words[1].rstrip(";") == "ROUTING"
        elif layer and routing and words[0] == "WIDTH" and len(words) >= 2 and layer not in widths:
            widths[layer] = float(words[1].rstrip(";"))
        elif layer and words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    for name in THICKNESS:
        if name not in widths:
            fail(f"{path}: no width for {name}")
    return widths


def permittivity(pair):
    area, thickness = ISOLATORS[pair]
    return area * thickness


def coupling_table(layers, keepaway, front_end, widths):
    # aF/um of fill at a class's keep-away, by layer and class, split into its same-layer and adjacent terms
    table = {}
    for layer in THICKNESS:
        at = STACK.index(layer)
        below = (STACK[at - 1], layer)
        above = (layer, STACK[at + 1])
        thickness = THICKNESS[layer]
        width = widths[layer]
        sidewall = max(permittivity(below), permittivity(above))
        neighbours = []
        for pair, other in ((below, below[0]), (above, above[1])):
            if other in layers or (other == "FrontEnd" and front_end):
                height = ISOLATORS[pair][1] - (GATPOLY_THICKNESS if other == "FrontEnd" else 0.0)
                neighbours.append((other, permittivity(pair), height))
        for name, entries in keepaway.items():
            if layer not in layers:
                continue
            same, adjacent = entries.get(layer, entries[None])
            space = max(same, layers[layer]["edge"])
            same_term = FRINGE * 2.0 * sidewall * thickness / space
            adjacent_term = 0.0
            for other, constant, height in neighbours:
                # fill over the wire makes the plate over its width; fill kept off to either side is taken at
                # each strip's distance from the nearer fill edge, which is below that plate
                if adjacent == 0:
                    plate = width / height
                else:
                    plate = 2.0 * (math.asinh((adjacent + width / 2.0) / height) - math.asinh(adjacent / height))
                adjacent_term += FRINGE * constant * plate
            table[layer, name] = {
                "space": space, "same": same_term, "adjacent": adjacent_term, "total": same_term + adjacent_term,
                "neighbours": [other for other, _, _ in neighbours],
            }
    return table


def read_def(path):
    # routed length (um) by layer of every net in the NETS section, by the net's name as the DEF writes it
    nets = {}
    units = None
    section = None
    statement = []
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] == "NETS":
                    section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                section = "done"
                break
            statement.extend(words)
            if statement[-1] == ";":
                name, lengths = read_net(statement, path, number)
                nets[name] = lengths
                statement = []
    if units is None:
        fail(f"{path}: no UNITS line")
    if section != "done":
        fail(f"{path}: no complete NETS section")
    if statement:
        fail(f"{path}: the NETS section ends inside a net")
    for lengths in nets.values():
        for layer in lengths:
            lengths[layer] /= units
    return nets


def read_net(words, path, number):
    if words[0] != "-" or len(words) < 3:
        fail(f"{path}:{number}: unread net: {' '.join(words[:8])}")
    name = words[1]
    lengths = {}
    at = 2
    end = len(words) - 1
    while at < end and words[at] == "(":
        close = words.index(")", at)
        at = close + 1
    while at < end:
        if words[at] != "+":
            fail(f"{path}:{number}: unread word '{words[at]}' in net {name}")
        keyword = words[at + 1]
        at += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            at = read_routing(words, at, end, lengths, name, path, number)
        elif keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "FIXEDBUMP"):
            at += 1
        else:
            fail(f"{path}:{number}: unread attribute + {keyword} in net {name}")
    return name, lengths


def read_routing(words, at, end, lengths, name, path, number):
    layer = words[at]
    at += 1
    previous = None
    after_via = False
    while at < end and words[at] != "+":
        word = words[at]
        if word == "NEW":
            layer = words[at + 1]
            previous = None
            after_via = False
            at += 2
        elif word in ("TAPER",):
            at += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            at += 2
        elif word == "RECT":
            at += 7
        elif word == "VIRTUAL":
            at += 5
        elif word == "(":
            close = words.index(")", at)
            point = words[at + 1:close]
            if len(point) not in (2, 3):
                fail(f"{path}:{number}: unread point in net {name}")
            if after_via:
                fail(f"{path}:{number}: a wire goes on after a via in one element of net {name}")
            x = previous[0] if point[0] == "*" else float(point[0])
            y = previous[1] if point[1] == "*" else float(point[1])
            if previous is not None:
                if x != previous[0] and y != previous[1]:
                    fail(f"{path}:{number}: diagonal wire in net {name}")
                lengths[layer] = lengths.get(layer, 0.0) + abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            at = close + 1
        elif re.match(r"^[A-Za-z_][\w\[\]$.-]*$", word):
            after_via = True
            at += 1
        else:
            fail(f"{path}:{number}: unread routing word '{word}' in net {name}")
    return at


def read_classes(path, nets, kinds):
    # a net listed twice takes the class that the rules list first, as the fill does
    rank = {kind: position for position, kind in enumerate(kinds)}
    classes = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in rank or words[0] == "other":
            fail(f"{path}:{number}: unread line: {line}")
        kind, net = words
        if net not in nets:
            fail(f"{path}:{number}: no net {net} in the DEF")
        if net not in classes or rank[kind] < rank[classes[net]]:
            classes[net] = kind
    return classes


def bounds(nets, classes, table):
    found = {}
    for net, lengths in nets.items():
        kind = classes.get(net, "other")
        total = 0.0
        for layer, length in lengths.items():
            if (layer, kind) not in table:
                fail(f"net {net} is routed on {layer}, which has no fill rule or no process data")
            total += length * table[layer, kind]["total"]
        found[net] = (kind, total)
    return found


def plain(name):
    return name.replace("\\", "")


def bound_spef(source, target, found):
    # sign-off writes one extraction three times, with the corner's scale as the multiplier of *C_UNIT (1.12 PF,
    # 1 PF, 0.88 PF). Each bound is written in the unit's base, so that the scale applies to it as to the wires.
    plain_names = {}
    for net in found:
        key = plain(net)
        if key in plain_names:
            fail(f"nets {plain_names[key]} and {net} differ only in escapes")
        plain_names[key] = net
    names = {}
    unit = None
    base = None
    seen = set()
    added = 0.0
    section = None
    block = []
    with open(need_file(source)) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader, 1):
            words = line.split()
            if block:
                block.append(line)
                if words and words[0] == "*END":
                    added += write_net(block, writer, names, plain_names, found, base, seen, source)
                    block = []
                continue
            if words and words[0] == "*C_UNIT":
                if len(words) != 3 or words[2] not in UNITS:
                    fail(f"{source}:{number}: unread unit: {line.strip()}")
                unit = float(words[1])
                base = UNITS[words[2]]
            elif words and words[0] == "*NAME_MAP":
                section = "names"
            elif words and words[0] == "*D_NET":
                if unit is None:
                    fail(f"{source}: no *C_UNIT before the nets")
                section = "nets"
                block = [line]
                continue
            elif section == "names" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            writer.write(line)
    if block:
        fail(f"{source}: the file ends inside a net")
    missing = [net for net, (kind, bound) in found.items() if bound > 0 and plain(net) not in seen]
    if missing:
        fail(f"{source}: {len(missing)} routed nets have no parasitics, first {missing[0]}")
    return added * base, unit


def write_net(block, writer, names, plain_names, found, base, seen, source):
    head = block[0].split()
    if len(head) != 3:
        fail(f"{source}: unread net header {block[0].strip()}")
    name = names.get(head[1], head[1])
    key = plain(name)
    if key not in plain_names:
        fail(f"{source}: net {name} is not in the DEF")
    if key in seen:
        fail(f"{source}: net {name} appears twice")
    seen.add(key)
    bound = found[plain_names[key]][1] * 1e-6 / base
    grounds = []
    section = None
    for index, line in enumerate(block[1:], 1):
        words = line.split()
        if not words:
            continue
        if words[0].startswith("*") and len(words) == 1:
            section = words[0]
        elif section == "*CAP":
            if len(words) == 3:
                grounds.append((index, float(words[2])))
            elif len(words) != 4:
                fail(f"{source}: unread capacitance in net {name}: {line.strip()}")
    if bound > 0:
        if not grounds:
            fail(f"{source}: net {name} has no ground capacitance to carry its bound")
        total = sum(value for _, value in grounds)
        for index, value in grounds:
            share = value / total if total > 0 else 1.0 / len(grounds)
            words = block[index].split()
            block[index] = f"{words[0]} {words[1]} {value + bound * share:.6g}\n"
        block[0] = f"*D_NET {head[1]} {float(head[2]) + bound:.6g}\n"
    writer.writelines(block)
    return bound


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("IN", "OUT"))
    parser.add_argument("--out", required=True, type=Path, help="folder for the table and the bounds")
    arguments = parser.parse_args()

    layers, keepaway, front_end = read_rules(arguments.rules)
    widths = read_widths(arguments.tech_lef)
    table = coupling_table(layers, keepaway, front_end, widths)
    nets = read_def(arguments.def_file)
    classes = read_classes(arguments.classes, nets, list(keepaway))
    found = bounds(nets, classes, table)
    arguments.out.mkdir(parents=True, exist_ok=True)

    lines = ["Largest capacitance of grounded fill at each class's keep-away, aF per um of routed wire", ""]
    lines.append(f"{'layer':<10} {'class':<11} {'width':>6} {'same':>5} {'adjacent':>8} {'space':>6}"
                 f" {'sidewalls':>9} {'above+below':>11} {'total':>7}  filled neighbours")
    for (layer, kind), row in table.items():
        same, adjacent = keepaway[kind].get(layer, keepaway[kind][None])
        lines.append(f"{layer:<10} {kind:<11} {widths[layer]:>6.2f} {same:>5.2f} {adjacent:>8.2f} {row['space']:>6.2f}"
                     f" {row['same']:>9.1f} {row['adjacent']:>11.1f} {row['total']:>7.1f}  {', '.join(row['neighbours'])}")
    lines.append("")
    lines.append(f"{'class':<11} {'nets':>6} {'routed um':>11} {'bound pF':>9} {'largest fF':>10}  largest net")
    for kind in keepaway:
        members = [(bound, net) for net, (owner, bound) in found.items() if owner == kind]
        length = sum(sum(nets[net].values()) for _, net in members)
        total = sum(bound for bound, _ in members)
        largest = max(members, default=(0.0, "-"))
        lines.append(f"{kind:<11} {len(members):>6} {length:>11.0f} {total * 1e-6:>9.3f} {largest[0] * 1e-3:>10.2f}"
                     f"  {largest[1]}")
    lines.append("")
    for source, target in arguments.spef:
        added, scale = bound_spef(source, target, found)
        lines.append(f"{target}: {added:.3f} pF of bound added to {source}, {added * scale:.3f} pF at its scale of {scale:g}")
    (arguments.out / "table.txt").write_text("\n".join(lines) + "\n")

    with open(arguments.out / "bounds.tsv", "w") as writer:
        layer_names = list(THICKNESS)
        writer.write("\t".join(["net", "class", "bound_fF"] + [f"{layer}_um" for layer in layer_names]) + "\n")
        for net, (kind, bound) in sorted(found.items(), key=lambda item: -item[1][1]):
            writer.write("\t".join([net, kind, f"{bound * 1e-3:.3f}"]
                                   + [f"{nets[net].get(layer, 0.0):.2f}" for layer in layer_names]) + "\n")
    print("\n".join(lines))
    print("fill_bound: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
