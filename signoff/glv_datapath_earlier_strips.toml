include = ["signoff/glv_datapath.limits.toml", "signoff/power_sources.toml", "signoff/glv_datapath.block.toml"]
design = "build/eco/earlier_strips/source/design.json"
patience = 3

[vars]
layout = "build/eco/earlier_strips/final/glv_datapath"

[files]
synth = "build/eco/earlier_strips/synth/glv_datapath.v"
def = "$layout.def"
gds = "$layout.gds"

# release 1.2 is an ECO on the release 1.1 routed layout: three gates in the rows' gaps, nothing of 1.1 moved. The
# term drivers keep driving the new masks, so no release 1.1 cell is left without loads and none is removed.
[frozen]
start = "build/eco/dark_columns/final/glv_datapath.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
except = []
reason = "the load-rise mask is added as a functional ECO; the ports, pins, outline and every placed cell of release 1.1 stay"

# the mask must show at the ports: with it reverted the bench's load-rise case fails
[[fault]]
name = "load_rise_unmasked"
patch = "tests/faults/load_rise_unmasked.patch"
fails = "bench"

# the ECO's own targets: one load-rise gate and a mask for each half, with room for repair buffers; no release 1.1
# cell moved, and none removed, since the list of removed cells is empty
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
