#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STRIPE = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")


def read_straps(path, layer, nets):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not special:
        sys.exit(f"power_sources: {path} has no units or no special nets")
    scale = float(units.group(1))
    straps = {net: [] for net in nets}
    for block in re.split(r"^\s*- ", special.group(1), flags=re.M):
        words = block.split()
        if not words or words[0] not in straps:
            continue
        name = words[0]
        for match in STRIPE.finditer(block):
            if match.group(1) != layer:
                continue
            x, y0 = int(match.group(3)), int(match.group(4))
            x1 = x if match.group(5) == "*" else int(match.group(5))
            y1 = y0 if match.group(6) == "*" else int(match.group(6))
            if x1 == x and y1 != y0:
                straps[name].append((x / scale, min(y0, y1) / scale, max(y0, y1) / scale))
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--pitch", type=float, default=200.0, help="pitch of each net's chip straps, um")
    parser.add_argument("--offset", type=float, help="y of the first power strap, um; the ground straps lie half a pitch above")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    arguments = parser.parse_args()

    if not Path(arguments.def_file).is_file():
        sys.exit(f"power_sources: {arguments.def_file} is missing")
    straps = read_straps(arguments.def_file, arguments.layer, [arguments.power, arguments.ground])
    offset = arguments.pitch / 4 if arguments.offset is None else arguments.offset

    lines = ["[power]"]
    for net, start in ((arguments.power, offset), (arguments.ground, offset + arguments.pitch / 2)):
        if not straps[net]:
            sys.exit(f"power_sources: no {arguments.layer} straps of {net} in {arguments.def_file}")
        top = max(high for _, _, high in straps[net])
        points = []
        y = start
        while y <= top:
            for x, low, high in sorted(straps[net]):
                if low <= y <= high:
                    points.append(f'["{arguments.layer}", {x:.2f}, {y:.2f}]')
            y += arguments.pitch
        if not points:
            sys.exit(f"power_sources: no chip strap crosses a strap of {net}")
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
        print(f"{net}: {len(points)} sources on {len(straps[net])} straps", file=sys.stderr)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
