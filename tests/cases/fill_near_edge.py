#!/usr/bin/env python3
"""Bad input for the fill check: a copy of a final GDS with one Metal3 fill shape 0.2 um inside the west edge."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
top.shapes(layout.layer(30, 22)).insert(db.Box(200, 600000, 1200, 601000))
layout.write(args.out)
print("added Metal3 fill at (0.200, 600.000) to (1.200, 601.000)")
