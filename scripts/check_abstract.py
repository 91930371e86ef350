#!/usr/bin/env python3
"""Compare a block's LEF abstract with its final DEF."""
import argparse
import json
import re
import sys

SHOWN = 20


class Unread(Exception):
    pass


# DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def clauses(tokens):
    found = []
    for token in tokens:
        if token == "+":
            found.append([])
        elif found:
            found[-1].append(token)
        else:
            raise Unread("text before the first '+': " + " ".join(tokens[:8]))
    return found


def points(tokens):
    text = " ".join(tokens)
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def placed_rect(rect, origin, orientation):
    if orientation not in ORIENTATIONS:
        raise Unread("orientation " + orientation)
    turn = ORIENTATIONS[orientation]
    (x0, y0), (x1, y1) = turn(rect[0], rect[1]), turn(rect[2], rect[3])
    return (min(x0, x1) + origin[0], min(y0, y1) + origin[1], max(x0, x1) + origin[0], max(y0, y1) + origin[1])


def read_pin(statement):
    tokens = statement.split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unread("pin statement: " + statement[:80])
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": []}
    ports = [{"shapes": [], "place": None}]
    started = False
    for clause in clauses(tokens[2:]):
        keyword = clause[0]
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = clause[1]
        elif keyword == "SPECIAL" or keyword.startswith("ANTENNA") or keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            continue
        elif keyword == "PORT":
            if started:
                ports.append({"shapes": [], "place": None})
            started = True
        elif keyword == "LAYER":
            corners = points(clause)
            if len(corners) != 2:
                raise Unread(f"pin {pin['name']}: layer clause {' '.join(clause)}")
            (x0, y0), (x1, y1) = corners
            ports[-1]["shapes"].append((clause[1], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            started = True
        elif keyword in ("FIXED", "PLACED", "COVER"):
            corners = points(clause)
            if len(corners) != 1 or clause[-1] not in ORIENTATIONS:
                raise Unread(f"pin {pin['name']}: placement {' '.join(clause)}")
            ports[-1]["place"] = (corners[0], clause[-1])
            started = True
        else:
            raise Unread(f"pin {pin['name']}: clause {' '.join(clause)}")
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise Unread(f"pin {pin['name']} has shapes but no placement")
        for layer, rect in port["shapes"]:
            origin, orientation = port["place"]
            pin["shapes"].append((layer, placed_rect(rect, origin, orientation)))
    if not pin["shapes"]:
        raise Unread(f"pin {pin['name']} has no shape")
    return pin


def read_stripes(statement, layer):
    """Wires of a special net on one layer, as rectangles."""
    tokens = statement.split()
    name = tokens[1]
    stripes = []
    text = " ".join(tokens)
    for route in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) ", text)[1:]:
        route = re.split(r" \+ (?!SHAPE|STYLE|MASK)", route)[0]
        for segment in route.split(" NEW "):
            words = segment.split()
            if len(words) < 2 or words[0] != layer:
                continue
            width = int(words[1])
            rest = re.sub(r"\+ (SHAPE|STYLE|MASK) \S+", "", " ".join(words[2:]))
            corners = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest):
                last = corners[-1] if corners else None
                if "*" in (x, y) and last is None:
                    raise Unread(f"special net {name}: '*' in the first point of {segment}")
                corners.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            leftover = re.sub(r"\([^)]*\)", "", rest).split()
            if leftover:
                continue
            for (x0, y0), (x1, y1) in zip(corners, corners[1:]):
                if x0 == x1:
                    stripes.append((x0 - width // 2, min(y0, y1), x0 + width // 2, max(y0, y1)))
                elif y0 == y1:
                    stripes.append((min(x0, x1), y0 - width // 2, max(x0, x1), y0 + width // 2))
                else:
                    raise Unread(f"special net {name}: diagonal wire {segment}")
    return name, stripes


def read_def(path, stripe_layer=None):
    layout = {"dbu": None, "design": None, "die": None, "pins": {}, "stripes": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("PINS "):
                    section = "PINS"
                elif stripped.startswith("SPECIALNETS ") and stripe_layer:
                    section = "SPECIALNETS"
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DESIGN "):
                    layout["design"] = stripped.split()[1]
                elif stripped.startswith("DIEAREA"):
                    corners = points(stripped.split())
                    if len(corners) != 2:
                        raise Unread("DIEAREA is no rectangle: " + stripped)
                    (x0, y0), (x1, y1) = corners
                    layout["die"] = (x0, y0, x1, y1)
                continue
            if stripped == "END " + section:
                if statement:
                    raise Unread(f"unfinished statement at the end of {section}")
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)[:-1]
            statement = []
            if section == "PINS":
                pin = read_pin(text)
                layout["pins"][pin["name"]] = pin
            else:
                name, stripes = read_stripes(text, stripe_layer)
                layout["stripes"][name] = stripes
    for key in ("dbu", "design", "die"):
        if layout[key] is None:
            raise Unread(f"no {key} in {path}")
    if not layout["pins"]:
        raise Unread(f"no PINS section in {path}")
    return layout


# LEF

NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
RECT = re.compile(r"RECT\s+(?:MASK\s+\d+\s+)?" + r"\s+".join([NUMBER] * 4) + r"\s*;$")


def read_lef(path, dbu):
    def scaled(values):
        return tuple(int(round(float(value) * dbu)) for value in values)

    abstract = {"name": None, "class": None, "size": None, "origin": (0, 0), "pins": {}, "obstructions": []}
    state = "top"
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.split("#", 1)[0].strip()
            if not stripped:
                continue
            words = stripped.split()
            where = f"{path}:{number}: {stripped}"
            if state == "top":
                if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                    continue
                if words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                    state = "skip END " + words[0]
                elif words[0] == "MACRO":
                    if abstract["name"] is not None:
                        raise Unread("more than one MACRO: " + where)
                    abstract["name"] = words[1]
                    state = "macro"
                elif words == ["END", "LIBRARY"]:
                    state = "done"
                else:
                    raise Unread(where)
            elif state.startswith("skip "):
                if stripped == state[5:]:
                    state = "top"
            elif state == "macro":
                if words[0] == "CLASS":
                    abstract["class"] = words[1]
                elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                    abstract["size"] = scaled(words[1:4:2])
                elif words[0] == "ORIGIN" and len(words) == 4:
                    abstract["origin"] = scaled(words[1:3])
                elif words[0] in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                    continue
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    abstract["pins"][pin["name"]] = pin
                    state = "pin"
                elif words[0] == "OBS":
                    state = "obs"
                    layer = None
                elif words == ["END", abstract["name"]]:
                    state = "top"
                else:
                    raise Unread(where)
            elif state == "pin":
                if words[0] in ("DIRECTION", "USE"):
                    pin[words[0].lower()] = words[1]
                elif words[0] == "SHAPE" or words[0].startswith("ANTENNA") or words[0] in ("PROPERTY", "TAPERRULE", "MUSTJOIN"):
                    continue
                elif words[0] == "PORT":
                    state = "port"
                    layer = None
                elif words == ["END", pin["name"]]:
                    state = "macro"
                else:
                    raise Unread(where)
            elif state in ("port", "obs"):
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "CLASS" and state == "port":
                    continue
                elif words[0] == "RECT":
                    match = RECT.match(stripped)
                    if not match or layer is None:
                        raise Unread(where)
                    rect = scaled(match.groups())
                    shape = (layer, (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3])))
                    (pin["shapes"] if state == "port" else abstract["obstructions"]).append(shape)
                elif words == ["END"]:
                    state = "pin" if state == "port" else "macro"
                else:
                    raise Unread(where)
            else:
                raise Unread(where)
    if state != "done" or abstract["name"] is None or abstract["size"] is None:
        raise Unread(f"{path} ends before END LIBRARY, or has no MACRO or SIZE")
    return abstract


# comparison

def overlaps(rect, other):
    return rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]


def inside(rect, other):
    return other[0] <= rect[0] and other[1] <= rect[1] and rect[2] <= other[2] and rect[3] <= other[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--outline", required=True, help="the outline JSON with die_um and keepout_um")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--open-layer", action="append", default=[], help="a layer that must hold no obstruction")
    arguments = parser.parse_args()

    try:
        outline = json.load(open(arguments.outline))
        layout = read_def(arguments.layout, arguments.supply_layer)
        dbu = layout["dbu"]
        abstract = read_lef(arguments.lef, dbu)
        outline_die = tuple(int(round(value * dbu)) for value in outline["die_um"])
        keepout = tuple(int(round(value * dbu)) for value in outline["keepout_um"])
    except (OSError, ValueError, KeyError, IndexError, Unread) as error:
        print(f"FAIL  unread input: {error}")
        print("check_abstract: FAIL")
        sys.exit(1)

    failures = []

    def report(passed, message, details=()):
        if passed:
            print("PASS  " + message)
            return
        failures.append(message)
        print("FAIL  " + message)
        for detail in list(details)[:SHOWN]:
            print("FAIL  " + detail)
        if len(details) > SHOWN:
            print(f"FAIL  and {len(details) - SHOWN} more")

    def um(rect):
        return "(" + " ".join(f"{value / dbu:.3f}" for value in rect) + ")"

    def listing(shapes):
        return ", ".join(f"{layer} {um(rect)}" for layer, rect in shapes)

    # DEF coordinates in the abstract's frame
    die = layout["die"]
    origin = abstract["origin"]

    def framed(rect):
        return (rect[0] - die[0] - origin[0], rect[1] - die[1] - origin[1], rect[2] - die[0] - origin[0], rect[3] - die[1] - origin[1])

    keepout = framed(keepout)

    # name and size
    report(abstract["name"] == layout["design"] and abstract["class"] == "BLOCK",
           f"macro {abstract['name']} of class {abstract['class']}, design {layout['design']}")
    die_size = (die[2] - die[0], die[3] - die[1])
    outline_size = (outline_die[2] - outline_die[0], outline_die[3] - outline_die[1])
    report(abstract["size"] == die_size == outline_size,
           f"size {abstract['size'][0] / dbu:.3f} x {abstract['size'][1] / dbu:.3f} um, DEF die "
           f"{die_size[0] / dbu:.3f} x {die_size[1] / dbu:.3f} um, outline {outline_size[0] / dbu:.3f} x {outline_size[1] / dbu:.3f} um")

    # signal pins
    supplies = {name for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supplies |= {name for name, pin in abstract["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    signals = sorted(set(layout["pins"]) - supplies)
    details = [f"pin {name} is in the DEF only" for name in signals if name not in abstract["pins"]]
    details += [f"pin {name} is in the LEF only" for name in sorted(set(abstract["pins"]) - supplies - set(layout["pins"]))]
    for name in signals:
        if name not in abstract["pins"]:
            continue
        lef_pin, def_pin = abstract["pins"][name], layout["pins"][name]
        if lef_pin["direction"] != def_pin["direction"]:
            details.append(f"pin {name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted((layer, framed(rect)) for layer, rect in def_pin["shapes"])
        if lef_shapes != def_shapes:
            details.append(f"pin {name}: LEF {listing(lef_shapes)}, DEF {listing(def_shapes)}")
    report(not details, f"{len(signals)} signal pins of the DEF in the LEF with their direction, layer and position", details)

    # supply pins
    for name in sorted(supplies):
        details = []
        lef_pin, def_pin = abstract["pins"].get(name), layout["pins"].get(name)
        if lef_pin is None or def_pin is None:
            report(False, f"supply {name} is in the {'DEF' if lef_pin is None else 'LEF'} only")
            continue
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted((layer, framed(rect)) for layer, rect in def_pin["shapes"])
        details += [f"supply {name}: LEF shape on {layer} {um(rect)}" for layer, rect in lef_shapes if layer != arguments.supply_layer]
        details += [f"supply {name}: LEF shape {layer} {um(rect)} is not in the DEF" for layer, rect in lef_shapes if (layer, rect) not in def_shapes]
        details += [f"supply {name}: DEF shape {layer} {um(rect)} is not in the LEF" for layer, rect in def_shapes if (layer, rect) not in lef_shapes]
        straps = [framed(rect) for rect in layout["stripes"].get(name, [])]
        pin_rects = [rect for layer, rect in lef_shapes if layer == arguments.supply_layer]
        details += [f"supply {name}: {arguments.supply_layer} strap {um(rect)} is no pin of the LEF"
                    for rect in straps if not any(inside(rect, pin_rect) for pin_rect in pin_rects)]
        if not pin_rects:
            details.append(f"supply {name}: no shape on {arguments.supply_layer}")
        report(not details and lef_pin["use"] == def_pin["use"],
               f"supply {name} ({lef_pin['use']}): {len(pin_rects)} {arguments.supply_layer} shapes as in the DEF, "
               f"covering its {len(straps)} {arguments.supply_layer} straps", details)

    # obstructions and the keep-out
    obstructions = abstract["obstructions"]
    details = [f"obstruction on {layer} {um(rect)}" for layer, rect in obstructions if layer in arguments.open_layer]
    report(not details, f"{len(obstructions)} obstructions, none on {', '.join(arguments.open_layer) or 'an open layer'}", details)
    shapes = [("obstruction", layer, rect) for layer, rect in obstructions]
    shapes += [(f"pin {name}", layer, rect) for name, pin in abstract["pins"].items() for layer, rect in pin["shapes"]]
    details = [f"{kind} on {layer} {um(rect)} enters the keep-out" for kind, layer, rect in shapes if overlaps(rect, keepout)]
    report(not details, f"nothing of the abstract over the keep-out {um(keepout)}", details)

    if failures:
        print(f"check_abstract: FAIL  {len(failures)} problems")
        sys.exit(1)
    print("check_abstract: PASS")


if __name__ == "__main__":
    main()
