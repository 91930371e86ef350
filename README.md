# glv_datapath

`glv_datapath` is the line modulator data path of a thermal platesetter's head
controller. It takes the raster DMA's binary strips on a 32-bit stream, turns
them into columns in a two-half corner-turn memory, and sends one frame of
1,024 ten-bit drive codes per drum tick to the driver serializer of a
1,024-pixel grating-light-valve modulator, 16 codes a cycle, nine cycles after
the tick. Sixteen calibration lanes apply per-pixel gain, a cross-pixel blend
weight and the stitch ramps. The block is built flat in IHP SG13G2 with ten of
the kit's SRAM macros (eight 512x32 for the rebanked corner turn, two 64x64 for
the gains) and about 30,000 standard cells, for 115.2 MHz at the slow corner.

![placed layout](doc/layout.png)

The picture is the placed layout of the run named in the table below: the
eight corner-turn banks in two halves on the west, the gain macros in the
north-east, the lanes in bands along the east edge, and the empty keep-out at
the south-east corner.

## Targets and results

Figures come from the runs listed in runs/runs.rst, on the commit named there.
The block is **not signed off**: the layout has not been routed yet, and no
whole sign-off run has been made.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner (func) | 8.68 ns, setup slack >= 0 | +0.56 ns at placement, estimated parasitics | place-1 |
| register clock (func) | 20 ns | met at placement | place-1 |
| tick to first code | at most 10 cycles, equal in every frame | 9 in every frame | bench workload |
| frame length | at most 128 cycles | 64 | bench workload |
| cells | about 31,000 (ceiling 62,000) | 29,609 synthesized | synth-1 |
| outline | 1.6:1 at 54% starting utilization | 1935.36 x 1209.60 um, 1.6000, 53.49% | synth-1 |
| keep-out | square, a quarter of the height, south-east, empty | 302.40 um, empty on every layer | place-1 |
| pin edges | raster west, driver east, tick and registers north | as required | place-1 |
| withdrawn 1024x32 shape | synthesis fails on an instance | fails, naming all eight | sign-off fault withdrawn_shape |
| modes | func and scan shift, full scan | eight chains (6 x 589, 587, 83 flops) | place-1 |
| port budgets and uncertainty | as specified | early sign-off run passes sdc, constrained, exceptions | place-1 |
| static IR drop | 3% per rail | not measured yet | |
| routing layers | Metal2 to TopMetal1, nothing on TopMetal2 | not routed yet | |

## What is closed and what is open

Closed: the specification with the review cases, the protocol models, the RTL,
the reference model and bench (ten runs pass, coverage 100% of lines and
branches, 27 of 30 and 18 of 20 mutants caught), the constraints of both modes,
and the flow through global placement with scan stitched, which meets the
core clock with +0.56 ns at placement.

Open: clock tree, routing, GDS and the whole sign-off run. signoff/pending
lists each open sign-off item with its reason.

## Use

The tools that the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence programs named in tools/README.rst,
OpenROAD-flow-scripts with the ihp-sg13g2 platform, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, Python 3 and, for `make model`, Rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants, four-state reset check, flow through global placement, floorplan check, equivalence of the placed netlist, early sign-off |
| `make place` | synthesis, floorplan and placement with scan stitched |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | the whole sign-off run |

The test command is `make ci`. build/ holds every result, and `make` rebuilds
it from the committed files.

## Documents

- doc/plan.rst, the specification, with floorplan and clocking
- doc/interface.rst, what is seen at the ports and registers
- doc/design_review.rst, the review table
- doc/integration.rst, placement, supply, clocks and programming
- runs/runs.rst, the table of layout runs and their records
- tools/README.rst, the programs and which runs each step
