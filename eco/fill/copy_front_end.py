#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"FAIL  copy_front_end: {message}")
    sys.exit(1)


def read(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        fail(f"{path} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="GDS whose top cell holds the front-end fill")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout, without front-end fill")
    parser.add_argument("--rules", required=True, help="fill rules, whose front_end entries name the fill layers")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        front_end = json.loads(Path(arguments.rules).read_text())["front_end"]
        pairs = {name: tuple(front_end[name]["fill"]) for name in ("Activ", "GatPoly")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no Activ and GatPoly fill layers in {arguments.rules}: {error!r}")

    released, released_top = read(arguments.released)
    changed, changed_top = read(arguments.changed)
    if released_top.name != changed_top.name:
        fail(f"top cells differ: {released_top.name} and {changed_top.name}")
    if released.dbu != changed.dbu:
        fail(f"database units differ: {released.dbu} and {changed.dbu} um")

    # the stream puts the DEF's metal fill into a cell of its own, which the released GDS has merged into its top
    for instance in list(changed_top.each_inst()):
        if instance.cell.name == changed_top.name + "_DEF_FILL":
            instance.flatten()
    leftover = changed.cell(changed_top.name + "_DEF_FILL")
    if leftover is not None:
        leftover.delete()

    # the shapes go over one by one, so that each keeps its own corners and kind
    for name, (number, datatype) in pairs.items():
        source = released.find_layer(number, datatype)
        shapes = [] if source is None else list(released_top.shapes(source).each())
        if not shapes:
            fail(f"{arguments.released} holds no {name} fill ({number}/{datatype}) in {released_top.name}")
        target = changed.layer(number, datatype)
        if not changed_top.shapes(target).is_empty():
            fail(f"{arguments.changed} holds {name} fill ({number}/{datatype}) already")
        for shape in shapes:
            changed_top.shapes(target).insert(shape)
        print(f"{name} fill ({number}/{datatype}): {len(shapes)} shapes copied")

    changed.write(arguments.out)
    print(f"PASS  front-end fill of {arguments.released} copied into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
