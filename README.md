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
Release 2.0 is a second grade of the same block at 128 MHz on the same outline
and pins; it is implemented and checked but not signed off (section Release
2.0).

![routed layout](doc/layout.png)

The routed layout of release 1.5 (run tick-seen-2), drawn from its GDS: the
eight corner-turn banks in two halves on the west, the gain macros in the
north-east, the lanes along the east edge beside their driver pins, and the
empty keep-out at the south-east corner. Decap cells fill the gaps in the
rows, and metal fill covers the block outside the banks on Metal1 to Metal4
and over them on Metal5 and TopMetal1. It is release 1.0's layout with the
dark-column count of release 1.1, the three gates of release 1.2, the 68
spare-cell clusters of release 1.3, the fill of release 1.4 and the rewired
spares of release 1.5 at the register port, near the middle of the north
half.

## Release 2.0

Release 2.0 is the 128 MHz grade (7.8125 ns, 128 cycles at a 1.0 MHz column
rate) for a faster platesetter model: release 1.5's function, register map and
cycle timing on release 1.5's outline, keep-out, macros, ports and pin
positions, so that a chip takes either grade with no change to its floorplan
or software (specification, section Release 2.0: 128 MHz grade; integration
notes, section Release 2.0). It is a new implementation from the RTL
(`make grade-final`, `make grade-fill`), judged by
signoff/glv_datapath_128mhz.toml, which includes the grade's locked limits
(release 1.x's with core_clk's functional period at 7.8125 ns) and is frozen
against release 1.5's final DEF with ports, pins, pin order and outline kept.

The RTL is release 1.5's, unchanged: its netlist is compared register by
register with release 1.5's (`make grade-changes`). The paths from the shared
tables to the lanes take a two-cycle setup multicycle, proved on the RTL by
unit proofs with bad inputs (`make grade-table-proofs`). The clock tree aims at
tighter transitions, with repeaters on long clock wires, and the core_clk trunk
is routed on a non-default rule (double width and spacing, and two cuts a via,
which the router does not honour), except the trunk nets that the rule would
send round the macros, which the flow finds and lists. Release 1.3's spare clusters are placed by the base
flow before the clock tree. Fill follows release 1.4, with the net classes
derived from the grade's own timing.

The flow holds every data net to 0.6 ns of transition and keeps 0.4 ns of
setup margin in its repairs, so that the fill's bound, which took up to 1.3 ns
from long nets behind weak gates, leaves the paths positive. In run grade-1
(commit ef9c9a4, the same layout as release run release-2.0) the whole sign-off
run gives SIGNOFF OPEN with 27 checks passed: setup +0.462 ns and hold
+0.141 ns, DRC and LVS clean, static drop 0.047%. What is open is the locked
bench's dark_columns run, which fails at the grade's clock ratio (its sweep of
a register write steps by whole reg_clk cycles, 2.56 core cycles at 7.8125 ns,
and never lands in the cycle it needs), and with it coverage, mutants and the
two gate-level runs of that test, which need every run to pass; these stand in
signoff/pending with their reasons. Every own check passes on the grade: scan
shift through every chain, the floorplan check, the fill's distances, the
clock tree on extracted parasitics (109 ps worst at the slow corner), the path
report by class, the fill-aware timing (setup +0.030 ns in mode func and
+0.103 ns in shift with the bound, hold +0.077 ns, clock pins 146.8 ps), the
spare check, the table proofs, the register comparison with release 1.5, the
four-state reset check, the densities (Metal2 35.59%), both electromigration
checks at 125 C and 128 MHz (grid 0.626 of its limit, clock nets 0.601,
signal nets 0.417), and its views, whose pin table equals release 1.5's.
Release 2.0 is therefore implemented and checked, but not signed off.

A clean checkout ran `make signoff && make views` in one go in 233 minutes
(run release-2.0, commits 57fae13 to fe0e104, whose later commits add no
layout input): it rebuilt releases 1.0 to 1.5 byte for byte and release 2.0 as
in grade-1, the whole sign-off runs went three at a time on four threads
(2,462 to 3,092 s each, peak 12.6 to 15.0 GB), releases 1.0 to 1.5 gave
SIGNOFF PASS, release 2.0 SIGNOFF OPEN as above, and every own check and both
sets of views passed.

## Release 1.5

Release 1.5 adds TICK_SEEN at bit 3 of STATUS, a sticky bit set by every drum
tick while the core is out of reset, so that software can see that the motion
block's ticks arrive before an exposure (specification, section Release 1.5
tick-seen bit; interface, section Status bits). It is the first change made by
the metal and via masks alone on a released layout: release 1.4's routed and
filled database, with every cell, well, Activ, GatPoly and contact shape of
release 1.4 kept, its fill included, and no cell added, moved or removed.

The change takes 20 spare cells of three clusters beside the register port
(`make tick-seen`). Before any layout, a register-by-register comparison of
release 1.4's netlist with the resynthesised release 1.5 RTL finds exactly the
two registers whose next state changes (`make tick-seen-changes`), and the
edit, made on a copy of release 1.4's database and stopped before routing, is
proved equal to the RTL and timed (`make tick-seen-edit`, run
tick-seen-plan-1). The route-only script then routes the 46 touched nets on
Metal1 to Metal5 with every other wire held, clears the metal fill along their
guides and refills it, and copies Activ and GatPoly fill from release 1.4's
GDS; ten masks change (Metal1 to Metal5, Via1 to Via4, and TopMetal1 for its
fill). Release 1.5 is signed off by signoff/glv_datapath_tick_seen.toml, frozen
against release 1.4's final DEF with base layers kept and no cell added, and
by a density configuration whose one open row is again TopMetal2's global
minimum. The electromigration checks of releases 1.4 and 1.5 take the Process
Specification's limits to 125 C (run em-125-1).

Release 1.5 is commit 952d417, signed off in run tick-seen-2 with every own
check passing. A clean checkout of it ran `make signoff` and `make views` (run
release-1.5 in Runs, eight threads): it rebuilt the six releases' layouts,
whose final DEFs equal the development runs' byte for byte, the whole sign-off
runs of releases 1.0 to 1.5 each gave SIGNOFF PASS with the record check,
release 1.5's with both fault entries caught, and every own check and the
views passed, the density configurations with TopMetal2's minimum alone open.
A session's stop came after release 1.5's whole run; its own checks and the
views were finished in the same checkout and build folder in a second part,
with nothing rebuilt and the whole run not repeated. A clean checkout of
commit e9453e9, whose design and layout scripts are release 1.5's, then ran
`make signoff && make views` in one go in 276 minutes with the same result
and the same final DEFs (run release-1.5-2).

## Release 1.4

Release 1.4 fills the layers that the block owns, checks the kit's density
rules and checks electromigration (specification, sections Release 1.4 fill and
density and Electromigration). It is an ECO on release 1.3's routed database
that adds fill alone: no cell is added, moved or removed, no wire changes, and
the function, netlist and spares are release 1.3's. Metal1 to Metal5 and
TopMetal1 get floating fill in the database, and Activ and GatPoly get fill in
the GDS alone, outside every cell and macro. Nothing is drawn on TopMetal2, in
the keep-out, or over the banks on Metal1 to Metal4, and the fill keeps the
kit's fill spacing from the outline and the keep-out's edges (`make
fill-check`). Each net's keep-away from fill is set by its class, derived from
the timing budget: 11 clock trunks, the other clock nets, and the 3,662 nets of
the paths that a fill bound would break (`make fill-classes`).

Sign-off's extraction leaves out the floating fill, so sign-off's timing, the
power and the views' parasitics and models are of the wires without it (run
fill-extraction-1). The project's own fill-aware timing check (`make
fill-timing`) times the layout with a bound on what fill can add to each net,
and `make em` holds the grid and the signal nets to the process's current
limits. Release 1.4 is signed off by its own configuration,
signoff/glv_datapath_fill.toml, frozen against release 1.3 with no cell added,
and by a density configuration, signoff/glv_datapath_fill_density.toml, whose
one open row is TopMetal2's global minimum, which belongs to the chip.

A metal-only change on a filled layout clears the metal fill along its new
routes and refills it, and keeps the Activ and GatPoly fill as released; an own
check compares the front-end layers. The trial was repeated on a filled layout
(`make fill-trial`, runs fill-trial-1 and fill-trial-2 in Runs).

Release 1.4 is commit 4f075c9. A clean checkout of it ran `make signoff` and
then `make views` (run release-1.4 in Runs, 220 minutes on eight threads):
releases 1.0 to 1.4 each gave SIGNOFF PASS with the record check, every own
check passed, among them the fill check, the fill-aware timing (setup +0.035
ns, hold +0.076 ns, clock pins at most 147.9 ps) and both electromigration
checks, the density configuration found only TopMetal2's global minimum open,
listed pending as the chip's, and release 1.4's views were written and checked.
Its final layout is identical to that of run fill-1 (commit abb99fd), from
which the figures below come, with the density figures of run fill-density-1.
The commits after 4f075c9 change documents, records and the time-out of a
unit proof that `make signoff` does not run.

## Release 1.3

Release 1.3 adds 68 clusters of spare cells, so that a later fix of about
release 1.2's size can be made on the metal and via masks alone (specification,
sections Release 1.3 spare cells and Metal-only changes). Each cluster holds
two inverters, two NOR2, two NAND2, an AOI21, an OAI21, a 2:1 multiplexer, an
XOR2, a buffer and a scan flop with their tie cells, and every functional cell
has a complete cluster within 200 um. The spare flops are clocked, on the scan
chains (the shift length stays 622) and reset-inactive; the cluster nearest the
register port also holds a flop on `reg_clk`. The function is release 1.2's:
the ECO adds the clusters to release 1.2's routed database with no release 1.2
cell moved or removed, and the layout's netlist is proved equal to release
1.2's. It is signed off by its own configuration,
signoff/glv_datapath_spare_cells.toml, with the same limits, a frozen
comparison against release 1.2 and targets of its own, and `make
spare-cells-check` holds the clusters to their rules. The document Spare cells
lists every spare with its place.

A metal-only change uses the route-only script eco/spare_cells/metal_only.tcl.
It was tried before release on a known change: release 1.2's load-rise mask
made from one cluster of the spares added to release 1.1's layout, with no
cell added (`make spare-trial`, run spare-trial-1 in Runs).

Release 1.3 is commit fc052a1. A clean checkout of it ran `make signoff` and
then `make views` (run release-1.3 in Runs): releases 1.0, 1.1, 1.2 and 1.3
each gave SIGNOFF PASS with the record check, every own check passed, and
release 1.3's views were written and checked. Its final layout is identical to
that of run spare-cells-1 (commit c990b9c), from which the figures below come.
The commits after fc052a1 change documents and records only.

## Release 1.2

Release 1.2 removes erratum U1: a tick in the cycle in which LOAD rises no
longer shows a strip of an earlier load, so one CONTROL write may set LOAD and
ENABLE together (specification, sections Frame scheduling and Release 1.2
ECO). It is a functional ECO on the routed database of release 1.1: the RTL,
bench and model changes are patches in eco/earlier_strips/ that make applies on
top of release 1.1's patched copy, the 14 registers whose next state changes
are confirmed before any layout, and a script adds three gates at the nets of
the full-match terms with no release 1.1 cell moved or removed. It is signed
off by its own configuration, signoff/glv_datapath_earlier_strips.toml, with
the same limits, a frozen comparison against release 1.1 and targets of its
own.

Release 1.2 is commit cb44a47. A clean checkout of it ran `make signoff` and
then `make views` (run release-1.2 in Runs): releases 1.0, 1.1 and 1.2 each
gave SIGNOFF PASS with the record check, every own check passed, and release
1.2's views were written and checked. Its final layout is identical to that of
run earlier-strips-1 (commit 93e99b3). `make signoff` still rebuilds and signs
off release 1.2 before release 1.3.

## Release 1.1

Release 1.1 adds DARK_COLUMNS at 0x002, a count of the columns of a plate that
were sent dark or lost to an early tick (specification, section Dark-column
count). It is a functional ECO on the routed database of release 1.0: the RTL,
bench and model changes are patches in eco/dark_columns/ that make applies to a
copy, and a script adds 264 cells in the gaps of the rows with no release 1.0
cell moved. It is signed off by its own configuration,
signoff/glv_datapath_dark_columns.toml, with the same limits, a frozen
comparison against release 1.0 and targets of its own.

Release 1.1 is commit f576ea5. A clean checkout of it ran `make signoff` and
then `make views` (run release-1.1 in Runs): release 1.0 and release 1.1 each
gave SIGNOFF PASS with the record check, every own check passed, and release
1.1's views were written and checked. Its final layout is identical to that of
run dark-columns-1 (commit ad3d395). `make signoff` still rebuilds and signs
off release 1.1 after release 1.0.

## Release 1.0

Release 1.0 is commit 46f3cb7. A clean checkout of it ran `make signoff` and
then `make views`: SIGNOFF PASS with the record check, every own check passed,
and the views were written and checked (run signoff-6 in Runs). Its final
layout is identical to that of run signoff-4 (commit 5548bb1). `make signoff`
still rebuilds and signs off release 1.0 before release 1.1.

## Hand-off views

Built by `make views` after `make signoff` into build/views, from release 1.5's
layout (run release-1.5), and with the same names into build/views_128mhz from
release 2.0's (run grade-1), whose pin table equals release 1.5's. The GDS
holds the fill; the parasitics and timing models are of the wires without it
(Integration notes, section Fill):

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

Releases 1.0 to 1.5 are signed off from a clean checkout of release 1.5's
commit (run release-1.5 in Runs), whole sign-off runs, own checks and views,
and again in one uninterrupted run of commit e9453e9 (run release-1.5-2).
Release 1.5's own figures are those of run tick-seen-2, which the release run
repeated. Release 1.4's own figures are those of run
fill-1 (figures in runs/signoff.csv), whose final layout the release run
rebuilt byte for byte, and its density configuration failed on TopMetal2's
global minimum alone, which stands pending as the chip's (runs fill-density-1
and release-1.4). Release 1.4's sign-off figures equal release 1.3's (run
spare-cells-1), because sign-off's extraction leaves out the fill. Slack is the sign-off run's, on extracted parasitics with 5%
derates and the specified uncertainties. Release 1.0's own figures are those
of run signoff-4, release 1.1's those of run dark-columns-1, release 1.2's
those of run earlier-strips-1.

| target | limit | measured | run |
|---|---|---|---|
| core clock setup, func | 8.68 ns at slow, 1.08 V, 125 C | +1.140 ns worst slack (blend register to a lane), TNS 0 | spare-cells-1 |
| hold, every mode and corner | 50 ps uncertainty | +0.133 ns worst (func, fast) | spare-cells-1 |
| hold at the memory inputs | 0.1 ns kept at the fast corner | +0.156 ns (enables), address +0.192, data +0.183 | spare-cells-1 (paths) |
| register clock and scan shift | 20 ns; 50 ns in shift | met in both modes at every corner, worst +1.217 ns (register crossing) | spare-cells-1 |
| tick to first code | at most 10 cycles, equal in every frame | 9 in every frame of every bench run | spare-cells-1 |
| frame length | at most 128 cycles | 64 | spare-cells-1 |
| cells | about 31,000 (ceiling 62,000) | 29,646 synthesized (29,609 in release 1.0); 264, 3 and 1,391 added by the ECOs of releases 1.1, 1.2 and 1.3 | spare-cells-1 |
| spare cells | a complete cluster within 200 um of every functional cell | 68 clusters, 817 spare gates and flops; worst cell 173 um from a cluster; largest offset 29.8 um of 45; in release 1.5, 20 spares of three clusters used, 525 cells losing their cluster within 200 um to them (listed, worst 310.6 um) | spare-cells-1, tick-seen-2 (own check) |
| ECO: release 1.2 cells moved or removed | 0 | 0 moved, 0 removed, 0 resized, 1,008 nets rerouted | spare-cells-1 (frozen) |
| ECO: cells added | at most 1,572 | 1,391 | spare-cells-1 (goals) |
| metal-only trial | base layers frozen, no cell added | SIGNOFF PASS: release 1.2's mask from one cluster on release 1.1's spares, 0 cells added, moved or removed, 14 nets rerouted on Metal1 to Metal5, base layers unchanged | spare-trial-1 |
| outline | 1935.36 x 1209.60 um, fixed at RTL freeze | 2,341,011 um2, 1.6000, unchanged by the ECOs | spare-cells-1 |
| keep-out | square, a quarter of the height, south-east | 302.40 um, empty on every layer | spare-cells-1 |
| pin edges | raster west, driver east, tick and registers north | as required, unchanged by the ECOs | spare-cells-1 |
| routing layers | Metal2 to TopMetal1, nothing on TopMetal2 | no TopMetal2 shape in the GDS | spare-cells-1 (own check) |
| static IR drop | 3% per rail | 0.043% (0.51 mV at 26.1 mW), fed at the chip's assumed straps | spare-cells-1 |
| DRC and LVS | no violation | 0 and clean, with fill | fill-1 |
| density | the kit's density rules, TopMetal2 the chip's | Metal2 to Metal5 35.6, 36.2, 37.6 and 38.0% against 35% global; every 800 um window of Metal1 to Metal5 26.6% or more against 25%; Activ 37.0, GatPoly 24.2, Metal1 39.7, TopMetal1 27.3%; TopMetal2 0% (pending, the chip's); release 1.5: Metal2 35.57%, windows 26.56% or more, TopMetal2 alone open | fill-density-1, tick-seen-2 |
| fill | Activ, GatPoly, Metal1 to TopMetal1; 0.42 um (3 um on TopMetal1, 1.1 um front end) from the outline and the keep-out; none on TopMetal2 | 225,540 metal fill shapes, 514 Activ and 411 GatPoly; own check passes, and fails on a shape 0.2 um from the edge | fill-1 (own check) |
| fill-aware timing | no negative slack, clock pins 150 ps, with each net's fill bound | setup +0.035 ns (func) and +0.084 ns (shift) at slow, hold +0.076 ns at fast, worst clock pin 147.9 ps (own check); release 1.5: +0.035 and +0.074 ns, +0.076 ns, 147.9 ps | fill-1, tick-seen-2 |
| electromigration | the Process Specification's limits taken to 125 C (0.2497 of the 105 C figures, assumed 0.9 eV and n = 1), at the highest-power corner and the peak rate, ungated clocks at their own rate | grid: worst 0.610 of its 125 C limit (0.152 of the 105 C one, a Metal1 rail); with each net's fill bound, ungated clock nets 0.865 (0.216) on one Via1 cut and signal nets 0.368 (0.092), average current; the same on release 1.5; RMS and peak unchecked | em-125-1, tick-seen-2 (own checks) |
| dynamic drop | first-order estimate | 12.3 mV from the clock edge's charge on 2.43 nF of decap, 1.4 mV across the grid; 106 mV if the chip supplied nothing for half a period | fill-1 (estimate) |
| feed points | current a chip TopVia2 array carries | at most 0.77 mA (VDD) and 0.58 mA (VSS) of 32.95 mA a rail; one 10 mA cut each | fill-1 |
| metal-only trial on fill | base layers and front-end fill kept, no cell added | SIGNOFF PASS: the same 14 nets rerouted on the filled spare layout of release 1.1, 0 cells added, base layers and all twelve front-end layers unchanged; 1,900 fill shapes cleared, 1,663 refilled, DRC clean | fill-trial-2 |
| release 1.5 metal-only change | base layers and front-end fill kept, no cell added, moved or removed, equal to the release 1.5 RTL | SIGNOFF PASS: 20 spares of three clusters, 46 nets touched and routed on Metal1 to Metal5 (49 rerouted as sign-off counts them), 0 cells added, moved or removed, all twelve front-end layers equal to release 1.4's, ten masks changed (Metal1 to Metal5, Via1 to Via4, TopMetal1 by fill alone) | tick-seen-2 |
| release 1.5 change set | only the registers that the bit needs | `spare_c08_flop` and `read_hold[3]`, register by register against release 1.4; the edited netlist equal to the RTL before layout | tick-seen-plan-1 |
| TICK_SEEN paths | hold met at fast; the clear within the 8 ns maximum delay | `drum_tick` to the flop +0.189 ns, flop to read_hold[3] +0.512 ns hold at fast, clear from `held_we` +5.076 ns, read_hold[3] setup +1.495 ns as in release 1.4 (route-only script's session) | tick-seen-2 |
| TICK_SEEN bench cases | every case of the specification, failing on release 1.4's RTL | four runs hold them, each fails on release 1.4's RTL; both fault entries (bit left out, clear winning) caught by the bench | tick-seen-2 (faults) |
| withdrawn 1024x32 shape | synthesis fails on an instance | fails, naming all eight | signoff-4 (fault withdrawn_shape) |
| latency across strip swaps | measured in every frame | 9 in every frame | bench |
| full scan | eight chains, one clock domain each | 603, 599, 622, 597, 605, 597, 599 and 84 flops, shifted in simulation; shift length 622 as in release 1.2 | spare-cells-1 |
| clock transition | 150 ps at every clock pin, every corner and mode | 133 ps worst (slow), on extracted parasitics (own check) | spare-cells-1 |
| clock skew | bounded on port paths | core_clk 214 / 133 / 93 ps at slow / typical / fast at the functional registers; spare flops 1.124 to 1.732 ns against 1.419 to 1.633 (own check) | spare-cells-1 |

## What is closed and what is open

Closed: the specification with the reviews' cases and the protocol models'
findings, release 1.0's RTL (frozen at commit 888be45), the reference model and
the bench (release 1.2: twelve runs, 100% of lines and branches, 28 of 30 and 18
of 20 mutants caught), constraints for both modes with the clock transition
limit, the layout to a merged GDS with decap cells and a post-route ECO stage,
release 1.1's and release 1.2's functional ECOs, release 1.3's spare cells and
release 1.4's fill with its density, fill-aware timing and electromigration
checks, release 1.5's TICK_SEEN bit by the metal and via masks alone from
spare cells, each on the layout before it with its own sign-off, erratum U1 from release 1.2
on, the route-only script for metal-only changes with its trials on the spare
and the filled layout, the hand-off views by
mode and corner with the abstract checked against the layout (`make views`),
and the whole sign-off runs with the project's own checks (clock tree on
extracted parasitics at every corner and mode, worst paths by class within a
few picoseconds of sign-off, scan shift through every chain).

Open and known weak points:

- Release 2.0 is not signed off. The locked bench's dark_columns run fails at
  the grade's clock ratio, and coverage, mutants and its gate-level runs, which
  need every run to pass, are open with it (signoff/pending; specification,
  section Release 2.0: 128 MHz grade, subsection Sign-off). Why the run then
  stops at a frame-latency assertion was not traced further. The bench is
  locked, so the case stays in.
- The grade's trunk rule asks for two cuts a via, which the router does not
  honour: every trunk net's driver sits on one Via1 cut (worst clock net 0.601
  of its 125 C limit). Five of its 162 trunk nets keep the default rule, which
  would have sent them round the macros.
- The grade's tree does not keep the bank clocks ahead of their capture
  registers, as the plan asked (107 to 169 ps after them at the slow corner);
  the bank read keeps +0.460 ns without it.
- The grade's fill-aware check agrees with sign-off's timing to 8 ps rather
  than 5, since its worst fast-corner setup path ends at a bank enable, where
  the two timers read the memories' slew thresholds apart.
- No timing at placement with the fill bound by class was made for the grade,
  since the bound is taken from routed wires; the class derivation on the
  routed layout stands in for it.
- Whole sign-off runs now go three at a time on four threads each, 12.6 to
  15.0 GB each (run release-2.0), 19 GB on ten threads (grade-1), so the release
  run takes about four hours rather than three.

- The installed Verilator rejects `sequence` declarations, so the one
  parameterised sequence that serves the latency and handshake checks runs in
  the four-state simulator only; sign-off's Verilator runs use equivalent
  `$past` assertions.
- Four mutants survive the bench, all from release 1.0's RTL. 21 is proved
  equal to the RTL from reset (`make mutant-proofs`); 24 and 102 are proved
  at the unit level with PDR (`make mutant-units`), and 95 as well in 5,121 s
  (`make mutant-units-open`, outside `make signoff`); 24 and 95 rest on an
  argued window of the lanes' pattern, which a lane proof has not decided.
  95 and 102 also break bank-read and bank-enable rules that are proved on
  the RTL (specification, section Verification).
- Erratum U1 stays open in releases 1.0 and 1.1: they show strip 0 of an
  earlier load, and may refill its half while the frame reads it, if one
  CONTROL write raises ENABLE and LOAD together while that load's halves are
  FULL and a tick comes in the next cycle (specification, section Bank reads).
  Software avoids it there by setting LOAD before ENABLE. Release 1.2 closes
  it (bench run enable, which fails on release 1.1's RTL; unit proof
  frame_halves without its assumption). The bench's case covers two good FULL
  halves only; a bad or a single FULL half at the LOAD rise rests on the unit
  proof, since with one half FULL the cycle is not visible at `rs_ready`.
- Release 1.2's ECO script stops if the nets of the full-match terms differ
  from the netlist; the fallback, copies of the 14 registers' data cones, was
  tried outside the release (run earlier-strips-trial-1: equal to the RTL,
  +0.612 ns setup in the ECO session, not signed off).
- Release 1.3's spares cost 1.26 mW at the workload (26.09 against 24.83 mW):
  0.51 mW in the new clock branches and repeaters, 0.35 mW in the leaves and
  0.35 mW in the clocked spare flops. They also cost 30 ps of setup slack. Because the
  lanes' clocks are gated, the spare flops' clock reaches them between 1.124
  and 1.732 ns at the slow corner, against 1.419 to 1.633 ns at the functional
  registers; a change that uses a spare flop must time it with that arrival.
- The route-only script reports, but does not prevent, wires of other nets
  that the router moves to make way: two in release 1.5 (run tick-seen-2),
  which cost `read_hold[0]` 10 ps of fill-aware setup slack. It takes
  reconnections of existing pins only; choosing a free load for a new reset
  or clock tap is left to the change script. It clears the fill on every
  layer before routing, so TopMetal1's mask changed in release 1.5 for its
  fill alone; putting back the removed shapes that no new wire needs would
  keep such a mask.
- Release 1.5 uses three clusters at the register port, so 525 functional
  cells there, the used spares counted, no longer have a complete cluster
  within 200 um (worst 310.6 um); a later change there must reach farther
  clusters. Three tie cells of those clusters are left without loads.
- The register-by-register comparisons of release 1.5 take the unused spare
  flops out of the netlist copies and give the kept one its register's name
  and, in release 1.4's copy, a core register's clear, since the comparison
  pairs registers by name and a register with its data tied has no partner.
- DARK saturates only after 5.3 million cycles, so its check is the bench's
  dark_saturation run outside sign-off (`make dark-columns-saturation`, which
  `make signoff` runs).
- The static drop and the feed-point currents rest on an assumed chip
  TopMetal2 grid (Integration notes, section Supply). The dynamic drop is a
  first-order estimate, not a simulation.
- Sign-off's extraction leaves out the floating fill, so sign-off's timing and
  power, and the views' parasitics and models, are of the wires without it.
  The fill-aware timing check stands in with a bound that takes the fill as
  grounded along every routed segment; its margins are thin (setup +0.035 ns,
  the clock transition 2.1 ps under 150 ps), because a 512x32 bank's address
  path and one clock trunk set the keep-aways. Metal1 fill near the cells' own
  pins keeps the kit's minimum whatever the net's class, since the pins carry
  no net name in the GDS, and the bound counts routed wire only.
- The current limits are the Process Specification's 105 C figures taken to
  125 C by Black's equation with an assumed 0.9 eV and n = 1 (0.2497 of each
  limit); the document gives no derating of its own. Ungated clock nets are
  taken at their own rate; the grid check still scales the whole current,
  clock tree included, by 157/128, and the signal check adds each net's fill
  bound, both on the safe side. The worst ungated clock net reads 0.865 of its
  125 C limit on one Via1 cut. RMS and peak currents have no limit to check
  against.
- Metal2's global density has 0.57 points to spare over 35% (release 1.5). A later change
  that adds keep-away or removes fill on Metal2 must measure it again.
- A metal-only change's refill lays a new pattern beside the new wires, so fill
  thins a little near a change (3,257 shapes removed, 2,988 put back in
  release 1.5).
- Open risk: the block is timed on the platform's nominal extraction rules,
  scaled by 1.12 and 0.88. The kit's own min, nom and max rules, which its set-up
  leaves out, give 2.7 times the wire capacitance and line-to-line coupling
  five times what the process data's sidewall plates allow (run extraction-1).
  Timed on them as an analysis, release 1.0 misses setup by 6.062 ns on the
  register crossing (`held_addr[2]` to `read_hold[7]`, 771 endpoints in func) and
  by 5.559 ns on core_clk paths, and the clock transition reaches 0.259 ns.
- The path report reads the memory read and address setup classes 7.8 and
  2.3 ps below sign-off, because the two timers take the memories' 30-70% slew
  thresholds differently (run paths-1).
- The bench does not reach the 32-bit wrap of the tick count, and the rtl check
  rests 291 of 14,711 compare points (the lanes' multipliers) on random cycles.

## Use

The tools that the project needs are the sign-off command `signoff`; the
synthesis, layout, simulation and equivalence programs named in Tools (in tools/);
OpenROAD-flow-scripts with the ihp-sg13g2 platform; the IHP SG13G2 kit in
`$PDK_ROOT`; Verilator, KLayout's Python module, Python 3, SymbiYosys with Yosys
and ABC for `make mutant-units` and, for `make model`, Rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants, the lock, design and bench of releases 1.1 and 1.2, the configurations, lock, design and bench of release 2.0, the configurations of release 1.3 and its trial with release 1.3's lock and design, the configurations of release 1.4, its density and its filled trial, the lock, design and bench of release 1.5 and its configurations, the reference model's own tests for every release (release 1.5's against a model that never sets TICK_SEEN), four-state reset check, flow through global placement, floorplan check, equivalence of the placed netlist, early sign-off |
| `make layout` | synthesis to release 1.0's final GDS, through the post-route ECO |
| `make dark-columns` | release 1.1: the patched copy, its synthesis, the ECO on release 1.0's layout and its final GDS |
| `make earlier-strips` | release 1.2: the patched copy, its synthesis, the change set and the netlist edit checked before layout, the ECO on release 1.1's layout and its final GDS |
| `make spare-cells` | release 1.3: the cluster points, the spare-cell ECO on release 1.2's layout and its final GDS |
| `make fill` | release 1.4: the net classes, the metal fill into release 1.3's layout, its final GDS with Activ and GatPoly fill |
| `make tick-seen` | release 1.5: the patched copy, its synthesis, the change set and the edited netlist proved and timed before layout, the metal-only change on release 1.4's layout by the route-only script, the refill, the final GDS with release 1.4's front-end fill, the front-end comparison and the changed masks |
| `make signoff` | every release's layout first, then for each release the project's own checks, the whole sign-off run, the clock-tree check and the path report on its parasitics: release 1.0, release 1.1 (with DARK's saturation run), release 1.2 (with its unit proofs), release 1.3 (with its spare-cluster check), release 1.4 (with its density configuration, fill check, fill-aware timing and electromigration checks) and release 1.5 (with its density configuration, fill check, fill-aware timing, electromigration checks, spare check with the used spares, densities and the bench's TICK_SEEN runs on release 1.4's RTL) and release 2.0 (with its density configuration, fill-aware timing, electromigration, spare check, table proofs, comparison with release 1.5, four-state reset check and densities). Three releases run side by side, each whole sign-off run on four pinned threads, its peak memory and length written to build/signoff-runs |
| `make grade-final`, `make grade-fill` | release 2.0: release 1.5's RTL at 7.8125 ns, synthesis to the final GDS with spares, the trunk rule and the tree's aims, then the net classes from its own timing and the fill |
| `make signoff-grade` | release 2.0's own checks and whole sign-off run (also part of `make signoff`) |
| `make grade-table-proofs`, `make grade-changes` | the unit proofs behind the table multicycle with their bad inputs; release 1.5's netlist against the grade's, register by register |
| `make spare-trial` | the metal-only trial outside the release: spares on release 1.1's layout, release 1.2's mask from one cluster by the route-only script, scan shift, changed layers, a change that adds a cell (which must be refused), and its sign-off |
| `make fill-trial`, `make signoff-fill-trial` | the metal-only trial on a filled layout, outside the release: fill cleared and refilled, front-end layers compared, a moved Activ fill shape that the comparison must fail, and its sign-off |
| `make spare-cells-table` | the document Spare cells, from a final DEF (`SPARE_FINAL_DEF`), with the spares in use marked (`SPARE_USED`); the committed one is release 1.5's |
| `make earlier-strips-bench-before`, `make earlier-strips-trial-cones` | the bench's enable run on release 1.1's RTL, which must fail; the fallback ECO by cone copies, outside the release |
| `make views` | after `make signoff`: release 1.5's GDS, LEF (checked against the DEF), netlist, SDC and Liberty for modes func and shift at three corners, SPEF per corner, pin table check, into build/views, and the same of release 2.0 into build/views_128mhz, whose pin table must equal release 1.5's |
| `make extraction-basis`, `make extraction-corners` | the extraction rules against the process data, and the layout timed on the kit's own rules (outside CI) |
| `make model` | the Murphi protocol models (outside CI) |
| `make mutant-proofs` | the proof that a surviving mutant equals the RTL, and a real bug that it must reject (outside CI) |
| `make mutant-units` | unit proofs of the other survivors and of the bank rules, each against a bad input (outside CI; `make mutant-units-open` runs the long ones: 95 at the banks, about 85 minutes, and the undecided lane pattern) |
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
- Spare cells, every spare with its cell and place, generated from the final
  DEF (doc/)
- Runs, the table of layout runs and their records, the release run included
  (runs/)
- Protocol models (protocol/)
- Tools, the programs and which runs each step (tools/)
