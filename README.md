# glv_datapath

`glv_datapath` is the line modulator data path of a thermal platesetter's head
controller. It takes the raster DMA's binary strips on a 32-bit stream, turns
them into columns in a two-half corner-turn memory, and sends one frame of
1,024 ten-bit drive codes per drum tick to the driver serializer of a
1,024-pixel grating-light-valve modulator, 16 codes a cycle, nine cycles after
the tick. Sixteen calibration lanes apply per-pixel gain, a cross-pixel blend
weight and the stitch ramps. The block is built flat in IHP SG13G2 with ten of
the kit's SRAM macros (eight 512x32 for the rebanked corner turn, two 64x64 for
the gains) and about 30,000 standard cells. Release 1.6 runs at 115.2 MHz at
the slow corner; release 2.0 is a 128 MHz grade of the same block on the same
outline and pins, implemented and checked but not signed off.

![routed layout](doc/layout.png)

The routed layout of release 1.6 (run release-1.6), drawn from its GDS: the
eight corner-turn banks in two halves on the west, the gain macros in the
north-east, the lanes along the east edge beside their driver pins, and the
empty keep-out at the south-east corner. Decap cells fill the gaps in the
rows, the 68 spare-cell clusters stand among the logic, and metal fill covers
the block outside the banks on Metal1 to Metal4 and over them on Metal5 and
TopMetal1.

## Status

Release 1.6 is signed off. A clean checkout ran `make signoff` and `make
views` (run release-1.6), fast-forwarded twice on the way, for the release
goals' macro list and for one fault entry, neither an input of a layout stage.
Release 1.6's whole sign-off run at commit ac071a9 gave SIGNOFF PASS with 31
checks passed, and every own check passed. Release 2.0, the
128 MHz grade, gives SIGNOFF OPEN on the locked bench's dark_columns run and the
checks that need it, with every own check passing, so it is implemented and
checked but not signed off. Releases 1.0 to 1.5 were signed off at their own
commits and are not rebuilt by `make signoff`.

The sign-off command `signoff` is the project's sign-off, and only its SIGNOFF
PASS counts as signed off. The synthesis, layout, simulation and equivalence
programs, with their versions and the steps that each runs, are listed in
tools/.

## Releases

| release | change | made by | signed off |
|---|---|---|---|
| 1.0 | the block, RTL to GDS | implementation | commit 46f3cb7, run signoff-6 |
| 1.1 | DARK_COLUMNS, the dark-column count | functional ECO on release 1.0 | commit f576ea5, run release-1.1 |
| 1.2 | erratum U1 closed: a tick in the LOAD-rise cycle shows no earlier strip | functional ECO on release 1.1 | commit cb44a47, run release-1.2 |
| 1.3 | 68 spare-cell clusters | ECO on release 1.2 | commit fc052a1, run release-1.3 |
| 1.4 | metal, Activ and GatPoly fill, density and electromigration checks | ECO on release 1.3 | commit 4f075c9, run release-1.4 |
| 1.5 | TICK_SEEN, STATUS bit 3 | metal and via masks alone on release 1.4 | commit 952d417, run tick-seen-2 |
| 1.6 | errata U2 and U3 closed: the strip count at a falling LOAD, the gain macros' enables at a core reset | new implementation from release 1.5's RTL with the mends | commit ac071a9, run release-1.6 |
| 2.0 | the 128 MHz grade | new implementation from release 1.6's RTL | not signed off (section Release 2.0) |

Releases 1.0 to 1.5 were last rebuilt together from a clean checkout of
commit 57fae13, fast-forwarded to fe0e104 (run release-2.0): their final DEFs
equal their development runs' byte for byte, and each gave SIGNOFF PASS. Their
ECO scripts, patches and sign-off configurations stay in eco/ and signoff/,
with their own make goals (`make final`, `make dark-columns`, `make
earlier-strips`, `make spare-cells`, `make fill`, `make tick-seen`, then
`make signoff-release-1-0` and the ECOs' `signoff-` goals), and run as
released at commit 63b28a6. They are outside `make signoff` and CI, since
release 1.6's layout needs none of them. Release 1.6's source is release
1.5's patched copy, so the RTL, bench and model patches of releases 1.1, 1.2
and 1.5 are its base.

## Release 1.6

Release 1.6 has release 1.5's function, register map and cycle timing with two
RTL faults mended (specification, section Release 1.6: strip count and gain
memory enables):

- The strip count is 0 from the first cycle in which LOAD is low. Release 1.5
  cleared it from the registered LOAD one cycle later, so a tick in that cycle
  could send a dark frame without setting UNDERRUN (erratum U2).
- The gain macros' enable and write registers have no asynchronous clear, and
  a core reset clears them at the next `core_clk` edge. In release 1.5 a core
  reset could drop A_MEN or A_WEN inside the macros' setup and hold window and
  corrupt a GAIN word (erratum U3). A core reset leaves the corner-turn
  contents undefined, since no frame shows a half before it is refilled.

The changes are release_1_6/rtl.patch on release 1.5's patched copy. The bench
cases (release_1_6/bench.patch) step a tick across the CONTROL write that
clears LOAD, expecting STATUS 0x8 up to the write's cycle and 0x9 after it, and
reset the core a quarter cycle into a frame's gain reads and into a GAIN write,
then read every GAIN word back. The bench may not reach inside the design, so
a checker bound to the gain macros (tests/bench/gain_enable_check.sv) watches
their enable and write pins in the bench's reset runs in the project's own
simulation (`make release-gain-pins`), and a structural check traces every
input pin of the gain macros back through the netlist (`make
release-macro-pins`). Each fails on release 1.5's RTL or netlist, and the
sign-off configuration's fault entries put each fault back and must fail. The
register comparison with release 1.5 finds exactly the 26 strip-count bits and
the three gain registers changed (`make release-changes`).

Release 1.6 is a new implementation (`make release-fill`): synthesised at
8.68 ns, placed and routed with the flow of release 2.0 (flow/config_filled.mk:
spares placed before the clock tree, the tree's transition aims and trunk
rule, 0.6 ns of transition on every data net and 0.4 ns of setup margin in the
repairs), with release 1.x's constraints for sign-off, the net classes and
fill of release 1.4 derived from its own timing, and a post-route ECO that also
repairs load and transition on the parasitics scaled to sign-off's slow corner.
It keeps release 1.5's outline, keep-out, macros and their places, ports, pin
positions and grid, so a chip takes it in release 1.5's place. It is judged by
signoff/glv_datapath_1_6.toml, which includes the locked limits of
`glv_datapath` and is frozen against the release's own floorplan DEF with
ports, pins, pin order and outline kept, and by a density configuration whose
one open row is TopMetal2's global minimum, which belongs to the chip.

In run release-1.6 the whole sign-off run at commit ac071a9 gives SIGNOFF
PASS with 31 checks passed: setup +1.047 ns and hold +0.136 ns, no capacitance
or slew over its limit, DRC and LVS clean, static drop 0.066%, 27.18 mW at the
workload, 100% of lines and branches covered, 28 of 30 and 18 of 20 mutants
caught, and all five fault entries caught. Every own check passes, with the
figures of the table below.

## Release 2.0

Release 2.0 is the 128 MHz grade (7.8125 ns, 128 cycles at a 1.0 MHz column
rate) for a faster platesetter model: release 1.6's function, register map and
cycle timing on its outline, keep-out, macros, ports and pin positions
(specification, section Release 2.0: 128 MHz grade; integration notes, section
Release 2.0). It is built from release 1.6's copy by the same stages with the
grade's constraints (`make grade-fill`), judged by
signoff/glv_datapath_128mhz.toml, which includes the grade's locked limits
(release 1.x's with core_clk's functional period at 7.8125 ns) and is frozen
against release 1.6's final DEF with ports, pins, pin order and outline kept.
Its netlist equals release 1.6's register by register (`make grade-changes`),
and the paths from the shared tables to the lanes take a two-cycle setup
multicycle, proved on the RTL by unit proofs with bad inputs (`make
grade-table-proofs`).

In run release-1.6 (commit ac071a9) the grade's whole sign-off run gives
SIGNOFF OPEN with 26 checks passed: setup +0.424 ns and hold +0.132 ns, DRC and
LVS clean, static drop 0.073%, 29.47 mW at the workload, frozen against release
1.6's final DEF. What is open is the locked bench's dark_columns run, which
fails at the grade's clock ratio (its sweep of a register write steps by whole
reg_clk cycles, 2.56 core cycles at 7.8125 ns, and never lands in the cycle it
needs), and with it coverage, mutants and the two gate-level runs of that
test, which need every run to pass; these stand in signoff/pending with their
reasons. The new cases of release 1.6's bench pass at the grade's period.
Every own check passes on the grade: scan shift through every chain (604,
604, 603 x 5 and 84 flops), the floorplan, no TopMetal2, the fill's distances,
the clock tree on extracted parasitics (121 ps worst at the slow corner), the
path report by class, the fill-aware timing (setup +0.033 ns in mode func and
+0.205 ns in shift with the bound, hold +0.110 ns, clock pins 139.0 ps), both
electromigration checks at 125 C and 128 MHz (grid 0.649 of its limit, clock
nets 0.638, signal nets 0.487), the spare check, the table proofs, the
register comparison with release 1.6, the four-state reset check, the
macro-pin and gain-pin checks, the densities (Metal2 35.14%) and its views,
whose pin table equals release 1.6's. Release 2.0 is therefore implemented
and checked, but not signed off.

## Targets and results

Release 1.6's figures, from run release-1.6: its whole sign-off run at commit
ac071a9 and its own checks at commit 1debcf7, on the same layout. Slack is sign-off's, on extracted parasitics
with 5% derates and the specified uncertainties.

| target | limit | measured |
|---|---|---|
| core clock setup, func | 8.68 ns at slow, 1.08 V, 125 C | +1.047 ns worst slack (BLEND register to a lane), TNS 0 |
| hold, every mode and corner | 50 ps uncertainty | +0.136 ns worst (func, fast) |
| hold at the memory inputs | 0.1 ns kept by the flow at the fast corner | enables +0.139 ns, address +0.165, data +0.209 (own path report) |
| register clock and scan shift | 20 ns; 50 ns in shift | met in both modes at every corner; register crossing +1.973 ns under its 8 ns maximum |
| tick to first code | at most 10 cycles, equal in every frame | 9 in every frame of every bench run |
| frame length | at most 128 cycles | 64 |
| cells | about 31,000 (ceiling 62,000) | 29,811 synthesized, 39,738 placed with spares, tree, repairs and fill cells |
| spare cells | a complete cluster within 200 um of every functional cell | 68 clusters; worst cell 174.4 um from a cluster; largest offset 30.4 um of 45 (own check) |
| outline | 1935.36 x 1209.60 um, fixed at RTL freeze | 1935.36 x 1209.60 um, 1.6000, ports, pins and pin order frozen from the floorplan |
| keep-out | square, a quarter of the height, south-east | 302.40 um, empty on every layer |
| pin edges | raster west, driver east, tick and registers north | as required; the pin table equals the document Pin positions |
| routing layers | Metal2 to TopMetal1, nothing on TopMetal2 | no TopMetal2 shape in the GDS (own check) |
| static IR drop | 3% per rail | 0.066% (0.79 mV at 27.18 mW), fed at the chip's assumed straps |
| DRC and LVS | no violation | 0 and clean, with fill |
| density | the kit's density rules, TopMetal2 the chip's | Metal2 to Metal5 35.55, 36.41, 39.95 and 41.27% against 35% global; every window of Metal1 to Metal5 26.58% or more against 25%; TopMetal2 0% (pending, the chip's) |
| fill | Activ, GatPoly, Metal1 to TopMetal1, clear of the outline, the keep-out and TopMetal2 | 245,940 metal fill shapes, 514 Activ and 411 GatPoly; own check passes |
| fill-aware timing | no negative slack, clock pins 150 ps, with each net's fill bound | setup +0.041 ns (func) and +0.201 ns (shift) at slow, hold +0.086 ns at fast, worst clock pin 125.3 ps (own check) |
| electromigration | the Process Specification's limits taken to 125 C, at the highest-power corner and the peak rate | grid 0.659 of its 125 C limit (a Metal1 rail); with each net's fill bound, clock nets 0.422 on one Via1 cut and signal nets 0.467 (own checks) |
| dynamic drop | first-order estimate | 14.4 mV from the clock edge, 2.2 mV across the VDD grid |
| withdrawn 1024x32 shape | synthesis fails on an instance | fails (fault withdrawn_shape) |
| latency across strip swaps | measured in every frame | 9 in every frame |
| full scan | eight chains, one clock domain each | 604, 604, 603, 603, 603, 603, 603 and 84 flops, shifted in simulation; shift length 604 |
| clock transition | 150 ps at every clock pin, every corner and mode | 111 ps worst (slow), on extracted parasitics (own check) |
| clock skew | bounded on port paths | core_clk 267 / 172 / 118 ps at slow / typical / fast at the registers; port skew 125 ps |
| errata U2 and U3 | closed, each with a test that fails before the mend | the underrun run, the gain-pin checker and the macro-pin check fail on release 1.5's RTL or netlist and pass on release 1.6's; faults strip_count_late and gain_enable_async_clear caught |
| change set against release 1.5 | the mended registers alone | the 26 strip-count bits and the three gain enable and write registers (own check) |

## Hand-off views

Built by `make views` after `make signoff` into build/views from release 1.6's
layout, and with the same names into build/views_128mhz from release 2.0's,
whose pin table equals release 1.6's. The GDS holds the fill; the parasitics
and timing models are of the wires without it (integration notes, section
Fill):

| view | files |
|---|---|
| layout | `glv_datapath.gds` |
| abstract | `glv_datapath.lef`, checked against the final DEF |
| netlist | `glv_datapath.v`, routed, scan chains included |
| constraints | `glv_datapath_func.sdc`, `glv_datapath_shift.sdc` |
| timing models | `glv_datapath_func_{slow,typ,fast}.lib`, `glv_datapath_shift_{slow,typ,fast}.lib` |
| parasitics | `glv_datapath_{slow,typ,fast}.spef`, as signed off |
| pin table | `pins.rst`, equal to the document Pin positions |

## What is closed and what is open

Closed: the specification with the reviews' cases and the protocol models'
findings; release 1.6's RTL (release 1.5's patched copy with the two mends),
the reference model and the bench (twelve runs, 100% of lines and branches, 28 of 30 and 18 of 20 mutants
caught); constraints for
both modes with the clock transition limit; the layout flow from synthesis to a
merged, filled GDS with the spares, the clock tree's aims, a post-route ECO and
the net classes; release 1.6's whole sign-off run with every own check (scan
shift through every chain, the floorplan and TopMetal2 checks, the fill's
distances, the clock tree and the path report on sign-off's parasitics, the
fill-aware timing, electromigration, the spare check, the four-state reset
check, the densities, the change set, DARK's saturation run, and the
macro-pin and gain-pin checks with their failing inputs); and the hand-off views
of both releases (`make views`).

Open and known weak points:

- Release 2.0 is not signed off. The locked bench's dark_columns run fails at
  the grade's clock ratio, and coverage, mutants and its gate-level runs, which
  need every run to pass, are open with it (signoff/pending; specification,
  section Release 2.0: 128 MHz grade, subsection Sign-off). Why the run then
  stops at a frame-latency assertion was not traced further. The bench is
  locked, so the case stays in.
- The grade's trunk rule asks for two cuts a via, which the router does not
  honour, so every trunk net's driver sits on one Via1 cut; trunk nets that the
  rule would send round the macros keep the default rule. In run grade-1 the
  grade's tree also left the bank clocks 107 to 169 ps after their capture
  registers rather than ahead of them; that was not measured again on the
  layouts from release 1.6's RTL.
- The bench may not reach inside the design, so the checker on the gain
  macros' enable and write pins runs in the project's own simulation of the
  bench's two reset runs (`make release-gain-pins`), not in sign-off's bench
  and gate-level runs. The bench's GAIN read-back after a reset cannot fail in
  zero-delay simulation, since the kit's model only flags the window.
- A GAIN write that meets a core reset completes or is dropped whole only if
  the reset reaches the write register's data before the address register's.
  In release 1.6's development layout (run release-1.6-1) the reset reaches the
  first from 1.550 ns and the second from 2.906 ns at the slow corner, but no
  check of the project holds that order.
- A core reset leaves the corner-turn contents undefined (specification,
  section Clocks, modes and resets): the banks' enables, write enable and
  address select still clear at once, and the macro-pin check covers the gain
  macros alone.
- The installed Verilator rejects `sequence` declarations, so the one
  parameterised sequence that serves the latency and handshake checks runs in
  the four-state simulator only; sign-off's Verilator runs use equivalent
  `$past` assertions.
- Four mutants survive release 1.6's draw, the same changes as release 1.0's
  survivors 21, 24, 95 and 102: 23 (``count_flips`` never reset), 27 and 96
  (the column reader's neighbour-bit and word windows) and 103 (one bank
  enable's read term inverted). `make release-mutant-proofs`, run on release
  1.6's tree outside run release-1.6 and now part of `make signoff`, proves 23
  equal to the RTL from reset and 27 and 103 at the unit level with PDR, each
  proof failing its bad input. 96 rests on the bank-level unit proof (`make
  release-mutant-proofs-open`, proved in 4,604 s at commit a43f404), and 27
  and 96 also
  rest on an argued window of the lanes' pattern, which a lane proof has not
  decided.
- The static drop and the feed-point currents rest on an assumed chip
  TopMetal2 grid (integration notes, section Supply). The dynamic drop is a
  first-order estimate, not a simulation.
- Sign-off's extraction leaves out the floating fill, so sign-off's timing and
  power, and the views' parasitics and models, are of the wires without it.
  The fill-aware timing check stands in with a bound that takes the fill as
  grounded along every routed segment; its margins are thin (release 1.6: setup +0.041 ns in mode func,
  the worst clock pin 125.3 ps against 150).
  Its timing without the bound agrees with sign-off's to 15 ps in release 1.6
  and 8 ps in release 2.0, not 5, because the worst paths start at a bank's
  A_DOUT or end at a bank enable, where the two timers take the memories' slew
  thresholds apart.
- The current limits are the Process Specification's 105 C figures taken to
  125 C by Black's equation with an assumed 0.9 eV and n = 1 (0.2497 of each
  limit); the document gives no derating of its own. RMS and peak currents have
  no limit to check against. Release 1.6's worst grid segment reads 0.659 of
  its 125 C limit and its worst clock net 0.422, on one Via1 cut.
- Metal2's global density has 0.55 points to spare over 35% in release 1.6 and
  0.14 in release 2.0. A later change that adds keep-away or removes fill on
  Metal2 must measure it again.
- Open risk: the block is timed on the platform's nominal extraction rules,
  scaled by 1.12 and 0.88. The kit's own min, nom and max rules, which its set-up
  leaves out, give 2.7 times the wire capacitance and line-to-line coupling
  five times what the process data's sidewall plates allow (run extraction-1);
  timed on them as an analysis, release 1.0 missed setup by 6.062 ns. Release
  1.6 was not timed on them.
- The bench does not reach the 32-bit wrap of the tick count, and the rtl check
  rests part of its compare points (the lanes' multipliers) on random cycles.
- The ECO goals of releases 1.1 to 1.5 were last run at commit 63b28a6; the
  commits since change files that they share (the post-route ECO script, the
  register comparison, the scan check's bad inputs), and they were not run
  again.
- The integration notes give release 1.5's figures, each with its run, outside
  their section Release 1.6, which gives release 1.6's own.
- Whole sign-off runs go side by side on four threads each, 14.2 to 14.4 GB
  and 2,001 to 2,281 s each (run release-1.6).

## Use

The tools that the project needs are the sign-off command `signoff`; the
synthesis, layout, simulation and equivalence programs named in tools/;
OpenROAD-flow-scripts with the ihp-sg13g2 platform; the IHP SG13G2 kit in
`$PDK_ROOT`; Verilator, KLayout's Python module, Python 3, SymbiYosys with Yosys
and ABC for the unit proofs and, for `make model`, Rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: release 1.6's lock, design, bench, coverage and mutants; release 2.0's configurations and its lock, design and bench; release 1.6's configurations, the reference model's tests against a model that never sets TICK_SEEN, the four-state reset check, the flow through global placement with the floorplan check, equivalence of the placed netlist and sign-off's early run |
| `make release-fill` | release 1.6: the patched copy, synthesis, the flow to the final GDS with the post-route ECO, the net classes and the fill |
| `make grade-fill` | release 2.0: the same from release 1.6's copy at 7.8125 ns |
| `make signoff` | both releases' layouts, then each release's own checks, whole sign-off run and the checks on its parasitics, side by side on four pinned threads each, with peak memory and length written to build/signoff-runs. Release 1.6 adds the change set, DARK's saturation run, the proofs behind its surviving mutants, the macro-pin and gain-pin checks; release 2.0 the table proofs, the comparison with release 1.6 and the same pin checks |
| `make signoff-release`, `make signoff-grade` | one release's part of `make signoff` |
| `make release-gain-pins`, `make release-macro-pins`, `make release-changes` | the mends' own checks, each with its failing inputs |
| `make release-mutant-proofs` | the proofs behind release 1.6's surviving mutants, each against a bad input (`make release-mutant-proofs-open` runs the long one, outside `make signoff`) |
| `make views` | after `make signoff`: GDS, LEF (checked against the DEF), netlist, SDC and Liberty for modes func and shift at three corners, SPEF per corner and the pin table check, for release 1.6 into build/views and for release 2.0 into build/views_128mhz |
| `make release-picture` | the layout picture of release 1.6 from its GDS |
| `make extraction-basis`, `make extraction-corners` | the extraction rules against the process data, and the layout timed on the kit's own rules (outside CI) |
| `make model` | the Murphi protocol models (outside CI) |
| `make mutant-proofs`, `make mutant-units` | proofs behind surviving mutants of release 1.0's RTL, each against a bad input (outside CI) |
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
- Runs, the table of layout runs and their records, the release runs included
  (runs/)
- Protocol models (protocol/)
- Tools, the programs and which runs each step (tools/)
