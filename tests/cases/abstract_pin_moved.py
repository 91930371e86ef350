#!/usr/bin/env python3
"""Copy an abstract (LEF) or a layout (DEF) with one pin moved along its edge."""
import argparse
import re
import sys


def move_lef(lines, pin, step):
    inside = False
    moved = 0
    for line in lines:
        if line.strip() == f"PIN {pin}":
            inside = True
        elif line.strip() == f"END {pin}":
            inside = False
        match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)", line, re.S)
        if inside and match:
            lead, x0, y0, x1, y1, tail = match.groups()
            line = f"{lead}{x0} {float(y0) + step:.3f} {x1} {float(y1) + step:.3f}{tail}"
            moved += 1
        yield line
    if not moved:
        sys.exit(f"abstract_pin_moved: no shape of pin {pin}")


def move_def(lines, pin, step):
    # header and pins only, which is all that the pin table reads
    inside = False
    moved = 0
    units = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS "):
            inside = "skip"
        elif line.startswith("PINS "):
            inside = "pins"
        elif line.startswith("END PINS"):
            yield line
            inside = "skip"
            continue
        if inside == "skip":
            continue
        if inside == "pins" and line.strip().startswith(f"- {pin} "):
            inside = "pin"
        if inside == "pin":
            if units is None:
                sys.exit("abstract_pin_moved: no UNITS before the pins")
            match = re.match(r"(\s*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)", line, re.S)
            if match:
                lead, x, y, tail = match.groups()
                line = f"{lead}{x} {int(y) + round(step * units)}{tail}"
                moved += 1
                inside = "pins"
        yield line
    yield "END DESIGN\n"
    if not moved:
        sys.exit(f"abstract_pin_moved: no placement of pin {pin}")


def main():
    parser = argparse.ArgumentParser()
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--lef")
    group.add_argument("--def", dest="layout")
    parser.add_argument("--pin", default="drv_code[0]")
    parser.add_argument("--step", type=float, default=-4.2, help="move in um, along y")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    source = arguments.lef or arguments.layout
    move = move_lef if arguments.lef else move_def
    lines = list(move(open(source).readlines(), arguments.pin, arguments.step))
    open(arguments.out, "w").writelines(lines)
    print(f"abstract_pin_moved: {arguments.pin} moved by {arguments.step} um in {arguments.out}")


if __name__ == "__main__":
    main()
