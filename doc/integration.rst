=================
Integration notes
=================

``glv_datapath`` is delivered as one hard block with its GDS, abstract (LEF),
routed netlist, Liberty models and constraints for each mode, and parasitics
for each corner. This note gives what the chip needs to place, supply, clock,
time, reset, test and program it. The views are release 1.6's. Section
Release 1.6 gives what changed from release 1.5 with release 1.6's own figures,
and section Release 2.0 what differs in the 128 MHz grade.

Figures measured on a layout name the run they come from (see Runs). Budgets,
limits and sizes taken from the constraints, the specification or the floorplan
hold for any layout of this outline.

Release 1.6
===========

Release 1.6 has release 1.5's function, register map and cycle timing with two
errata of releases 1.0 to 1.5 closed (specification, section Release 1.6:
strip count and gain memory enables). A tick in the first cycle in which LOAD
is low now sets UNDERRUN whenever it sends a dark frame for want of a strip
(erratum U2), and a core reset at any moment keeps every GAIN word (erratum
U3). Software that follows the programming sequence needs no change. After a
core reset the corner-turn contents are undefined, which no frame shows.

Release 1.6 is a new implementation on release 1.5's outline, keep-out, macro
places, pins and pin order, supply straps and feed points, so a chip takes it
in release 1.5's place with no change to its floorplan. Its cells and wires
are new: the chip must time and test it with release 1.6's own views, and its
scan patterns must be generated from release 1.6's netlist, whose chains the
table gives. The figures of the table come from run release-1.6; the sections
that follow give release 1.5's figures with their runs.

.. list-table:: Release 1.6 against release 1.5
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - ``core_clk`` period, mode func
     - 8.68 ns (115.2 MHz)
     - 8.68 ns (115.2 MHz)
   * - setup and hold slack, sign-off
     - +1.140, +0.133 ns
     - +1.047, +0.136 ns
   * - register crossing into the core (8 ns maximum)
     - +1.209 ns
     - +1.973 ns
   * - raster inputs, ``drum_tick``, driver bus: setup at slow, sign-off's parasitics
     - run signoff-4 (section Boundary timing)
     - +1.233, +1.620, +2.749 ns
   * - fill-aware setup, func and shift
     - +0.035, +0.074 ns
     - +0.041, +0.201 ns
   * - fill-aware hold, worst clock pin
     - +0.076 ns, 147.9 ps
     - +0.086 ns, 125.3 ps
   * - scan chains 0 to 7, full scan load or unload
     - 603, 599, 622, 597, 605, 597, 599, 84 flops, 622 cycles
     - 604, 604, 603, 603, 603, 603, 603, 84 flops, 604 cycles
   * - ``core_clk`` insertion at functional registers, slow: mean, max, skew
     - 1.524 ns, max 1.633 ns, 214 ps skew
     - 2.213 ns, max 2.320 ns, 267 ps skew
   * - power at the workload (typical corner)
     - 26.09 mW
     - 27.18 mW
   * - static drop, worst rail
     - 0.043%
     - 0.066%
   * - worst clock net against its 125 C electromigration limit
     - 0.865
     - 0.422, on one Via1 cut
   * - Metal2 global density
     - 35.57%
     - 35.55%

Release 2.0
===========

Release 2.0 is the 128 MHz grade of the block, for a faster model of the
platesetter that turns the drum about 11% faster, a column every 1.0 us at
2,400 dpi, with 128 core cycles between ticks as before. In mode func
``core_clk`` runs at 7.8125 ns (128 MHz). The function, the register map and
the cycle timing are release 1.6's. The first code leaves 9 cycles after its
tick, a frame takes 64 beats of 16 codes, and STATUS holds TICK_SEEN. The
grade was synthesised, placed and routed anew from release 1.6's RTL
(specification, section Release 2.0: 128 MHz grade), so none of its cells or
wires is release 1.6's. A chip takes either grade without a change to its
floorplan or its software.

For the chip the two grades share the outline, the keep-out, the pins and
their positions (the document Pin positions holds for both, and sign-off holds
the grade's ports, pins, pin order and outline to release 1.6's), the supply
straps and the feed points, ``reg_clk`` at 20 ns, mode shift at 50 ns, the
budgets outside the block in ns, the clock uncertainties, the clock transition
limit of 150 ps, the drive and load of every port, and the register map and
programming sequence. In step 3 of the programming sequence the column period
is the faster drum's, 1.0 us. The minimum reset lengths stay in cycles. The 16
``core_clk`` cycles of ``core_rst_n`` are 125.0 ns at 128 MHz and still cover
four ``reg_clk`` cycles, and the four ``reg_clk`` cycles of ``reg_rst_n``
(80 ns) cover ten ``core_clk`` cycles, where nine are needed.

The chip must time and test the grade with the grade's own routed netlist,
constraints, timing models and parasitics. Inside the block its func constraints also give
the paths from the shared tables to the lanes two core cycles for setup
(specification, section Shared tables), which concerns no port. The test ports
on ``core_clk`` (chains 0 to 6, ``scan_en`` and ``test_mode``) get a fifth of
the period outside in mode func, 1.5625 ns against 1.736 ns at 8.68 ns, which
leaves 6.25 ns inside. Chain 7 keeps 4.0 ns, and mode shift keeps 10 ns on
both clocks. The spare flops of the grade's 68 clusters are on the chains from
the start, spread so that the chains of each clock differ by at most one flop,
so the chain lengths and the shift length below are the grade's own, and the
chip's scan patterns must be generated from release 2.0's netlist.

The grade's fill follows the rules and distances of release 1.4 (section
Fill), with net classes derived again from its own timing, so its fill shapes
and densities differ from release 1.6's. The chip's fill blockage over the
block, the open keep-out and the TopMetal2 density that the chip must give
over the block are the same for both grades. Power, drop and electromigration
are release 2.0's own, at 128 MHz and the same workload. The figures below are
from run release-1.6.

.. list-table:: Release 2.0 against release 1.6
   :header-rows: 1

   * - figure
     - release 1.6
     - release 2.0
   * - ``core_clk`` period, mode func
     - 8.68 ns (115.2 MHz)
     - 7.8125 ns (128 MHz)
   * - test ports on ``core_clk``, outside maximum, mode func
     - 1.736 ns
     - 1.5625 ns
   * - minimum low time of ``core_rst_n``
     - 16 cycles, 138.9 ns
     - 16 cycles, 125.0 ns
   * - scan chains 0 to 7, full scan load or unload
     - 604, 604, 603, 603, 603, 603, 603, 84 flops, 604 cycles
     - 604, 604, 603, 603, 603, 603, 603, 84 flops, 604 cycles
   * - ``core_clk`` insertion at functional registers, slow: mean, max, skew
     - 2.213 ns, max 2.320 ns, 267 ps skew
     - 2.162 ns, max 2.283 ns, 318 ps skew
   * - power at the workload (typical corner)
     - 27.18 mW
     - 29.47 mW
   * - static drop, worst rail
     - 0.066%
     - 0.073%
   * - worst clock net against its 125 C electromigration limit
     - 0.422
     - 0.638, on one Via1 cut
   * - Metal2 global density
     - 35.55%
     - 35.14%

The port budgets outside the block are release 1.5's, so the whole of the
shorter period comes out of the share inside. Timed at 7.8125 ns, release
1.5's layout would have had -0.63 ns on the raster inputs and -0.49 ns on
``drum_tick`` with the fill bound. The grade's layout closes them by placement
and by the fill's net classes.

.. list-table:: Port margins of release 2.0 with the fill bound, func (without the bound), ns, run grade-1 (the grade's layout from release 1.5's RTL, not measured again)
   :header-rows: 1

   * - port class
     - outside maximum
     - inside at 7.8125 ns
     - setup, slow
     - hold, fast
   * - ``rs_data``, ``rs_valid``, ``rs_last``
     - 3.5
     - 4.3125
     - +0.137 (+0.819)
     - +0.077 (+0.153)
   * - ``rs_ready``
     - 3.5
     - 4.3125
     - +1.900 (+2.955)
     - +0.291 (+0.291)
   * - ``drum_tick``
     - 3.1
     - 4.7125
     - +0.317 (+1.344)
     - +0.113 (+0.206)
   * - driver bus
     - 4.3
     - 3.5125
     - +1.135 (+2.106)
     - +0.149 (+0.149)
   * - register port inputs
     - 8.0
     - 12.0
     - +6.031 (+7.326)
     - +0.130 (+0.141)
   * - register port outputs
     - 8.0
     - 12.0
     - +10.246 (+10.596)
     - +0.162 (+0.162)

As in section Fill, inputs take the reference clock pin's late, bounded
arrival, and outputs the unbounded one. The inside share is the period less
the outside maximum, before the uncertainty.

Release 1.5
===========

Release 1.5 adds TICK_SEEN at bit 3 of STATUS (0x001), a sticky bit that shows
software whether the motion block's ticks reach the block (interface, section
Status bits). Before it, a stopped drum or a broken tick line could not be told
from a turning drum before an exposure, because T cannot be read, TICK_EARLY
needs two close ticks with ENABLE high, and with ENABLE high and no tick the
block waits without a sign.

The bit is set at the end of every core cycle in which ``drum_tick`` is high
and the core is out of reset, whatever ENABLE is. A write of 0x8 to STATUS
clears it and leaves the other bits, and a core reset clears it too. A tick in
the cycle of the clear wins, so no tick is lost to a clear. To check the ticks, software
writes 0x8 to STATUS, waits longer than one column period (the time between two
ticks at the drum's speed) after the acknowledge, and reads STATUS again. A set
bit shows that at least one tick reached the block in that time. It does not
show that ticks are accepted, since ENABLE may be low, nor that they are spaced
correctly. A tick line stuck high sets it too, and TICK_EARLY shows that fault
once ENABLE is high. A clear bit means that no tick came, because the drum is
stopped or turning slower than the wait, or the tick line is broken. Releases
1.0 to 1.4 read 0 at bit 3 and ignore a write to it, so there a clear bit says
nothing.

Release 1.5 is a metal-only change on release 1.4's routed and filled
database, made from spare cells of release 1.3 (the document Spare cells marks
the spares used). No cell is added, moved or removed, and the base layers
(wells, Activ, GatPoly and contacts, Activ and GatPoly fill included) are
release 1.4's, as are the ports, pins, outline, keep-out and grid. Ten masks
change: Metal1 to Metal5 and Via1 to Via4 for the new wires and the fill
redone around them, and TopMetal1 for its fill alone (run tick-seen-2). TopVia1,
TopVia2 and TopMetal2 do not change. The spare flop that holds
the bit keeps its clock leaf and its place on its scan chain, and the shift
length stays 622 cycles. Because the flop now captures the bit, the chip's scan
patterns must be generated from release 1.5's netlist. Releases 1.4 and 1.5
are held to the current limits taken to 125 C (section Electromigration and
dynamic drop). The specification, section Release 1.5 tick-seen bit, gives the
logic, the spares and the taps.

The figures of release 1.4 hold for release 1.5 except where this table gives
release 1.5's (run tick-seen-2). The new wires add 0.01 mW.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup and hold slack, sign-off
     - +1.140, +0.133 ns
     - +1.140, +0.133 ns
   * - register crossing into the core (8 ns maximum)
     - +1.217 ns
     - +1.209 ns
   * - fill-aware setup, func and shift
     - +0.035, +0.084 ns
     - +0.035, +0.074 ns
   * - fill-aware hold, worst clock pin
     - +0.076 ns, 147.9 ps
     - +0.076 ns, 147.9 ps
   * - power at the workload (typical corner)
     - 26.09 mW
     - 26.09 mW
   * - Metal2 global density
     - 35.59%
     - 35.57%

Release 1.4
===========

Release 1.4 has release 1.3's function, cells, wires, ports and pins, and adds
fill on the layers that the block owns (specification, section Release 1.4 fill
and density). It was made as an ECO on release 1.3's routed database, with no
cell added, moved or removed and no wire changed. Its routed netlist is release
1.3's. The figures of release 1.3 hold, since sign-off's extraction leaves out
the floating fill (run fill-extraction-1); section Fill gives what the fill
adds, and what the chip must do about it.

Release 1.3
===========

Release 1.3 has release 1.2's function, registers, ports and pins, and adds 68
clusters of spare cells for later metal-only changes (specification, section
Release 1.3 spare cells; the document Spare cells lists every spare with its
place). It was made as an ECO on the routed layout of release 1.2, with 1,391
cells added in the gaps of the rows and no release 1.2 cell moved or removed.
Its routed netlist is equal to release 1.2's with ``scan_en`` and
``test_mode`` low. The 69 spare flops (68 on ``core_clk``, one on ``reg_clk``)
are clocked and on the scan chains, so the chip's scan patterns must include
them, but the shift length stays 622 cycles (section Test). The figures of
release 1.2 hold except where the table below gives release 1.3's, from run
spare-cells-1.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - figure
     - release 1.2 (earlier-strips-1)
     - release 1.3 (spare-cells-1)
   * - flops on the scan chains
     - 4,237
     - 4,306 (69 spare flops)
   * - scan chains 0 to 7
     - 589 x 5, 622, 587, 83
     - 603, 599, 622, 597, 605, 597, 599, 84
   * - full scan load or unload
     - 622 cycles
     - 622 cycles
   * - power, workload, typical corner
     - 24.83 mW
     - 26.09 mW (clock tree 6.023, registers 10.586, logic 3.075, SRAM
       macros 6.409)
   * - static drop, VDD / VSS
     - 0.042% / 0.037%
     - 0.043% / 0.035%
   * - setup / hold, worst
     - +1.170 / +0.134 ns
     - +1.140 / +0.133 ns
   * - register crossing into the core (8 ns maximum)
     - +1.226 ns
     - +1.217 ns
   * - driver bus, setup / hold
     - +2.904 / +0.141 ns
     - +2.898 / +0.141 ns
   * - core_clk insertion at functional registers, slow: mean, max, skew
     - 1.518 ns, max 1.615 ns, 201 ps skew
     - 1.524 ns, max 1.633 ns, 214 ps skew
   * - cell area without decap and fill
     - 562,861 um2
     - 579,381 um2

The spare flops' clock arrives between 1.124 and 1.732 ns at the slow corner
(the functional registers' between 1.419 and 1.633 ns). A later change that
uses a spare flop as a register must time it with that arrival. The clock
tree's new branches and leaves and the spare flops cost 1.26 mW at the
workload: 0.51 mW in the branches and repeaters, 0.35 mW in the leaves and
0.35 mW in the spare flops themselves.

Release 1.2
===========

Release 1.2 removes erratum U1: a tick in the cycle in which LOAD rises no
longer shows a strip of the earlier load, so LOAD and ENABLE may be set in one
write (specification, sections Frame scheduling and Release 1.2 ECO; interface,
section Where requests meet). Such a tick gives a dark frame with UNDERRUN,
counted in DARK. No register, port or pin changes. It was made as an ECO on
the routed layout of release 1.1 with three gates added in the gaps of the rows
and no release 1.1 cell moved or removed, so every figure of release 1.1 holds
for release 1.2. Run earlier-strips-1 gives the same setup and hold slack
(+1.170 and +0.134 ns), power (24.83 mW), static drop (0.042%), register
crossing (+1.226 ns), driver-bus slack (+2.904 and +0.141 ns), clock skew and
scan chains as release 1.1, and a cell area of 562,861 um2.

Release 1.1
===========

Release 1.1 adds the register DARK_COLUMNS at 0x002, which counts the columns
of a plate that were not exposed as drawn: frames sent dark (DARK, bits 15:0)
and early ticks (EARLY, bits 31:16), each saturating at 0xFFFF and cleared by
any write (specification, section Dark-column count). It was made as an ECO on
the routed layout of release 1.0, with 264 cells added in the gaps of the rows
and no release 1.0 cell moved, so the ports, pins, outline, keep-out, grid and
the placement of every release 1.0 cell are those of release 1.0. The figures of
this note are release 1.0's (run signoff-4) except where the table below gives
release 1.1's, from run dark-columns-1.

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-4)
     - release 1.1 (dark-columns-1)
   * - flops on the scan chains
     - 4,204
     - 4,237
   * - scan chain 2
     - 589 flops
     - 622 flops, the new registers in one segment
   * - full scan load or unload
     - 589 cycles
     - 622 cycles
   * - power, workload, typical corner
     - 24.60 mW
     - 24.83 mW (clock tree 5.109, registers 10.245, logic 3.069, SRAM
       macros 6.408; internal 19.441, switching 5.332, leakage 0.059)
   * - static drop, VDD / VSS
     - 0.050% / 0.032%
     - 0.042% / 0.037%
   * - setup / hold, worst
     - +1.170 / +0.137 ns
     - +1.170 / +0.134 ns
   * - register crossing into the core (8 ns maximum)
     - +1.404 ns
     - +1.226 ns
   * - core_clk insertion at registers, slow: mean, max, skew
     - 1.517 ns, 176 ps skew
     - 1.518 ns, max 1.615 ns, 201 ps skew
   * - cell area without decap and fill
     - 558,387 um2
     - 562,834 um2

The path report on release 1.1's parasitics gives every port class within
0.07 ns of release 1.0. The largest change is the register port inputs' setup,
+9.079 to +9.014 ns. The driver bus reads +2.904 ns at setup and +0.141 ns at
hold, against +2.863 and +0.141 ns.

Views
=====

``make views`` writes the views from the final layout into build/views. The
logs of the step are kept in build/views/logs and are not delivered.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``glv_datapath.gds``
     - layout, SRAM macros and fill included (section Fill)
   * - ``glv_datapath.lef``
     - abstract: outline, signal pins, supply straps as pins, and obstructions
       that leave the keep-out and TopMetal2 free (section Keep-out)
   * - ``glv_datapath.v``
     - routed netlist, scan chains included
   * - ``glv_datapath_func.sdc``, ``glv_datapath_shift.sdc``
     - constraints of each mode, self-contained, with the budgets of section
       Boundary timing
   * - ``glv_datapath_func_slow.lib``, ``_typ``, ``_fast``
     - timing models of mode func at each corner, without fill
   * - ``glv_datapath_shift_slow.lib``, ``_typ``, ``_fast``
     - timing models of mode shift at each corner, without fill
   * - ``glv_datapath_slow.spef``, ``_typ``, ``_fast``
     - parasitics that the block was signed off and modelled with, of the
       wires without fill
   * - ``pins.rst``
     - pin table of the final layout, which must equal the document Pin
       positions

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``, ``test_mode``
     - ``core_clk``
     - ``reg_clk``
     - use
   * - func
     - 0, 0
     - 8.68 ns (115.2 MHz)
     - 20.0 ns (50 MHz)
     - normal operation
   * - shift
     - 1, 1
     - 50 ns (20 MHz)
     - 50 ns (20 MHz)
     - scan shift (section Test)

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - standard cells
     - SRAM macros
     - parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - the flow's nominal rules with capacitance scaled by 1.12 (max RC)
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - the flow's nominal rules
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C (the kit's fast view)
     - the flow's nominal rules with capacitance scaled by 0.88 (min RC)

Each Liberty model describes one mode at one corner, timed on the parasitics
of that corner. The models are written without a driving cell on the inputs,
so that the driver in the chip is timed into each input pin. The func models
serve functional timing of the chip. The shift models are needed only for the
chip's scan-shift timing.

The kit sets up one extraction model, the nominal one, which the flow and
sign-off use. Sign-off scales its capacitance for the slow and fast corners as
the table shows. The kit also holds min, nom and max rule files made with open
tools, which are left out of its own set-up. They give about 2.6 times the wire
capacitance and were not used, and the block was not timed to closure under
them. Sign-off's extraction leaves out the floating fill (run
fill-extraction-1), so the SPEF files and the models are of the wires without
fill; section Fill gives the margins at the ports with the fill's bound.

Placement and pins
==================

The block is a rectangle of 1,935.36 x 1,209.60 um (aspect 1.6:1), with its
origin at the south-west corner. The raster DMA sits to the west and the driver
serializer to the east. Pins lie on all four edges and the south-east corner
holds the keep-out.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - count
     - pitch (um)
     - span of pin centres (um)
   * - west
     - ``rs_valid``, ``rs_last``, ``rs_ready``, then ``rs_data[0]`` to
       ``rs_data[31]``, north to south
     - Metal3
     - 35
     - 4.20
     - y 533.40 to 676.20
   * - north
     - ``core_clk``, ``core_rst_n``, ``drum_tick``, ``reg_clk``, ``reg_rst_n``,
       ``reg_req``, ``reg_we``, ``reg_ack``, ``reg_addr``, ``reg_wdata``,
       ``reg_rdata``, west to east, bit 0 of each bus at its west end
     - Metal2
     - 84
     - 1.92
     - x 974.88 to 1,134.24
   * - east
     - ``drv_frame_start``, ``drv_valid``, then ``drv_code[0]`` to
       ``drv_code[159]``, north to south, so lane 0 (``drv_code[9:0]``) is at
       the top
     - Metal3
     - 162
     - 4.20
     - y 329.70 to 1,005.90, between the keep-out and the gain macros
   * - south
     - ``scan_en``, ``test_mode``, then ``scan_in[i]`` and ``scan_out[i]`` in
       pairs for i = 0 to 7, west to east
     - Metal2
     - 18
     - 90.72
     - x 45.60 to 1,587.84, west of the keep-out

Every signal pin is one rectangle on the die edge, 0.20 um wide and 0.72 um
long. The pin table (Pin positions) lists the position of each pin. It is
generated from the final layout, whose pins the flow places from the committed
pin-order file, which the neighbours' own pin placement can read.

Keep-out
--------

The keep-out is the square from (1,632.96, 0) to (1,935.36, 302.40) um, 302.40
um on a side (a quarter of the block height), at the south-east corner. It is
left to the chip's process monitor. No row, cell, wire, via, rail or strap of
the block lies in it on any layer. The four VDD and four VSS straps above it
begin at y = 304.04 um, and the nearest pins are ``drv_code[159]`` (east edge,
y = 329.70 um) and ``scan_out[7]`` (south edge, x = 1,587.84 um). The
floorplan check of the final layout of run signoff-4 found it empty.

In the abstract the obstructions are cut back around the keep-out, so the
chip can place and route in it on all layers from Metal1 to TopMetal2. Over
the rest of the block the abstract obstructs Metal1 to TopMetal1 and leaves
TopMetal2 free. The keep-out touches the south and east edges of the block, so
the monitor is reached from outside the block there.

Supply
======

The core grid has Metal1 rails along the rows and TopMetal1 straps running
north to south, joined by via stacks at each crossing. Metal5 carries only
the macro grids. The block draws nothing on TopMetal2. Its supply pins are its
TopMetal1 straps.

.. list-table:: TopMetal1 straps
   :header-rows: 1

   * - net
     - width (um)
     - pitch (um)
     - straps
     - x of strap centres (um)
   * - VDD
     - 4.0
     - 75.6
     - 26
     - 21.28 + 75.6k, k = 0 to 25
   * - VSS
     - 4.0
     - 75.6
     - 25
     - 59.08 + 75.6k, k = 0 to 24

VDD and VSS straps alternate 37.8 um apart. They run the height of the core,
except the four of each net that cross the width of the keep-out, which begin
above it at y = 304.04 um.

Chip grid and feed points
-------------------------

The chip's TopMetal2 supply straps are assumed to run east to west across the
block, VDD at y = 50 + 200k um (k = 0 to 5) and VSS at y = 150 + 200k um, so
each net has a 200 um pitch and the nets alternate at 100 um. Each is
assumed to join every TopMetal1 strap of the same net that it crosses.
``signoff/power_sources.toml`` lists these crossings: 148 for VDD (six lines
of 26 straps, less the four short straps under each of the two lines at
y = 50 and 250 um) and 146 for VSS (six lines of 25, less four at y = 150 um).
The drop below was analysed with each crossing as a 4 um square feed point. A
chip grid with a wider pitch, or one that misses crossings, must be analysed
again.

The kit recommends (rule TM2.bR) 5 um of space beside a TopMetal2 line wider
than 5 um where two lines run side by side for more than 50 um.

Drop and power
--------------

.. list-table:: Static drop, run signoff-4
   :header-rows: 1

   * - rail
     - worst drop
     - limit
     - where
   * - VDD
     - 0.605 mV (0.050%)
     - 3% of 1.20 V
     - ``u_gain_memory.gain[4]$_DFF_P_``, (1,130.83, 1,039.99) um
   * - VSS
     - 0.382 mV (0.032%)
     - 3% of 1.20 V
     - ``clkbuf_leaf_6_core_clk``, (1,302.96, 1,020.99) um

The drop is static, at 1.20 V with the power below spread over the cells, and
fed only at the points listed above.

.. list-table:: Power at the typical corner, mode func, run signoff-4
   :header-rows: 1

   * - part
     - power (mW)
   * - clock tree
     - 5.037
   * - registers
     - 10.084
   * - logic
     - 3.067
   * - SRAM macros
     - 6.410
   * - total (internal 19.258, switching 5.282, leakage 0.059)
     - 24.599

The power rests on the switching activity of the workload run of the bench at
115.2 MHz and 50 MHz: 31,410 ``core_clk`` cycles (272.6 us), in which ticks
come 128 cycles apart (the peak column rate) once the tables and the first
strips are loaded. The run sends 200 frames from 200 accepted ticks, stores
8,192 raster words (four strips) and performs 1,198 register accesses, with
``scan_en`` and ``test_mode`` low. Over the whole run that is one frame per
157 cycles on average (31,410 / 200), and ``drv_valid`` is high in 40.8% of the
cycles, against 50% at the peak rate. The activity comes from a simulation
without cell delays, so glitch power is left out. Power was analysed at the
typical corner only. The total includes the decoupling cells, whose leakage
comes to 0.051 mW in the sign-off run's power per instance.

The layout of run signoff-4 carries decoupling cells in the gaps of its rows:
60,994 ``sg13g2_decap_8`` (3.36 x 3.78 um) and 5,916 ``sg13g2_decap_4``
(1.92 x 3.78 um), 817,609 um2 in all. Their capacitance is not characterized
in the cell library, so none is given here.

Not analysed: dynamic drop, electromigration of the grid against the kit's
current limits, and metal density, which the DRC of the sign-off run did not
check.

Fill
====

The block fills Activ, GatPoly, Metal1 to Metal5 and TopMetal1 inside its
outline. It draws nothing on TopMetal2, and the keep-out is empty on every
layer. Metal fill is on datatype 22 of each layer (8, 10, 30, 50, 67 and 126),
Activ fill on 1/22 and GatPoly fill on 5/22, all in the top cell; the metal
fill is also in the DEF's FILLS section.

.. list-table:: Fill distances to the outline and the keep-out's edges
   :header-rows: 1

   * - layers
     - distance
   * - Metal1 to Metal5
     - 0.42 um
   * - TopMetal1
     - 3 um
   * - Activ, GatPoly
     - 1.1 um

The chip's own fill must keep its usual spacing to the block's shapes at the
outline and may fill the keep-out once the monitor is placed. The chip must
place a fill blockage over the block on Activ and on Metal1 to TopMetal1, with
the keep-out (1,632.96, 0 to 1,935.36, 302.40 um) left open, and none on
GatPoly: a GatPoly no-fill area of 1,935 x 1,210 um breaks the kit's rule GFil.i
(400 um on a side), and the kit's filler already keeps GatPoly fill clear of the
block's shapes. The block draws no TopMetal2, so the chip's TopMetal2 straps and
fill must give at least 25% over the block (TM2.c) and at most 70% (TM2.d).

The layers reach these densities over the block (run fill-1, ``make
fill-density``; the specification, section Densities, gives the windows):
Activ 37.0%, GatPoly 24.2%, Metal1 39.7%, Metal2 35.6%, Metal3 36.2%, Metal4
37.6%, Metal5 38.0% and TopMetal1 27.3%. The kit's density rules pass on the
block's GDS but for TopMetal2's global minimum (run fill-density-1).

The views' parasitics and timing models are of the wires without fill. The
margins at the ports with the fill's bound (specification, section Fill and
timing) are:

.. list-table:: Port margins with the fill bound, func (without the bound), ns
   :header-rows: 1

   * - port class
     - setup, slow
     - hold, fast
   * - ``rs_data``, ``rs_valid``, ``rs_last``
     - +0.240 (+1.459)
     - +0.121 (+0.183)
   * - ``rs_ready``
     - +2.565 (+3.648)
     - +0.335 (+0.335)
   * - ``drum_tick``
     - +0.382 (+1.679)
     - +0.133 (+0.201)
   * - driver bus
     - +1.783 (+2.898)
     - +0.141 (+0.141)
   * - register port inputs
     - +8.153 (+9.008)
     - +0.133 (+0.145)
   * - register port outputs
     - +9.764 (+10.340)
     - +0.164 (+0.164)

Inputs take the reference clock pin's late, bounded arrival, and outputs the
unbounded one. A chip that times the block with its own fill-aware
extraction should see margins between the two columns.

Electromigration and dynamic drop
=================================

Grid currents are scaled to the fast corner, the highest-power corner (32.24 mW
at the workload against 26.04 mW that sign-off's static drop took at the
typical corner), and to the peak rate of one frame per 128 core cycles (157 in
the workload), 1.518 in all. Clock nets ahead of every clock gate are taken at
their own rate, and gated clock branches and data nets at the peak frame rate.
The limits are the SG13G2 Process Specification's (section 2.15), which it
states for 105 C, taken to 125 C by a factor of 0.2497 (specification, section
Electromigration). Every figure of release 1.4 is within its 125 C limit (run
em-125-1).

.. list-table:: Electromigration on release 1.4, worst current against its limit (run em-125-1)
   :header-rows: 1

   * - where
     - 105 C
     - 125 C
     - place or net
   * - Metal1 rails and cell pins
     - 0.152
     - 0.610 (0.067 mA on a 0.44 um rail)
     - VDD at (1156.69, 1115.10)
   * - Metal4 macro pins, Metal5 straps
     - 0.015, 0.018
     - 0.062, 0.071
     - VSS
   * - TopMetal1 straps
     - 0.008
     - 0.032 (0.48 mA of 15.0 mA)
     - VDD at (1533.28, 1050.00)
   * - Via1 to Via4, TopVia1 stacks
     - 0.017, 0.012
     - 0.068, 0.049
     - VDD at (1306.48, 1115.10)
   * - clock nets ahead of every clock gate, driver's first segment and via,
       with the fill bound
     - 0.216
     - 0.865 (0.086 mA average on a single Via1 cut)
     - ``clknet_1_0__f_core_clk``
   * - gated clock nets, with the fill bound
     - 0.067
     - 0.267
     - ``clknet_0_gen_lane_8__u_lane__0001_``
   * - signal nets, with the fill bound
     - 0.092
     - 0.368
     - ``net10503``

The supply current is 32.95 mA a rail at the fast corner and the peak rate.
VDD comes in at 148 feed points and VSS at 146 (section Chip grid and feed
points). The largest carries 0.77 mA (VDD at 1155.28, 1050.00) and 0.58 mA (VSS
at 1268.68, 1150.00), the mean 0.22 mA, so one TopVia2 cut a feed point (2.50
mA at 125 C) is enough and the chip's arrays have a wide margin. RMS and peak
signal currents are reported but unchecked (highest RMS 0.92 mA on a clock net,
peak 27.0 mA on a signal net), since the Process Specification gives no limit
for them. The signal check adds each net's fill bound (specification, section
Fill and timing) to its extracted capacitance. Without it the worst clock net
is at 0.702 of its 125 C limit, the worst gated clock net at 0.240 and the
worst signal net at 0.188.

The dynamic drop is a first-order estimate, not a check. At the fast corner
and the peak rate one core cycle draws 258 pC (32.24 mW: clock tree 7.42,
registers 12.81, macros 8.19, logic 3.62), 29.9 pC of it in the clock tree's
rising edge. The decap cells hold 2.43 nF (65,179 cells, from their gate area
and the Process Specification's gate-oxide capacitance). The clock edge's
charge alone takes 12.3 mV (0.9% of 1.32 V) from them, and the grid, 23.6 mOhm
to the worst cell on VDD and 19.4 mOhm on VSS, adds 1.4 and 1.2 mV at the
window's mean current of 59.5 mA, with a time constant of about 50 ps. If the
chip supplied nothing for the whole half period after the edge, the decaps
alone would drop 106 mV (8.0%); the grid's time constant makes that a far
bound. The estimate leaves out the capacitance of the cells that do not switch
and of the macros, and the package.

Clocks
======

``core_clk`` and ``reg_clk`` have no phase relation. Inside the block the
request, acknowledge and payload that cross between them are bounded by a
maximum delay of 8 ns, so the chip needs no relation between the two clocks.

.. list-table::
   :header-rows: 1

   * - clock
     - period, func
     - period, shift
     - setup uncertainty
     - hold uncertainty
     - transition limit
   * - ``core_clk``
     - 8.68 ns
     - 50 ns
     - 0.26 ns
     - 0.05 ns
     - 0.150 ns
   * - ``reg_clk``
     - 20.0 ns
     - 50 ns
     - 0.60 ns
     - 0.05 ns
     - 0.150 ns

The transition limit holds at every pin of both clock trees, from the input of
the first tree cell to the clock pins of the registers and macros, at every
corner and in both modes. It is set in the constraints on each clock, and the
project's clock-tree check measures it on the extracted parasitics. In run
signoff-4 the worst transition is 133 ps, on ``core_clk`` at the slow corner.
The worst on ``reg_clk`` (116 ps at slow) lies at the inputs of its first two
buffers, where it is set by the ``sg13g2_buf_4`` assumed at the pin.

.. list-table:: Worst clock transition (ps), both modes, run signoff-4
   :header-rows: 1

   * - clock
     - slow
     - typ
     - fast
   * - ``core_clk``
     - 133
     - 87
     - 68
   * - ``reg_clk``
     - 116
     - 75
     - 50

The clock tree of the chip must therefore deliver each clock to its block pin
with a transition of at most 150 ps at every corner, into the input
capacitance given in the table Clock pins. The extracted wire from the pin to
the first tree cells adds at most 2 ps. The limit stands in the delivered
constraints of both modes, but not in the Liberty models, whose clock pins
keep the maximum transition of the cell library.

Insertion delay
---------------

The insertion delay is the arrival of the rising edge at the register clock
pins, counted from the input of the ``sg13g2_buf_4`` that is assumed to drive
the clock pin of the block. It therefore includes that driver's delay to the
first tree cells, which is 33, 22 and 16 ps on ``core_clk`` and 79, 51 and
34 ps on ``reg_clk`` at slow, typ and fast. These driver delays were computed
in a timing session on the layout and parasitics of run signoff-4, with
derates at 1. Skew is the maximum less the minimum. The figures below are
those of the clock-tree check of run signoff-4 on the sign-off run's extracted
parasitics, which also times with derates at 1. The mean clock arrivals of the
sign-off run agree with them to within 1 ps. Both modes have the same tree.

.. list-table:: Insertion delay at the register clock pins (ns), run signoff-4
   :header-rows: 1

   * - clock
     - corner
     - registers
     - minimum
     - mean
     - maximum
     - skew
   * - ``core_clk``
     - slow
     - 4,121
     - 1.413
     - 1.517
     - 1.589
     - 0.176
   * - ``core_clk``
     - typ
     - 4,121
     - 0.887
     - 0.956
     - 1.012
     - 0.125
   * - ``core_clk``
     - fast
     - 4,121
     - 0.596
     - 0.641
     - 0.687
     - 0.090
   * - ``reg_clk``
     - slow
     - 83
     - 0.362
     - 0.366
     - 0.369
     - 0.007
   * - ``reg_clk``
     - typ
     - 83
     - 0.228
     - 0.232
     - 0.234
     - 0.006
   * - ``reg_clk``
     - fast
     - 83
     - 0.152
     - 0.154
     - 0.157
     - 0.005

The port budgets of section Boundary timing count from the mean. The chip
tree balances the registers of the neighbours to this mean insertion delay,
for each clock at each corner, or takes the difference out of their budgets.

.. list-table:: Clock pins, run signoff-4
   :header-rows: 1

   * - clock
     - corner
     - input capacitance, pin and wire (fF)
     - transition with ``sg13g2_buf_4`` (ps)
   * - ``core_clk``
     - slow
     - 24.5 (16.2 and 8.3)
     - 62
   * - ``core_clk``
     - typ
     - 24.7 (17.3 and 7.4)
     - 40
   * - ``core_clk``
     - fast
     - 25.1 (18.6 and 6.5)
     - 27
   * - ``reg_clk``
     - slow
     - 60.0 (32.5 and 27.6)
     - 116
   * - ``reg_clk``
     - typ
     - 59.3 (34.7 and 24.6)
     - 75
   * - ``reg_clk``
     - fast
     - 58.9 (37.3 and 21.7)
     - 50

The first level of each tree is one ``sg13g2_buf_16`` on ``core_clk`` and two
on ``reg_clk``. The capacitance is the larger of the rising and falling values
of their inputs plus the extracted wire from the pin to them, as the
clock-tree check of run signoff-4 reports it. The transition is the rising
one, which is the slower, at the inputs of the first tree cells. It was
computed in the same timing session as the driver delays above.

Boundary timing
===============

Every input, the clocks included, is driven by ``sg13g2_buf_4`` (pin X) and
every output is loaded with 20 fF, in both modes and at all corners. The
budget of each port outside the block counts from the edge of its clock as it
arrives at the registers of the block on average. The constraints refer each
budget to the register whose clock arrival is nearest the mean insertion delay
at each corner. The uncertainty and derates of the block are taken inside
it.

For an input, the neighbour's data must reach the pin no later than the
outside maximum after that edge, and must not change before the outside
minimum. For an output, the neighbour's path from the pin to its capturing
register, its setup time and clock uncertainty included, must fit in
the outside maximum, and its hold requirement referred to the pin must not
exceed the outside minimum. Where the registers of the neighbour are not
balanced to the mean insertion delay of the block, the difference comes out of
these budgets.

.. list-table:: Budgets outside the block, mode func
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside maximum (ns)
     - outside minimum (ns)
     - left inside (ns)
   * - raster stream in
     - ``rs_data[31:0]``, ``rs_valid``, ``rs_last``
     - ``core_clk``
     - 3.5
     - 0.0
     - 5.18
   * - raster ready
     - ``rs_ready``
     - ``core_clk``
     - 3.5
     - 0.0
     - 5.18
   * - drum tick
     - ``drum_tick``
     - ``core_clk``
     - 3.1
     - 0.0
     - 5.58
   * - driver bus
     - ``drv_code[159:0]``, ``drv_valid``, ``drv_frame_start``
     - ``core_clk``
     - 4.3
     - 0.0
     - 4.38
   * - register port in
     - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - ``reg_clk``
     - 8.0
     - 0.0
     - 12.0
   * - register port out
     - ``reg_ack``, ``reg_rdata[31:0]``
     - ``reg_clk``
     - 8.0
     - 0.0
     - 12.0
   * - test ports, chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]`` (and ``scan_en``, ``test_mode``)
     - ``core_clk``
     - 1.736
     - 0.0
     - 6.944
   * - test ports, chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 4.0
     - 0.0
     - 16.0

Inside is the period less the outside maximum, before the uncertainty. The
test ports get a fifth of the period of their clock outside, which is 10 ns on
both clocks in mode shift. Every other port keeps its func budget in mode
shift. ``scan_en`` and ``test_mode`` are held constant in each mode, so no
path from them is timed.

The resets have no budget against a clock. Each reset pin is bounded by a
maximum delay of 8 ns to each register it reaches, and its hold is not
checked (section Resets).

.. list-table:: Slack against the budgets (ns), mode func, run signoff-4
   :header-rows: 1

   * - interface
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - raster stream in
     - 1.447
     - 3.570
     - 0.585
     - 0.180
   * - raster ready
     - 3.542
     - 4.420
     - 0.898
     - 0.280
   * - drum tick
     - 1.673
     - 3.912
     - 0.564
     - 0.201
   * - driver bus
     - 2.744
     - 3.597
     - 0.309
     - 0.090
   * - register port in
     - 9.079
     - 10.504
     - 0.434
     - 0.144
   * - register port out
     - 10.334
     - 11.018
     - 0.447
     - 0.158
   * - test ports in
     - 5.250
     - 6.146
     - 0.566
     - 0.169
   * - test ports out
     - 4.424
     - 5.847
     - 0.552
     - 0.186
   * - resets, under the maximum delay
     - 5.715
     - 7.060
     - not checked
     - not checked

These are the worst slacks over the paths of each interface on the layout and
extracted parasitics of run signoff-4, with the 5% derates and the clock
uncertainty. Setup at slow and hold at fast are taken from the project's path
report of that run. Setup at fast and hold at slow were computed with two more
sessions of the same report script. The sign-off run's own timing of the
output ports comes out up to 0.12 ns larger (+2.863 ns of setup on
``drv_valid`` at slow, +0.141 ns of hold on ``drv_code[80]`` at fast), and the
table keeps the smaller figures. In mode shift the test ports have 37.480 ns of
setup slack at slow (``scan_out[4]``) and 0.169 ns of hold slack at fast
(``scan_in[5]``), and the resets 2.647 ns under their maximum delay at slow.

Inside the block, the hold slack at the SRAM inputs at the fast corner in run
signoff-4 is +0.187 ns at the address, +0.191 ns at the data and +0.156 ns at
the enables (``A_MEN``, ``A_WEN``, ``A_REN``). The layout keeps a margin
of 0.1 ns there (the specification, section Timing budgets), which the
post-route ECO restores on extracted parasitics.

Drive and load
--------------

A neighbour must drive each input at least as strongly as ``sg13g2_buf_4``
into the input loads below, and the wire and input pins on each output must not
exceed 20 fF. A weaker driver or a larger load must be timed by the chip with
the Liberty models of the block.

.. list-table:: Ports at the slow corner, run signoff-4
   :header-rows: 1

   * - interface
     - input capacitance, pin and wire (fF)
     - transition at the pin (ps)
   * - raster stream in
     - 2.6 to 132.9 (``rs_data[2]``, 130.7 of it wire)
     - up to 224
   * - drum tick
     - 20.4
     - 56
   * - register port in
     - 3.2 to 18.2
     - up to 53
   * - test ports in
     - 3.9 to 44.1 (``scan_en``)
     - up to 92
   * - resets
     - 8.9 to 12.8
     - up to 46
   * - raster ready
     -
     - 244
   * - driver bus
     -
     - 142 to 322 (``drv_code[131]``)
   * - register port out
     -
     - 144 to 187
   * - test ports out
     -
     - 106 to 310 (``scan_out[0]``)

Inputs are shown with ``sg13g2_buf_4`` driving them and outputs with their
20 fF load. The transition is the worse of rise and fall at the pin. The
figures were computed in a timing session on the layout and slow-corner
parasitics of run signoff-4.

Resets
======

Each reset is asserted asynchronously, needs no clock to take effect, and is
released through a two-flop synchroniser in its own domain. The core leaves
reset two ``core_clk`` edges after ``core_rst_n`` rises, and the register side
two ``reg_clk`` edges after ``reg_rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time, with both clocks running
   * - ``core_rst_n``
     - ``core_clk``
     - 16 ``core_clk`` cycles (138.9 ns)
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles (80 ns)

The specification (section Clocks, modes and resets) sets no order between the
two. Either reset can be asserted alone at any time, and the two can be
released in either order or together. A core reset keeps the GAIN table, whose
macros' enable and write pins it clears at the next ``core_clk`` edge, and
leaves the corner-turn contents undefined; the BLEND and ramp tables are
cleared. A register request presented in the
first cycle after a release is performed normally once the core is out of
reset.

A release needs no timing relation to the clocks in mode func. In test mode
the synchronisers are bypassed and each reset pin drives the clear pins of its
domain directly, so both resets are held high while shifting.

Programming sequence
====================

1. Clear ENABLE (this also clears LOAD) and wait for the raster DMA's current
   transfer to end. Raster words arriving meanwhile are accepted and discarded.
2. Write BLEND, LEFT_RAMP, RIGHT_RAMP and GAIN, and clear STATUS.
3. From release 1.5, check the ticks. Write 0x8 to STATUS, wait longer than
   one column period after the acknowledge, and read STATUS. If bit 3
   (TICK_SEEN) is clear, no tick reached the block. Start no exposure until
   the drum or its tick line is mended.
4. Set LOAD, then start the DMA with strip 0 of the new exposure.
5. Set ENABLE before the drum reaches column 0. The first tick then shows column
   0 of strip 0. In releases 1.0 and 1.1, LOAD must be set before ENABLE
   (erratum U1). From release 1.2 this order is no longer needed: one write may
   set both, and a tick in the cycle in which LOAD rises gives a dark frame
   with UNDERRUN, never a strip of the earlier load.
6. Read STATUS between exposures, or as often as needed. UNDERRUN, TICK_EARLY and
   FRAMING are sticky.
7. From release 1.1, write DARK_COLUMNS when a plate starts, which clears it,
   and read it when the plate is done. Dark frames before the plate's first strip
   and after its last one count too.

Test
====

Scan is full: all 4,204 flops (4,237 in releases 1.1 and 1.2, 4,306 in release 1.3 with its spare flops)
are on eight chains, each within one clock domain and without inversion. The SRAM macros are not on the
chains, and their BIST ports are tied inactive inside the block.

.. list-table:: Scan chains of release 1.0, run signoff-4
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - clock
     - flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``core_clk``
     - 589
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``core_clk``
     - 589
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``core_clk``
     - 589
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``core_clk``
     - 589
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``core_clk``
     - 589
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``core_clk``
     - 589
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``core_clk``
     - 587
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``reg_clk``
     - 83

.. list-table:: Scan chains of release 1.3, run spare-cells-1
   :header-rows: 1

   * - chain
     - clock
     - flops
     - of which spare flops
   * - 0
     - ``core_clk``
     - 603
     - 14
   * - 1
     - ``core_clk``
     - 599
     - 10
   * - 2
     - ``core_clk``
     - 622
     - 0
   * - 3
     - ``core_clk``
     - 597
     - 8
   * - 4
     - ``core_clk``
     - 605
     - 16
   * - 5
     - ``core_clk``
     - 597
     - 8
   * - 6
     - ``core_clk``
     - 599
     - 12
   * - 7
     - ``reg_clk``
     - 84
     - 1

Shift procedure
---------------

1. With both clocks stopped, hold ``core_rst_n`` and ``reg_rst_n`` high and
   set ``test_mode`` and ``scan_en`` high.
2. Run ``core_clk`` and ``reg_clk`` at 50 ns (20 MHz). Each rising edge of a
   chain's clock shifts the chain by one flop, taking ``scan_in[i]`` into its
   first flop. ``scan_out[i]`` is the last flop's output.
3. A full load or unload takes 589 cycles in release 1.0 and 622 in releases 1.1 to 1.3,
   the length of the longest chain.
4. Stop the clocks before changing ``scan_en`` or ``test_mode``, whose
   transitions are not timed.

In normal operation ``scan_en`` and ``test_mode`` must be held low. There
``scan_out[i]`` follows the last flop of chain i and ``scan_in`` is unused.

.. list-table:: What the test controls do
   :header-rows: 1

   * - control
     - resets
     - clock gates
     - SRAM enables
   * - ``test_mode`` high
     - synchronisers bypassed, reset pins drive the clear pins directly
     - no effect
     - no effect
   * - ``scan_en`` high
     - no effect
     - all 97 clock gates pass the clock (test enable of ``sg13g2_slgcp_1``)
     - held off, so the memories keep their contents

The chains were traced in the routed netlist of run signoff-4 and shifted in
a simulation of it without cell delays (717 cycles of 50 ns in mode shift)
without a mismatch. Release 1.3's chains were traced and shifted the same way
in run spare-cells-1 (750 cycles), spare flops included. A capture cycle (``scan_en`` low with ``test_mode`` high)
is not a mode of the constraints, and its timing has not been analysed.
