#!/usr/bin/env python3
import argparse
import re
import sys

# metal and isolator thickness (um) from the SG13G2 Process Specification, section 2.16, and area capacitance
# (aF/um2, min, target and max) from its section 2.17. The plate of Metal1 is to the substrate, that of every other
# layer to a plane of the layer below.
SPECIFICATION = {
    "Metal1": {"thickness": 0.42, "plate": (31.0, 37.0, 43.0), "dielectric": ((54.0, 68.0, 82.0), 0.54)},
    "Metal2": {"thickness": 0.49, "plate": (54.0, 68.0, 82.0), "dielectric": ((54.0, 68.0, 82.0), 0.54)},
    "Metal3": {"thickness": 0.49, "plate": (54.0, 68.0, 82.0), "dielectric": ((54.0, 68.0, 82.0), 0.54)},
    "Metal4": {"thickness": 0.49, "plate": (54.0, 68.0, 82.0), "dielectric": ((54.0, 68.0, 82.0), 0.54)},
    "Metal5": {"thickness": 0.49, "plate": (54.0, 68.0, 82.0), "dielectric": ((54.0, 68.0, 82.0), 0.54)},
    "TopMetal1": {"thickness": 2.0, "plate": (36.0, 42.5, 49.0), "dielectric": ((36.0, 42.5, 49.0), 0.85)},
}
BASES = ["platform", "min", "nom", "max"]
UNITS = {"FF": 1e3, "PF": 1e6}


def fail(message):
    print(f"extraction_basis: FAIL  {message}")
    sys.exit(1)


def read_spef(path):
    # ground and coupling capacitance of every net, aF
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = {}
    nets = {}
    scale = None
    section = None
    net = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "*C_UNIT":
            if len(words) != 3 or words[2] not in UNITS:
                fail(f"{path}:{number}: unread unit: {line}")
            scale = float(words[1]) * UNITS[words[2]]
        elif words[0] == "*NAME_MAP":
            section = "names"
        elif words[0] == "*D_NET":
            if scale is None:
                fail(f"{path}: no *C_UNIT before the nets")
            net = names.get(words[1], words[1])
            nets[net] = {"total": float(words[2]) * scale, "ground": 0.0, "coupling": {}}
            section = "net"
        elif words[0] in ("*CONN", "*RES", "*END"):
            section = words[0]
        elif words[0] == "*CAP":
            section = "cap"
        elif section == "names" and len(words) == 2 and words[0].startswith("*"):
            names[words[0]] = words[1]
        elif section == "cap":
            if len(words) == 3:
                nets[net]["ground"] += float(words[2]) * scale
            elif len(words) == 4:
                other = words[2].split(":")[0]
                other = names.get(other, other)
                coupling = nets[net]["coupling"]
                coupling[other] = coupling.get(other, 0.0) + float(words[3]) * scale
            else:
                fail(f"{path}:{number}: unread capacitance: {line}")
        elif section in ("*CONN", "*RES", "header") or words[0].startswith("*") and net is None:
            # header lines and sections (*PORTS) before the first net, connections and resistances
            if net is None and words[0].startswith("*"):
                section = "header"
            continue
        else:
            fail(f"{path}:{number}: unread line: {line}")
    if not nets:
        fail(f"{path} holds no nets")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wires", required=True, help="geometry table of the test wires")
    parser.add_argument("--spef", nargs=2, action="append", metavar=("BASIS", "FILE"), required=True)
    parser.add_argument("--slow-scale", type=float, required=True)
    parser.add_argument("--fast-scale", type=float, required=True)
    args = parser.parse_args()

    files = dict(args.spef)
    if sorted(files) != sorted(BASES):
        fail(f"need parasitics for {', '.join(BASES)}, got {', '.join(files)}")
    parasitics = {basis: read_spef(files[basis]) for basis in BASES}

    wires = {}
    try:
        rows = open(args.wires).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.wires}: {error}")
    for row in rows[1:]:
        words = row.split()
        if len(words) != 6:
            fail(f"unread line of {args.wires}: {row}")
        layer, group, net, width, spacing, length = words
        wires[(layer, group)] = (net, float(width), float(spacing), float(length))
    layers = list(SPECIFICATION)
    for layer in layers:
        for group in ("isolated", "between") + (("over",) if layer != "Metal1" else ()):
            if (layer, group) not in wires:
                fail(f"{args.wires} has no {group} wire on {layer}")

    # per um of the test wire: total, and coupling to the nets named
    def per_um(basis, layer, group, neighbours=()):
        net, width, spacing, length = wires[(layer, group)]
        found = parasitics[basis].get(net)
        if found is None:
            fail(f"no parasitics for {net} in {files[basis]}")
        summed = found["ground"] + sum(found["coupling"].values())
        if abs(summed - found["total"]) > 1e-3 * found["total"] + 1e-3:
            fail(f"{net} in {files[basis]}: parts add to {summed:.1f} aF, total {found['total']:.1f} aF")
        coupling = 0.0
        for suffix in neighbours:
            other = net.replace(group, suffix)
            if other not in found["coupling"]:
                fail(f"no coupling from {net} to {other} in {files[basis]}")
            coupling += found["coupling"][other]
        return found["total"] / length, coupling / length

    slow, fast = args.slow_scale, args.fast_scale
    print("Wire capacitance per um of a minimum-width wire 100 um long, aF/um, extracted from a test layout")
    print("platform: the flow platform's nominal rules, which sign-off scales by "
          f"{slow:.2f} (slow) and {fast:.2f} (fast); kit: the kit's min, nom and max rules")
    print()
    print("Between two neighbours at minimum spacing, total")
    print(f"{'layer':<10} {'width':>5} {'space':>5} {'platform':>8} {'x' + format(fast, '.2f'):>6} "
          f"{'x' + format(slow, '.2f'):>6} {'kit min':>7} {'kit nom':>7} {'kit max':>7} {'max/slow':>8}")
    for layer in layers:
        net, width, spacing, length = wires[(layer, "between")]
        platform = per_um("platform", layer, "between")[0]
        kit = [per_um(basis, layer, "between")[0] for basis in ("min", "nom", "max")]
        print(f"{layer:<10} {width:5.2f} {spacing:5.2f} {platform:8.1f} {platform * fast:6.1f} {platform * slow:6.1f} "
              f"{kit[0]:7.1f} {kit[1]:7.1f} {kit[2]:7.1f} {kit[2] / (platform * slow):8.2f}")

    print()
    print("Between two neighbours at minimum spacing, coupling to both, against the sidewall plate capacitance")
    print("(the specification's sidewall plate is 2 x eps x thickness / space, with eps from its area capacitance times")
    print("the isolator thickness)")
    print(f"{'layer':<10} {'platform':>8} {'kit min':>7} {'kit nom':>7} {'kit max':>7} "
          f"{'spec min':>8} {'spec typ':>8} {'spec max':>8} {'nom/typ':>7}")
    for layer in layers:
        net, width, spacing, length = wires[(layer, "between")]
        coupling = {basis: per_um(basis, layer, "between", ("left", "right"))[1] for basis in BASES}
        spec = SPECIFICATION[layer]
        capacitance, isolator = spec["dielectric"]
        plates = [2 * value * isolator * spec["thickness"] / spacing for value in capacitance]
        print(f"{layer:<10} {coupling['platform']:8.1f} {coupling['min']:7.1f} {coupling['nom']:7.1f} {coupling['max']:7.1f} "
              f"{plates[0]:8.1f} {plates[1]:8.1f} {plates[2]:8.1f} {coupling['nom'] / plates[1]:7.2f}")

    print()
    print("Isolated, total; over a plane of the layer below (Metal1: the substrate), total against the plate capacitance")
    print(f"{'layer':<10} {'isolated':>8} {'kit nom':>7} {'over':>8} {'kit min':>7} {'kit nom':>7} {'kit max':>7} "
          f"{'spec min':>8} {'spec typ':>8} {'spec max':>8}")
    for layer in layers:
        net, width, spacing, length = wires[(layer, "isolated")]
        isolated = {basis: per_um(basis, layer, "isolated")[0] for basis in BASES}
        group = "over" if layer != "Metal1" else "isolated"
        over = {basis: per_um(basis, layer, group)[0] for basis in BASES}
        plates = [width * value for value in SPECIFICATION[layer]["plate"]]
        print(f"{layer:<10} {isolated['platform']:8.1f} {isolated['nom']:7.1f} {over['platform']:8.1f} {over['min']:7.1f} "
              f"{over['nom']:7.1f} {over['max']:7.1f} {plates[0]:8.1f} {plates[1]:8.1f} {plates[2]:8.1f}")

    print()
    print("extraction_basis: PASS  4 rules files, 6 layers")


if __name__ == "__main__":
    main()
