include = ["signoff/glv_datapath.limits.toml", "signoff/power_sources.toml", "signoff/glv_datapath.block.toml"]
design = "build/release_1_6/source/design.json"
patience = 3

[vars]
layout = "build/release_1_6/fill/final/glv_datapath"

# release 1.6 compares with its own RTL
[files]
synth = "build/release_1_6/flow/synth/glv_datapath.v"
def = "$layout.def"
gds = "$layout.gds"

# the withdrawn 1024x32 shape must stop release 1.6's synthesis too
[[fault]]
name = "withdrawn_shape"
patch = "tests/faults/withdrawn_shape.patch"
command = "make release-synth"
says = "withdrawn memory shape instantiated"

# a new placement and routing, whose ports, pin shapes, pin order and outline are those that the floorplan writes
[frozen]
start = "build/release_1_6/flow/floorplan/glv_datapath.def"
keep = ["ports", "pins", "pin_order", "outline"]
except = []
reason = "the floorplan places the ports and pins of release 1.5's outline from the pin order, and no later stage, the fill included, may move or add one"

# each mend must show: the strip count cleared from the registered load fails the bench's underrun run, and the gain
# enables cleared asynchronously fail the checker bound to the gain macros in the bench's reset runs
[[fault]]
name = "strip_count_late"
patch = "tests/faults/strip_count_late.patch"
fails = "bench"

[[fault]]
name = "gain_enable_async_clear"
patch = "tests/faults/gain_enable_async_clear.patch"
command = "make release-gain-pins"
says = "FAIL  test=core_reset,seed=7"

# release 1.5's bit must still show at the ports: reverted, or with the clear winning over a tick, the bench fails
[[fault]]
name = "tick_seen_reverted"
patch = "tests/faults/tick_seen_reverted_1_6.patch"
fails = "bench"

[[fault]]
name = "tick_seen_clear_wins"
patch = "tests/faults/tick_seen_clear_wins_1_6.patch"
fails = "bench"
