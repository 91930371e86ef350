include = ["signoff/glv_datapath.limits.toml", "signoff/power_sources.toml", "signoff/glv_datapath.block.toml"]
design = "build/eco/tick_seen/source/design.json"
patience = 3

[vars]
layout = "build/eco/tick_seen/final/glv_datapath"

# release 1.5's layout under the kit's density rules, beside the release's own configuration, which it equals
# in all else
[files]
synth = "build/eco/tick_seen/synth/glv_datapath.v"
def = "$layout.def"
gds = "$layout.gds"

[decks]
density = true

# release 1.5 rewires spare cells of release 1.4 by metal and vias alone and redoes only the metal fill along its new
# routes
[frozen]
start = "build/eco/fill/final/glv_datapath.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
except = []
reason = "a metal-only change rewires spare cells by metal and vias alone and redoes only the metal fill along its new routes, so every cell, filler, decap and fill shape of release 1.4's base layers stays in place, and the ports, pins and outline stay too"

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
