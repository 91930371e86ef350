# glv_datapath

`glv_datapath` is the line modulator data path of a thermal platesetter's head
controller. It takes the raster DMA's binary strips on a 32-bit stream, turns
them into columns in a two-half corner-turn memory, and sends one frame of
1,024 ten-bit drive codes per drum tick to the driver serializer of a
1,024-pixel grating-light-valve modulator, 16 codes a cycle, nine cycles after
the tick. Sixteen calibration lanes apply per-pixel gain, a cross-pixel blend
weight and the stitch ramps. The block is built flat in IHP SG13G2 with ten of
the kit's SRAM macros (eight 512x32 for the rebanked corner turn, two 64x64 for
the gains) and about 30,000 standard cells, at 115.2 MHz at the slow corner.

![routed layout](doc/layout.png)

The routed layout of run signoff-4: the eight corner-turn banks in two halves on
the west, the gain macros in the north-east, the lanes along the east edge
beside their driver pins, and the empty keep-out at the south-east corner. Decap
cells fill the gaps in the rows.

## Release 1.0

Release 1.0 is commit 46f3cb7. A clean checkout of it ran `make signoff` and
then `make views`: SIGNOFF PASS with the record check, every own check passed,
and the views were written and checked (run signoff-6 in Runs). Its final
layout is identical to that of run signoff-4 (commit 5548bb1), from which the
figures below come.

Hand-off views, built by `make views` after `make signoff` into build/views:

| view | files |
|---|---|
| layout | `glv_datapath.gds` |
| abstract | `glv_datapath.lef`, checked against the final DEF |
| netlist | `glv_datapath.v`, routed, scan chains included |
| constraints | `glv_datapath_func.sdc`, `glv_datapath_shift.sdc` |
| timing models | `glv_datapath_func_{slow,typ,fast}.lib`, `glv_datapath_shift_{slow,typ,fast}.lib` |
| parasitics | `glv_datapath_{slow,typ,fast}.spef`, as signed off |
| pin table | `pins.rst`, equal to the document Pin positions |

## Targets and results

The block is signed off: `make signoff` on commit 5548bb1 gave SIGNOFF PASS
(run signoff-4 in Runs, figures in runs/signoff.csv) and every own check
passed, and the clean checkouts of runs signoff-5 and signoff-6 repeated it.
Slack is the sign-off run's, on extracted parasitics with 5% derates and the
specified uncertainties.

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, func | 8.68 ns at slow, 1.08 V, 125 C | +1.170 ns worst slack (a memory read), TNS 0 | signoff-4 |
| hold, every mode and corner | 50 ps uncertainty | +0.137 ns worst (func, fast) | signoff-4 |
| hold at the memory inputs | 0.1 ns kept at the fast corner | +0.156 ns (enables), address +0.187, data +0.191 | signoff-4 (paths) |
| register clock and scan shift | 20 ns; 50 ns in shift | met in both modes at every corner, worst +1.405 ns (register crossing) | signoff-4 |
| tick to first code | at most 10 cycles, equal in every frame | 9 in every frame of every bench run | signoff-4 |
| frame length | at most 128 cycles | 64 | signoff-4 |
| cells | about 31,000 (ceiling 62,000) | 29,609 synthesized, 35,378 placed | signoff-4 |
| outline | 1935.36 x 1209.60 um, fixed at RTL freeze | 2,341,011 um2, 1.6000, 56.56% placed | signoff-4 |
| keep-out | square, a quarter of the height, south-east | 302.40 um, empty on every layer | signoff-4 |
| pin edges | raster west, driver east, tick and registers north | as required, table in doc/ | signoff-4 |
| routing layers | Metal2 to TopMetal1, nothing on TopMetal2 | no TopMetal2 shape in the GDS | signoff-4 |
| static IR drop | 3% per rail | 0.050% (0.61 mV at 24.6 mW), fed at the chip's assumed straps | signoff-4 |
| DRC and LVS | no violation | 0 and clean, with 66,910 decap cells | signoff-4 |
| withdrawn 1024x32 shape | synthesis fails on an instance | fails, naming all eight | signoff-4 (fault withdrawn_shape) |
| latency across strip swaps | measured in every frame | 9 in every frame | bench |
| full scan | eight chains, one clock domain each | 6 x 589, 587 and 83 flops, shifted in simulation | signoff-4 |
| clock transition | 150 ps at every clock pin, every corner and mode | 133 ps worst (slow), on extracted parasitics (own check) | signoff-4 |
| clock skew | bounded on port paths | core_clk 176 / 125 / 90 ps at slow / typical / fast (own check) | signoff-4 |

## What is closed and what is open

Closed: the specification with both reviews' cases and the protocol models'
findings, the RTL (frozen at commit 888be45), the reference model and the bench
(ten runs, 100% of lines and branches, 28 of 30 and 18 of 20 mutants caught),
constraints for both modes with the clock transition limit, the layout to a
merged GDS with decap cells and a post-route ECO stage, the hand-off views by
mode and corner with the abstract checked against the layout (`make views`),
and the whole sign-off run with the project's own checks (clock tree on
extracted parasitics at every corner and mode, worst paths by class).

Open and known weak points:

- The installed Verilator rejects `sequence` declarations, so the one
  parameterised sequence that serves the latency and handshake checks runs in
  the four-state simulator only; sign-off's Verilator runs use equivalent
  `$past` assertions.
- Four mutants survive the bench. One (21, a lost reset) is proved equal to
  the RTL from reset by `make mutant-proofs`; for the other three (24, 95,
  102) the equivalence program gave no answer within about ten minutes each,
  and they stay argued only (specification, section Verification).
- The static drop rests on an assumed chip TopMetal2 grid (Integration notes,
  section Supply). Dynamic drop, electromigration and metal density were not
  checked.
- The kit sets up one nominal extraction model, which sign-off scales for its
  corners. The kit's min, nom and max rules made with open tools, left out of
  its own set-up, give about 2.6 times the wire capacitance; the block was not
  timed on them.
- The project's path report reads 0.05 to 0.12 ns less slack on output ports
  than sign-off's own timing (driver-bus hold +0.090 against +0.141 ns at the
  fast corner); the cause was not traced, and the report's figures are the
  ones given per class in Runs.
- The bench does not reach the 32-bit wrap of the tick count, and the rtl check
  rests 285 of 14,612 compare points (the lanes' multipliers) on random cycles.

## Use

The tools that the project needs are the sign-off command `signoff`; the
synthesis, layout, simulation and equivalence programs named in Tools (in tools/);
OpenROAD-flow-scripts with the ihp-sg13g2 platform; the IHP SG13G2 kit in
`$PDK_ROOT`; Verilator, KLayout's Python module, Python 3 and, for `make model`,
Rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants, four-state reset check, flow through global placement, floorplan check, equivalence of the placed netlist, early sign-off |
| `make layout` | synthesis to the final GDS, through the post-route ECO |
| `make signoff` | the layout, the project's own checks, the whole sign-off run, then the clock-tree check and the path report on its parasitics |
| `make views` | after `make signoff`: GDS, LEF (checked against the DEF), netlist, SDC and Liberty for modes func and shift at three corners, SPEF per corner, pin table check |
| `make model` | the Murphi protocol models (outside CI) |
| `make mutant-proofs` | the proof that a surviving mutant equals the RTL, and a real bug that it must reject (outside CI) |
| `make decap-probe` | the kit's decap cells beside every library cell under the kit's DRC (outside CI) |

The test command is `make ci`. build/ holds every result, and `make` rebuilds
it from the committed files.

## Documents

- GLV line modulator data path, the specification, with floorplan and clocking
  (doc/)
- Interface of glv_datapath, what is seen at the ports and registers (doc/)
- Design review, the review table (doc/)
- Integration notes, views, placement, supply, clocks, boundary timing, resets,
  test and programming (doc/)
- Pin positions, generated from the final DEF (doc/)
- Runs, the table of layout runs and their records, the release run included
  (runs/)
- Protocol models (protocol/)
- Tools, the programs and which runs each step (tools/)
