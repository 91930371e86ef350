include = ["signoff/glv_datapath_128mhz.limits.toml", "signoff/power_sources.toml", "signoff/glv_datapath_128mhz.block.toml"]
design = "build/grade_128mhz/source/design.json"
patience = 3

[vars]
layout = "build/grade_128mhz/fill/final/glv_datapath"

# release 2.0 compares with its own RTL
[files]
synth = "build/grade_128mhz/flow/synth/glv_datapath.v"
def = "$layout.def"
gds = "$layout.gds"

# a new placement and routing on release 1.6's outline, pins and pin order
[frozen]
start = "build/release_1_6/fill/final/glv_datapath.def"
keep = ["ports", "pins", "pin_order", "outline"]
except = []
reason = "the 128 MHz grade fits the chip's floorplan as release 1.6 does, so its ports, pin shapes, pin order and outline are release 1.6's, while its cells and wires are placed and routed anew"

# the withdrawn 1024x32 shape must stop the grade's synthesis too
[[fault]]
name = "withdrawn_shape"
patch = "tests/faults/withdrawn_shape.patch"
command = "make grade-synth"
says = "withdrawn memory shape instantiated"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
