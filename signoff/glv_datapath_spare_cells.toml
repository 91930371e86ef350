include = ["signoff/glv_datapath.limits.toml", "signoff/power_sources.toml", "signoff/glv_datapath.block.toml"]
design = "build/eco/earlier_strips/source/design.json"
patience = 3

[vars]
layout = "build/eco/spare_cells/final/glv_datapath"

# release 1.3 keeps release 1.2's function: its routed netlist is the reference
[files]
synth = "build/eco/earlier_strips/final/glv_datapath.v"
def = "$layout.def"
gds = "$layout.gds"

# release 1.3 adds spare-cell clusters as an ECO on the release 1.2 routed layout, in the rows' gaps
[frozen]
start = "build/eco/earlier_strips/final/glv_datapath.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
except = []
reason = "spare cells are added as an ECO that changes no function; the ports, pins, outline and every placed cell of release 1.2 stay"

# the ECO's own targets, from the specification's section on spare cells: 68 clusters of 19 cells and the
# register port's four, and for each of the 69 spare flops at most two clock buffers above its leaf and two
# repair cells
[[goal]]
figure = "cells_added"
max = 1572

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
