include = ["signoff/glv_datapath.limits.toml", "signoff/power_sources.toml", "signoff/glv_datapath.block.toml"]
design = "build/eco/earlier_strips/source/design.json"
patience = 3

[vars]
layout = "build/eco/fill/trial/final/glv_datapath"

[files]
synth = "build/eco/earlier_strips/synth/glv_datapath.v"
def = "$layout.def"
gds = "$layout.gds"

# the metal-only trial on a filled layout, outside the releases: release 1.2's load-rise mask made from one spare
# cluster of the filled spare layout on release 1.1, so its function is release 1.2's and its start is that layout
[frozen]
start = "build/eco/fill/trial_base/glv_datapath.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
except = []
reason = "a metal-only change rewires spare cells by metal and vias alone and redoes only the metal fill along its new routes, so every cell, filler and decap of the start stays in place with its base layers, and the ports, pins and outline stay too"

# no cell added, moved or removed; a tie cell left without loads stays
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
