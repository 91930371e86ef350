#!/usr/bin/env python3
"""Layer densities of a block's GDS, global and in the kit's 800 um windows, drawn shapes and fill together."""

import argparse
import json
import sys

import klayout.db as db

LAYERS = {
    "Activ": [(1, 0), (1, 22)],
    "GatPoly": [(5, 0), (5, 22)],
    "Metal1": [(8, 0), (8, 22)],
    "Metal2": [(10, 0), (10, 22)],
    "Metal3": [(30, 0), (30, 22)],
    "Metal4": [(50, 0), (50, 22)],
    "Metal5": [(67, 0), (67, 22)],
    "TopMetal1": [(126, 0), (126, 22)],
    "TopMetal2": [(134, 0), (134, 22)],
}
WINDOW_UM = 800.0
STEP_UM = 400.0


def windows(chip):
    """Window origins on a 400 um step, with a last row and column flush with the far edges."""
    size = int(round(WINDOW_UM * 1000))
    step = int(round(STEP_UM * 1000))

    def starts(low, high):
        if high - low <= size:
            return [low]
        values = list(range(low, high - size + 1, step))
        if values[-1] != high - size:
            values.append(high - size)
        return values

    for x in starts(chip.left, chip.right):
        for y in starts(chip.bottom, chip.top):
            yield db.Box(x, y, min(x + size, chip.right), min(y + size, chip.top))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        print(f"density: {args.gds}: no single top cell", file=sys.stderr)
        sys.exit(1)
    chip = top.bbox()
    store = db.DeepShapeStore()
    dbu2 = layout.dbu * layout.dbu
    result = {"gds": args.gds, "chip_um2": round(chip.area() * dbu2, 1), "layers": {}}

    print(f"{'layer':10} {'drawn %':>8} {'fill %':>8} {'total %':>8} {'window min %':>13} {'window max %':>13}")
    for name, pairs in LAYERS.items():
        parts = []
        for pair in pairs:
            index = layout.find_layer(*pair)
            region = db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()
            parts.append(region)
        drawn, filled = parts
        total = (drawn + filled).merged()
        total_flat = total.dup()
        total_flat.flatten()
        densities = []
        for window in windows(chip):
            clip = total_flat & db.Region(window)
            densities.append(clip.area() / window.area())
        entry = {
            "drawn_pct": round(100 * drawn.merged().area() / chip.area(), 2),
            "fill_pct": round(100 * filled.merged().area() / chip.area(), 2),
            "total_pct": round(100 * total.area() / chip.area(), 2),
            "window_min_pct": round(100 * min(densities), 2),
            "window_max_pct": round(100 * max(densities), 2),
        }
        result["layers"][name] = entry
        print(f"{name:10} {entry['drawn_pct']:8.2f} {entry['fill_pct']:8.2f} {entry['total_pct']:8.2f} "
              f"{entry['window_min_pct']:13.2f} {entry['window_max_pct']:13.2f}", flush=True)

    if args.json:
        with open(args.json, "w") as stream:
            json.dump(result, stream, indent=2)


if __name__ == "__main__":
    main()
