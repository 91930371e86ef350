include = ["signoff/glv_datapath_128mhz.limits.toml", "signoff/power_sources.toml", "signoff/glv_datapath_128mhz.block.toml"]
design = "build/grade_128mhz/source/design.json"
patience = 3

[vars]
layout = "build/grade_128mhz/fill/final/glv_datapath"

# release 2.0's filled layout under the kit's density rules, beside the release's own configuration, which it equals
# in all else
[files]
synth = "build/grade_128mhz/flow/synth/glv_datapath.v"
def = "$layout.def"
gds = "$layout.gds"

[decks]
density = true

[frozen]
start = "build/release_1_6/fill/final/glv_datapath.def"
keep = ["ports", "pins", "pin_order", "outline"]
except = []
reason = "the 128 MHz grade fits the chip's floorplan as release 1.6 does, so its ports, pin shapes, pin order and outline are release 1.6's, while its cells and wires are placed and routed anew"
