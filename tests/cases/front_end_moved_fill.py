#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="released GDS with Activ fill in its top cell")
    parser.add_argument("--out", required=True)
    parser.add_argument("--place", required=True, help="file for the moved shape's lower left corner, as the compare prints it")
    parser.add_argument("--layer", default="1/22", help="Activ fill, layer/datatype")
    parser.add_argument("--step", type=float, default=1.0, help="move to the right, um")
    arguments = parser.parse_args()

    if not Path(arguments.gds).is_file():
        print(f"FAIL  {arguments.gds} is missing")
        return 1
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    number, datatype = (int(value) for value in arguments.layer.split("/"))
    index = layout.find_layer(number, datatype)
    shapes = [] if index is None else sorted(top.shapes(index).each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
    if not shapes:
        print(f"FAIL  {arguments.gds} holds no {arguments.layer} in {top.name}")
        return 1

    # the lowest shape of the leftmost column
    shape = shapes[0]
    box = shape.bbox()
    shape.transform(db.Trans(db.Vector(int(round(arguments.step / layout.dbu)), 0)))
    layout.write(arguments.out)
    dbu = layout.dbu
    Path(arguments.place).write_text(f"{arguments.layer}: {box.left * dbu:.3f} {box.bottom * dbu:.3f}\n")
    print(f"moved {arguments.layer} at {box.left * dbu:.3f} {box.bottom * dbu:.3f} um by {arguments.step} um to the right")
    return 0


if __name__ == "__main__":
    sys.exit(main())
