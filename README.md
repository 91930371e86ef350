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

The routed layout of run signoff-2: the eight corner-turn banks in two halves on
the west, the gain macros in the north-east, the lanes along the east edge
beside their driver pins, and the empty keep-out at the south-east corner.

## Targets and results

The block is signed off: `make signoff` on commit 9fa813d gave SIGNOFF PASS
(run signoff-2 in Runs, figures in runs/signoff.csv) and every own
check passed. A fresh clone of commit ac98da8 rebuilt the layout from its
committed files and passed again, the record check included (run signoff-3). Slack is the sign-off run's, on extracted parasitics with 5%
derates and the specified uncertainties.

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, func | 8.68 ns at slow, 1.08 V, 125 C | +1.047 ns worst slack, TNS 0 | signoff-2 |
| hold, every mode and corner | 50 ps uncertainty | +0.063 ns worst (func, fast, into the SRAM addresses) | signoff-2 |
| register clock and scan shift | 20 ns; 50 ns in shift | met in both modes at every corner | signoff-2 |
| tick to first code | at most 10 cycles, equal in every frame | 9 in every frame of every bench run | signoff-2 |
| frame length | at most 128 cycles | 64 | signoff-2 |
| cells | about 31,000 (ceiling 62,000) | 29,609 synthesized, 34,950 placed | signoff-2 |
| outline | 1.6:1 at 54% starting utilization | 1935.36 x 1209.60 um, 1.6000, 53.49% | synth-1 |
| keep-out | square, a quarter of the height, south-east | 302.40 um, empty on every layer | signoff-2 |
| pin edges | raster west, driver east, tick and registers north | as required, from the pin-order file | signoff-2 |
| routing layers | Metal2 to TopMetal1, nothing on TopMetal2 | no TopMetal2 shape in the GDS | signoff-2 |
| static IR drop | 3% per rail | 0.059% (0.70 mV at 22.7 mW), fed at the chip's assumed straps | signoff-2 |
| DRC and LVS | no violation | 0 and clean | signoff-2 |
| withdrawn 1024x32 shape | synthesis fails on an instance | fails, naming all eight | signoff-2 (fault withdrawn_shape) |
| latency across strip swaps | measured in every frame | 9 in every frame | bench |
| full scan | eight chains, one clock domain each | 6 x 589, 587 and 83 flops, shifted in simulation | signoff-2 |
| clock tree | skew bounded, clock-pin slew 150 ps at typical | 109 ps skew, 92 ps worst slew (own check) | signoff-2 |

## What is closed and what is open

Closed: the specification with both reviews' cases and the protocol models'
findings, the RTL (frozen at commit 888be45), the reference model and the bench
(ten runs, 100% of lines and branches, 28 of 30 and 18 of 20 mutants caught),
constraints for both modes, the layout to a merged GDS, the hand-off views
(`make views`), and the whole sign-off run with the project's own checks.

Open and known weak points:

- The installed Verilator rejects `sequence` declarations, so the one
  parameterised sequence that serves the latency and handshake checks runs in
  the four-state simulator only; sign-off's Verilator runs use equivalent
  `$past` assertions.
- Four mutants survive. Each is argued to change no output (specification,
  section Verification); none is proved.
- The static drop rests on an assumed chip TopMetal2 grid (Integration notes,
  section Supply).
- DRC density was not checked, and hold into the SRAMs has 63 ps in hand at the
  fast corner.
- The bench does not reach the 32-bit wrap of the tick count, and the rtl check
  rests 286 of 14,612 compare points (the lanes' multipliers) on random cycles.

## Use

The tools that the project needs are the sign-off command `signoff`; the
synthesis, layout, simulation and equivalence programs named in Tools (in tools/);
OpenROAD-flow-scripts with the ihp-sg13g2 platform; the IHP SG13G2 kit in
`$PDK_ROOT`; Verilator, KLayout's Python module, Python 3 and, for `make model`,
Rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants, four-state reset check, flow through global placement, floorplan check, equivalence of the placed netlist, early sign-off |
| `make layout` | synthesis to the final GDS |
| `make signoff` | the layout, the project's own checks and the whole sign-off run |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC in build/views |
| `make model` | the Murphi protocol models (outside CI) |

The test command is `make ci`. build/ holds every result, and `make` rebuilds
it from the committed files.

## Documents

- GLV line modulator data path, the specification, with floorplan and clocking
  (doc/)
- Interface of glv_datapath, what is seen at the ports and registers (doc/)
- Design review, the review table (doc/)
- Integration notes, placement, supply, clocks and programming (doc/)
- Runs, the table of layout runs and their records (runs/)
- Protocol models (protocol/)
- Tools, the programs and which runs each step (tools/)
