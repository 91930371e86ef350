include = ["signoff/glv_datapath.limits.toml", "signoff/power_sources.toml", "signoff/glv_datapath.block.toml"]
design = "build/release_1_6/source/design.json"
patience = 3

[vars]
layout = "build/release_1_6/fill/final/glv_datapath"

# release 1.6's filled layout under the kit's density rules, beside the release's own configuration, which it equals
# in all else
[files]
synth = "build/release_1_6/flow/synth/glv_datapath.v"
def = "$layout.def"
gds = "$layout.gds"

[decks]
density = true

[frozen]
start = "build/release_1_6/flow/floorplan/glv_datapath.def"
keep = ["ports", "pins", "pin_order", "outline"]
except = []
reason = "the floorplan places the ports and pins of release 1.5's outline from the pin order, and no later stage, the fill included, may move or add one"
