include = ["signoff/glv_datapath.limits.toml", "signoff/power_sources.toml", "signoff/glv_datapath.block.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/flow/final/glv_datapath"

[files]
synth = "build/flow/synth/glv_datapath.v"
def = "$layout.def"
gds = "$layout.gds"

# the withdrawn 1024x32 shape must stop synthesis
[[fault]]
name = "withdrawn_shape"
patch = "tests/faults/withdrawn_shape.patch"
command = "make synth"
says = "withdrawn memory shape instantiated"

