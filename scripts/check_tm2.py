#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing, layer/datatype")
    parser.add_argument("--space", type=float, default=5.0, help="least space beside a wide line, um")
    parser.add_argument("--wide", type=float, default=5.0, help="a line wider than this is wide, um")
    parser.add_argument("--run", type=float, default=50.0, help="side-by-side run over which the space holds, um")
    parser.add_argument("--none", action="store_true", help="fail on any TopMetal2 at all")
    arguments = parser.parse_args()

    path = Path(arguments.gds)
    if not path.is_file() or path.stat().st_size == 0:
        print(f"FAIL  {path} is missing or empty")
        return 1
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL  {path} has {len(tops)} top cells")
        return 1
    top = tops[0]
    number, datatype = (int(value) for value in arguments.layer.split("/"))
    index = layout.find_layer(number, datatype)
    metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    metal.merge()

    def dbu(value):
        return int(round(value / layout.dbu))

    # lines wider than the limit survive a shrink by half of it
    half = dbu(arguments.wide / 2)
    wide = metal.sized(-half).sized(half)
    markers = metal.space_check(dbu(arguments.space), False, db.Metrics.Euclidian, None, dbu(arguments.run) + 1, None)

    failures = []
    for pair in markers.each():
        if wide.interacting(db.Edges([pair.first, pair.second])).is_empty():
            continue
        box = pair.bbox()
        failures.append(f"TM2.bR  {pair.distance() * layout.dbu:.3f} um between lines at "
                        f"({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) "
                        f"({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f}) um")
    if arguments.none and not metal.is_empty():
        failures.append(f"TopMetal2  {metal.count()} shapes, where the block should have none")

    for failure in failures[:40]:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print(f"PASS  {path.name}: {metal.count()} TopMetal2 shapes, none wider than {arguments.wide} um within "
          f"{arguments.space} um of another over {arguments.run} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
