#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ASPECT_TOLERANCE = 0.01
UTILISATION_TOLERANCE = 0.01
PIN_LAYERS = {"Metal2", "Metal3"}
MACRO_ORIENTS = {"N", "FS"}
SCAN_CHAINS = 8
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)")


class Unparsed(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    layers, sizes, outputs = [], {}, {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", match.group(2)):
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"PIN\s+(\S+)\s*\n(.*?)END\s+\1", match.group(2), re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs.setdefault(match.group(1), set()).add(re.sub(r"\[\d+\]$", "", pin.group(1)))
    return layers, sizes, outputs


def statements(text):
    return [" ".join(part.split()) for part in text.split(";") if part.strip()]


def points(tokens):
    found, last = [], (None, None)
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            x, y = tokens[index + 1], tokens[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            extension = None
            close = index + 3
            if tokens[close] != ")":
                extension = int(tokens[close])
                close += 1
            if tokens[close] != ")":
                raise Unparsed(" ".join(tokens[index:close + 1]))
            found.append(("point", x, y))
            last = (x, y)
            index = close + 1
        elif tokens[index] == "RECT":
            # a patch of metal, given relative to the last point
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or last[0] is None:
                raise Unparsed(" ".join(tokens[index:index + 7]))
            left, bottom, right, top = (int(token) for token in tokens[index + 2:index + 6])
            found.append(("rect", last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
            index += 7
        elif tokens[index] in ("+", "SHAPE", "MASK", "STYLE") or tokens[index - 1] in ("SHAPE", "MASK", "STYLE"):
            index += 1
        else:
            found.append(("via", tokens[index]))
            index += 1
    return found


def wires(body, layer_widths, special):
    shapes, vias = [], []
    for chunk in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", body)[1:]:
        tokens = chunk.replace("(", " ( ").replace(")", " ) ").split()
        tokens = [token for token in tokens if token != "+"] if not special else tokens
        if not tokens:
            continue
        layer = tokens[0]
        rest = tokens[1:]
        if special:
            width = int(rest[0])
            rest = rest[1:]
        else:
            width = layer_widths.get(layer, 0)
        if rest and rest[0] == "TAPER":
            rest = rest[1:]
        cut = next((i for i, token in enumerate(rest) if token == "+" and i + 1 < len(rest) and rest[i + 1] not in ("SHAPE", "MASK")), len(rest))
        sequence = points(rest[:cut])
        previous = None
        for item in sequence:
            if item[0] == "rect":
                shapes.append((layer,) + item[1:])
                continue
            if item[0] == "via":
                if previous:
                    vias.append((layer, previous[0], previous[1]))
                continue
            if previous and (previous[0] != item[1] or previous[1] != item[2]):
                x0, x1 = sorted((previous[0], item[1]))
                y0, y1 = sorted((previous[1], item[2]))
                half = width // 2
                extension = 0 if special else half
                if y0 == y1:
                    shapes.append((layer, x0 - extension, y0 - half, x1 + extension, y1 + half))
                else:
                    shapes.append((layer, x0 - half, y0 - extension, x1 + half, y1 + extension))
            previous = (item[1], item[2])
    return shapes, vias


def read_def(path, sizes, layer_widths):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "shapes": [], "vias": [], "nets": {}}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise Unparsed("UNITS")
    design["units"] = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise Unparsed("DIEAREA")
    design["die"] = tuple(int(value) for value in match.groups())

    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        width = int(count_x) * int(step_x) if int(count_x) > 1 else int(step_x)
        height = int(count_y) * int(step_y) if int(count_y) > 1 else 3780 * design["units"] // 1000
        design["rows"].append((name, int(x), int(y), int(x) + width, int(y) + height))

    sections = dict((name, body) for name, body in re.findall(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;\n(.*?)^END \1", text, re.S | re.M))

    for item in statements(sections.get("COMPONENTS", "")):
        match = re.match(r"- (\S+) (\S+)(.*)", item)
        if not match:
            raise Unparsed(item[:80])
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if master not in sizes:
            raise Unparsed(f"component {name} of unknown master {master}")
        width, height = (round(value * design["units"]) for value in sizes[master])
        entry = {"master": master, "placed": bool(place)}
        if place:
            x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            entry.update(box=(x, y, x + width, y + height), orient=orient)
        design["components"][name] = entry

    for item in statements(sections.get("PINS", "")):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)", item)
        if not match:
            raise Unparsed(item[:80])
        name, net, rest = match.groups()
        ports = re.split(r"\+ PORT", rest)
        boxes = []
        for port in ports:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if not place:
                    continue
                px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                if orient != "N":
                    raise Unparsed(f"pin {name} in orientation {orient}")
                boxes.append((layer, px + int(x0), py + int(y0), px + int(x1), py + int(y1)))
        design["pins"][name] = {"net": net, "boxes": boxes, "use": re.search(r"\+ USE (\S+)", rest).group(1) if "+ USE" in rest else "SIGNAL"}

    for item in statements(sections.get("BLOCKAGES", "")):
        match = re.match(r"- (LAYER (\S+)|PLACEMENT)(.*?) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if not match:
            raise Unparsed(item[:80])
        kind = "placement" if match.group(1) == "PLACEMENT" else match.group(2)
        soft = "+ SOFT" in (match.group(3) or "") or "+ PARTIAL" in (match.group(3) or "")
        design["blockages"].append((kind, soft, *(int(value) for value in match.groups()[3:])))

    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for item in statements(sections.get(section, "")):
            match = re.match(r"- (\S+)(.*)", item)
            if not match:
                raise Unparsed(item[:80])
            name, rest = match.groups()
            if not special:
                connections = re.findall(r"\( (\S+) (\S+) \)", rest.split("+", 1)[0])
                design["nets"][name] = connections
            shapes, vias = wires(rest, layer_widths, special)
            design["shapes"] += [(name, special) + shape for shape in shapes]
            design["vias"] += [(name, special) + via for via in vias]
    return design


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def check(arguments):
    settings = read_settings(arguments.settings)
    outline = json.loads(Path(arguments.outline).read_text())
    lefs = [arguments.tech_lef, arguments.cell_lef]
    for line in Path(arguments.memories).read_text().splitlines():
        if line and not line.startswith("#"):
            lefs.append(line.split()[1])
    layers, sizes, outputs = read_lefs(lefs)
    if not layers:
        raise Unparsed(f"no routing layers in {arguments.tech_lef}")
    tech = Path(arguments.tech_lef).read_text()
    layer_widths = {}
    for name in layers:
        block = re.search(r"^LAYER\s+%s\s*\n(.*?)^END\s+%s" % (re.escape(name), re.escape(name)), tech, re.S | re.M).group(1)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", block, re.M)
        layer_widths[name] = round(float(width.group(1)) * 1000) if width else 0
    design = read_def(arguments.def_file, sizes, layer_widths)
    units = design["units"]
    results = []

    def report(name, failures):
        results.append((name, failures))

    # outline
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    target = float(outline["aspect_target"])
    report("aspect", [] if abs(aspect / target - 1) <= ASPECT_TOLERANCE else [f"{aspect:.4f}, wanted {target} within 1%"])

    side = height / 4
    keepout = (x1 - side, y0, x1, y0 + side)
    core = tuple(round(value * units) for value in outline["core_um"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    inner = (max(keepout[0], core[0]), max(keepout[1], core[1]), min(keepout[2], core[2]), min(keepout[3], core[3]))
    inner_area = max(0, inner[2] - inner[0]) * max(0, inner[3] - inner[1])
    usable = (core_area - inner_area) / units ** 2
    utilisation = (outline["cell_area_um2"] + outline["macro_area_um2"]) / usable
    failures = []
    if abs(utilisation - outline["utilisation_target"]) > UTILISATION_TOLERANCE:
        failures.append(f"{100 * utilisation:.2f}%, wanted {100 * outline['utilisation_target']:.0f}% within a point")
    if abs(utilisation - outline["utilisation"]) > 0.0005:
        failures.append(f"{100 * utilisation:.2f}% here against {100 * outline['utilisation']:.2f}% when the die was sized")
    if [round(value * units) for value in outline["die_um"]] != list(design["die"]):
        failures.append(f"die {design['die']} is not the sized one {outline['die_um']} um")
    report("utilisation", failures)

    # keep-out; a cell's rails hang over its top and bottom edges
    failures = []
    overhang = round(0.3 * units)
    for name, entry in design["components"].items():
        if entry["placed"] and overlaps(entry["box"], (keepout[0], keepout[1] - overhang, keepout[2], keepout[3] + overhang)):
            failures.append(f"cell {name}")
    for row in design["rows"]:
        if overlaps(row[1:], keepout):
            failures.append(f"row {row[0]}")
    for net, special, layer, *box in design["shapes"]:
        if overlaps(box, keepout):
            failures.append(f"{layer} wire of {net}")
    for net, special, layer, x, y in design["vias"]:
        if keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]:
            failures.append(f"via of {net} at {x / units} {y / units}")
    for name, pin in design["pins"].items():
        for layer, *box in pin["boxes"]:
            if overlaps(box, keepout):
                failures.append(f"pin {name} on {layer}")
    hard = [blockage for blockage in design["blockages"] if not blockage[1]]
    if not any(kind == "placement" and covers(box, keepout) for kind, soft, *box in hard):
        failures.append("no placement blockage covers it")
    # the flow's last stage drops routing blockages; by then the emptiness above is what counts
    for layer in layers if not arguments.final else []:
        if not any(kind == layer and covers(box, keepout) for kind, soft, *box in hard):
            failures.append(f"no routing blockage covers it on {layer}")
    report("keep-out", failures[:20] + ([f"and {len(failures) - 20} more"] if len(failures) > 20 else []))

    # pins
    failures = []
    order = {}
    for line in Path(settings.get("PIN_ORDER_FILE", arguments.pin_order)).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        for word in words[1:]:
            match = re.match(r"(\w+)\[(\d+):(\d+)\]$", word)
            if match:
                first, last = int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                names = [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            else:
                names = [word]
            order.setdefault(words[0], []).extend(names)
    signal_pins = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    listed = {name for names in order.values() for name in names}
    for name in sorted(signal_pins - listed):
        failures.append(f"{name} is in no edge of the pin order")
    for edge, names in order.items():
        places = []
        for name in names:
            pin = design["pins"].get(name)
            if not pin or not pin["boxes"]:
                failures.append(f"{name} is not placed")
                continue
            layer, bx0, by0, bx1, by1 = pin["boxes"][0]
            if layer not in PIN_LAYERS:
                failures.append(f"{name} on {layer}")
            touching = {"west": bx0 == x0, "east": bx1 == x1, "south": by0 == y0, "north": by1 == y1}
            if edge not in touching:
                raise Unparsed(f"edge {edge} in the pin order")
            if not touching[edge]:
                failures.append(f"{name} is not on the {edge} edge")
            places.append(-(by0 + by1) if edge in ("west", "east") else bx0 + bx1)
            if edge == "east" and by0 < keepout[3]:
                failures.append(f"{name} lies beside the keep-out")
            if edge == "south" and bx1 > keepout[0]:
                failures.append(f"{name} lies under the keep-out")
        if places != sorted(places):
            failures.append(f"the {edge} edge is not in the committed order")
    report("pins", failures)

    # macros
    failures = []
    macros = {name: entry for name, entry in design["components"].items() if entry["master"].startswith("RM_")}
    for name, entry in macros.items():
        if not entry["placed"]:
            failures.append(f"{name} is not placed")
        elif entry["orient"] not in MACRO_ORIENTS:
            failures.append(f"{name} in {entry['orient']}, wanted R0 (N) or MX (FS)")
        elif not covers(core, entry["box"]):
            failures.append(f"{name} leaves the core")
    placed = sorted((name, entry["box"]) for name, entry in macros.items() if entry["placed"])
    for index, (name, box) in enumerate(placed):
        for other, other_box in placed[index + 1:]:
            if overlaps(box, other_box):
                failures.append(f"{name} overlaps {other}")
    if len(macros) != sum(outline["macros"].values()):
        failures.append(f"{len(macros)} macros, {sum(outline['macros'].values())} when the die was sized")
    report("macros", failures)

    # routing layers
    failures = []
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if low not in layers or high not in layers:
        raise Unparsed(f"routing layers {low} and {high} in {arguments.settings}")
    allowed = layers[layers.index(arguments.lowest):layers.index(arguments.highest) + 1]
    if layers.index(low) < layers.index(arguments.lowest) or layers.index(high) > layers.index(arguments.highest):
        failures.append(f"the flow routes {low} to {high}, wanted within {arguments.lowest} to {arguments.highest}")
    for net, special, layer, *box in design["shapes"]:
        if special and layers.index(layer) > layers.index(arguments.highest):
            failures.append(f"{net} has a {layer} wire")
            break
        if not special and layer not in allowed and layer != layers[0]:
            failures.append(f"{net} is routed on {layer}")
            break
    report("layers", failures)

    # scan chains
    failures = []
    pins_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of[(inst, pin)] = net
    loads = {net: [(inst, pin) for inst, pin in connections] for net, connections in design["nets"].items()}

    def master(inst):
        return design["components"][inst]["master"] if inst in design["components"] else None

    def is_output(inst, pin):
        return re.sub(r"\[\d+\]$", "", pin) in outputs.get(master(inst), set())

    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if pin in design["pins"] and re.match(r"(core_clk|reg_clk|scan_in|scan_en|test_mode|rs_|drum|reg_|core_rst|reg_rst)", pin):
                    drivers[net] = ("PIN", pin)
            elif is_output(inst, pin):
                drivers[net] = (inst, pin)

    def clock_root(net):
        for _ in range(64):
            driver = drivers.get(net)
            if not driver:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin
            cell = master(inst)
            net = pins_of.get((inst, "CLK" if "gcp" in cell else "A"))
        return None

    scan_flops = {name for name, entry in design["components"].items() if re.match(r"sg13g2_sdf", entry["master"])}
    stitched = any(pins_of.get((flop, "SCD")) != pins_of.get((flop, "Q")) for flop in scan_flops)
    if not stitched:
        if arguments.stitched:
            failures.append("scan flops are not stitched")
        else:
            print("note: scan chains are not stitched yet and are not checked")
    else:
        seen = set()
        lengths = []
        for chain in range(SCAN_CHAINS):
            start = pins_of.get(("PIN", f"scan_in[{chain}]"))
            if start is None:
                failures.append(f"scan_in[{chain}] drives nothing")
                continue
            net, members, domains = start, [], set()
            for _ in range(len(scan_flops) + 2):
                # through buffers and inverters, as repair leaves them; an odd count of inverters would invert the chain
                frontier, targets, visited = [(net, 0)], [], set()
                while frontier:
                    current, inverted = frontier.pop()
                    if (current, inverted) in visited:
                        continue
                    visited.add((current, inverted))
                    for inst, pin in loads.get(current, []):
                        if inst == "PIN" and pin == f"scan_out[{chain}]":
                            targets.append(("out", None, inverted))
                        elif inst in scan_flops and pin == "SCD":
                            targets.append(("flop", inst, inverted))
                        elif inst != "PIN" and PASS_THROUGH.match(master(inst) or "") and pin == "A":
                            output = "Y" if "_inv" in master(inst) else "X"
                            frontier.append((pins_of.get((inst, output)), inverted ^ (output == "Y")))
                if len(targets) != 1:
                    failures.append(f"chain {chain} forks or breaks after {members[-1] if members else 'its input'}")
                    break
                kind, flop, inverted = targets[0]
                if inverted:
                    failures.append(f"chain {chain} is inverted before {flop or 'its output'}")
                if kind == "out":
                    break
                if flop in seen:
                    failures.append(f"chain {chain} meets {flop} twice")
                    break
                seen.add(flop)
                members.append(flop)
                domains.add(clock_root(pins_of.get((flop, "CLK"))))
                net = pins_of.get((flop, "Q"))
            if len(domains) != 1 or None in domains:
                failures.append(f"chain {chain} has clock domains {sorted(str(domain) for domain in domains)}")
            lengths.append(len(members))
            if members and "first_stage" in members[-1]:
                failures.append(f"chain {chain} ends on the synchroniser stage {members[-1]}")
        print(f"note: scan chains of {', '.join(str(length) for length in lengths)} flops")
        missing = scan_flops - seen
        if missing:
            failures.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    report("scan", failures)

    width_name = max(len(name) for name, _ in results)
    for name, failures in results:
        print(f"{'PASS' if not failures else 'FAIL'}  {name:{width_name}}  {'; '.join(failures)}")
    print(f"die {width / units:.2f} x {height / units:.2f} um, aspect {aspect:.4f}, utilization {100 * utilisation:.2f}%")
    return 0 if all(not failures for _, failures in results) else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--memories", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--stitched", action="store_true", help="the scan chains must be stitched")
    parser.add_argument("--final", action="store_true", help="a final layout, whose routing blockages are gone")
    parser.add_argument("--lowest", default="Metal2")
    parser.add_argument("--highest", default="TopMetal1")
    arguments = parser.parse_args()
    try:
        status = check(arguments)
    except (Unparsed, KeyError, ValueError, IndexError, AttributeError) as error:
        print(f"FAIL  check_floorplan could not read its inputs: {type(error).__name__}: {error}")
        status = 2
    except OSError as error:
        print(f"FAIL  check_floorplan: {error}")
        status = 2
    sys.exit(status)


if __name__ == "__main__":
    main()
