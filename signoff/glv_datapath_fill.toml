include = ["signoff/glv_datapath.limits.toml", "signoff/power_sources.toml", "signoff/glv_datapath.block.toml"]
design = "build/eco/earlier_strips/source/design.json"
patience = 3

[vars]
layout = "build/eco/fill/final/glv_datapath"

# release 1.4 keeps release 1.2's function: its routed netlist is the reference
[files]
synth = "build/eco/earlier_strips/final/glv_datapath.v"
def = "$layout.def"
gds = "$layout.gds"

# release 1.4 adds fill alone to the release 1.3 routed layout: floating metal fill in the database, Activ and
# GatPoly fill in the GDS
[frozen]
start = "build/eco/spare_cells/final/glv_datapath.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
except = []
reason = "fill is added as an ECO that changes no cell, wire or function; the ports, pins, outline and every placed cell of release 1.3 stay"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
