#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "fill"))
from compare_front_end import INTERCONNECT, Failure, flat, layer_table, read  # noqa: E402


# the interconnect masks that a metal-only change redrew, drawn shapes and fill alike, for the chip's mask order
def masks(arguments):
    table = layer_table(arguments.layer_table)
    released, released_top = read(arguments.released)
    changed, changed_top = read(arguments.changed)
    if released_top.name != changed_top.name or released.dbu != changed.dbu:
        raise Failure("the two layouts differ in top cell or database unit")

    pairs = set()
    for layout in (released, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            name = table.get((info.layer, info.datatype), "")
            if name.split(".")[0] in INTERCONNECT:
                pairs.add((info.layer, info.datatype))
    if not pairs:
        raise Failure("no interconnect shapes in either layout")

    print(f"{'layer':<24} {'GDS':>8} {'released':>12} {'changed':>12} {'differ':>8}")
    changed_masks = []
    for pair in sorted(pairs):
        before = flat(released, released_top, pair)
        after = flat(changed, changed_top, pair)
        difference = (before ^ after).count()
        name = table[pair]
        print(f"{name:<24} {pair[0]:>4}/{pair[1]:<3} {before.count():>12} {after.count():>12} {difference:>8}")
        mask = name.split(".")[0]
        if difference and mask not in changed_masks:
            changed_masks.append(mask)
    order = [mask for mask in INTERCONNECT if mask in changed_masks]
    print(f"changed_masks: {len(order)} masks differ: {', '.join(order) if order else 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="GDS of the released layout")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout")
    parser.add_argument("--layer-table", required=True, help="the kit's KLayout layer properties (.lyp)")
    arguments = parser.parse_args()
    try:
        masks(arguments)
    except Failure as failure:
        print(f"FAIL  changed_masks: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
