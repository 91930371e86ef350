#!/usr/bin/env python3
import sys

import klayout.db as db

# two TopMetal2 lines 6 um wide, 3 um apart, side by side for 80 um
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close")
metal = layout.layer(134, 0)
top.shapes(metal).insert(db.Box(0, 0, 6000, 80000))
top.shapes(metal).insert(db.Box(9000, 0, 15000, 80000))
layout.write(sys.argv[1])
