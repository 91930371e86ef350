#!/usr/bin/env python3
"""Clip a block's LEF obstructions to leave the keep-out square and TopMetal2 open."""
import argparse
import json
import re
import sys


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if y0 < hy0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    middle = (max(y0, hy0), min(y1, hy1))
    if x0 < hx0:
        pieces.append((x0, middle[0], hx0, middle[1]))
    if hx1 < x1:
        pieces.append((hx1, middle[0], x1, middle[1]))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--outline", required=True, help="the outline JSON with keepout_um")
    parser.add_argument("--open-layer", action="append", default=[], help="a layer whose obstructions are dropped")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    hole = tuple(json.load(open(arguments.outline))["keepout_um"])
    lines = open(arguments.lef).read().splitlines()
    if not any(line.strip() == "OBS" for line in lines):
        sys.exit("open_keepout: no OBS section in " + arguments.lef)

    written = []
    inside = False
    layer = None
    clipped = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            inside = True
            written.append(line)
            continue
        if inside and stripped == "END":
            inside = False
            written.append(line)
            continue
        if not inside:
            written.append(line)
            continue
        match = re.match(r"LAYER\s+(\S+)\s*;", stripped)
        if match:
            layer = match.group(1)
            if layer not in arguments.open_layer:
                written.append(line)
            continue
        match = re.match(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;$", stripped)
        if not match:
            sys.exit(f"open_keepout: unparsed line in OBS: {stripped}")
        if layer in arguments.open_layer:
            clipped += 1
            continue
        rect = tuple(float(value) for value in match.groups())
        pieces = subtract(rect, hole)
        if pieces != [rect]:
            clipped += 1
        for piece in pieces:
            written.append("     RECT  " + " ".join(f"{value:.3f}" for value in piece) + " ;")

    open(arguments.out, "w").write("\n".join(written) + "\n")
    print(f"open_keepout: {clipped} obstructions clipped or dropped")


if __name__ == "__main__":
    main()
