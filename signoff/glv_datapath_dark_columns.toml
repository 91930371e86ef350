include = ["signoff/glv_datapath.limits.toml", "signoff/power_sources.toml", "signoff/glv_datapath.block.toml"]
design = "build/eco/dark_columns/source/design.json"
patience = 3

[vars]
layout = "build/eco/dark_columns/final/glv_datapath"

[files]
synth = "build/eco/dark_columns/synth/glv_datapath.v"
def = "$layout.def"
gds = "$layout.gds"

# release 1.1 is an ECO on the release 1.0 routed layout: new cells in the rows' gaps, nothing of 1.0 moved
[frozen]
start = "build/flow/final/glv_datapath.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "the dark-column count is added as a functional ECO; the ports, pins, outline and every placed cell of release 1.0 stay"

# the ECO's own targets: about 33 flops and 200 to 300 gates with their buffers, no release 1.0 cell moved or removed
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
