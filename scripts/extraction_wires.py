#!/usr/bin/env python3
import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
LENGTH = 100.0
TILE = 200.0
PLANE_WIDTH = 20.0


def fail(message):
    print(f"extraction_wires: FAIL  {message}")
    sys.exit(1)


def read_layers(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    layers = {}
    for name in LAYERS:
        match = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
        if not match:
            fail(f"{path} has no layer {name}")
        body = match.group(1)
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
        # the spacing table's first entry, or a plain SPACING rule
        spacing = re.search(r"^\s*WIDTH\s+0\.00\s+([0-9.]+)", body, re.M) or re.search(r"^\s*SPACING\s+([0-9.]+)\s*;", body, re.M)
        if not (width and direction and spacing):
            fail(f"unread width, spacing or direction of {name} in {path}")
        layers[name] = (float(width.group(1)), float(spacing.group(1)), direction.group(1))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", required=True, help="wire geometry, read back with the parasitics")
    args = parser.parse_args()

    layers = read_layers(args.tech_lef)
    nets = []
    pins = []
    geometry = []

    def units(value):
        return int(round(value * 1000))

    # each tile holds three groups along the wire: isolated, between two neighbours, over a plane of the layer below
    for index, name in enumerate(LAYERS):
        width, spacing, direction = layers[name]
        origin = index * TILE
        layer_tag = name.lower()
        below = LAYERS[index - 1] if index else None

        def wire(net, layer, across, start, length, rule=None):
            if direction == "HORIZONTAL":
                ends = [(origin + start, across), (origin + start + length, across)]
                points = f"( {units(origin + start)} {units(across)} 0 ) ( {units(origin + start + length)} * 0 )"
            else:
                ends = [(origin + across, start), (origin + across, start + length)]
                points = f"( {units(origin + across)} {units(start)} 0 ) ( * {units(start + length)} 0 )"
            nets.append((net, layer, points, rule))
            pins.append((net, layer, ends[0]))

        # isolated, 40 um from anything else on any layer
        wire(f"{layer_tag}_isolated", name, 40.0, 40.0, LENGTH)
        geometry.append((name, "isolated", f"{layer_tag}_isolated", width, spacing))

        # between two neighbours at minimum spacing
        pitch = width + spacing
        wire(f"{layer_tag}_between", name, 100.0, 40.0, LENGTH)
        wire(f"{layer_tag}_left", name, 100.0 - pitch, 40.0, LENGTH)
        wire(f"{layer_tag}_right", name, 100.0 + pitch, 40.0, LENGTH)
        geometry.append((name, "between", f"{layer_tag}_between", width, spacing))

        # over a plane of the layer below, which reaches 10 um past the wire on every side
        if below:
            wire(f"{layer_tag}_over", name, 160.0, 40.0, LENGTH)
            wire(f"{layer_tag}_plane", below, 160.0, 30.0, LENGTH + 20.0, "plane")
            geometry.append((name, "over", f"{layer_tag}_over", width, spacing))

    with open(args.def_path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN extraction_wires ;\n")
        out.write("UNITS DISTANCE MICRONS 1000 ;\n")
        out.write(f"DIEAREA ( 0 0 ) ( {units(len(LAYERS) * TILE)} {units(TILE)} ) ;\n\n")
        # the rule must name every routing layer, though only the planes use it
        out.write("NONDEFAULTRULES 1 ;\n- plane\n")
        for name in LAYERS + ["TopMetal2"]:
            out.write(f"  + LAYER {name} WIDTH {units(PLANE_WIDTH)}\n")
        out.write("  ;\nEND NONDEFAULTRULES\n\n")
        # extraction passes over a net without a terminal, so each has a pin at one end
        out.write(f"PINS {len(pins)} ;\n")
        for net, layer, (x, y) in pins:
            out.write(f"- {net} + NET {net} + DIRECTION INPUT + USE SIGNAL\n")
            out.write(f"  + PORT + LAYER {layer} ( -50 -50 ) ( 50 50 ) + FIXED ( {units(x)} {units(y)} ) N ;\n")
        out.write("END PINS\n\n")
        out.write(f"NETS {len(nets)} ;\n")
        for net, layer, points, rule in nets:
            out.write(f"- {net} ( PIN {net} )\n")
            if rule:
                out.write(f"  + NONDEFAULTRULE {rule}\n")
            out.write(f"  + ROUTED {layer} {points} ;\n")
        out.write("END NETS\n\nEND DESIGN\n")

    with open(args.table, "w") as out:
        out.write("layer group net width spacing length\n")
        for name, group, net, width, spacing in geometry:
            out.write(f"{name} {group} {net} {width} {spacing} {LENGTH}\n")


if __name__ == "__main__":
    main()
