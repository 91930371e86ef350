====
Runs
====

Each row is a layout run that decided something. Slack figures are at the slow
corner in mode func (setup) and the fast corner (hold). Parasitics are
estimated from placement until the layout is routed. Overflow is the global
route's total over capacity.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - synth-1
     - 3390a93
     - synthesis
     -
     -
     -
     -
     -
     - 441,418
   * - place-1
     - 3390a93
     - global placement, scan stitched
     - +0.564
     - 0
     - -0.097 (ideal clocks)
     - 20,230
     -
     - 441,418 before repair
   * - place-2
     - 89f8642
     - global placement, scan stitched
     - +0.658
     - 0
     - -0.102 (ideal clocks)
     - 4
     -
     - about 519,600
   * - route-1
     - before 89f8642
     - final GDS
     - +0.332
     - 0
     - +0.019
     - 41
     - 0
     - 550,930
   * - route-2
     - 89f8642
     - final GDS, whole sign-off run signoff-1
     - +1.047
     - 0
     - +0.063
     - 6 at routing
     - 0
     - 544,465
   * - signoff-2
     - 9fa813d
     - final GDS, whole sign-off run, SIGNOFF PASS
     - +1.047
     - 0
     - +0.063
     - 6 at routing
     - 0
     - 544,465
   * - signoff-3
     - ac98da8
     - clean checkout to GDS, whole sign-off run, SIGNOFF PASS
     - +1.047
     - 0
     - +0.063
     - 6 at routing
     - 0
     - 544,465
   * - signoff-4
     - 5548bb1
     - new tree, decap, post-route ECO, whole sign-off run, SIGNOFF PASS
     - +1.170
     - 0
     - +0.137
     - 0 at the ECO's incremental route
     - 0
     - 558,387
   * - signoff-5
     - 68ccaa1
     - clean checkout to GDS and views, whole sign-off run, SIGNOFF PASS
     - +1.170
     - 0
     - +0.137
     - 0 at the ECO's incremental route
     - 0
     - 558,387
   * - signoff-6
     - 46f3cb7
     - release 1.0: clean checkout to GDS and views, SIGNOFF PASS
     - +1.170
     - 0
     - +0.137
     - 0 at the ECO's incremental route
     - 0
     - 558,387
   * - dark-columns-1
     - ad3d395
     - release 1.1 ECO on the release 1.0 layout, whole sign-off run, SIGNOFF PASS
     - +1.170
     - 0
     - +0.134
     - 0 at the ECO's incremental routes
     - 0
     - 562,834
   * - release-1.1
     - f576ea5
     - release 1.1: clean checkout, both releases to GDS, both signed off, views
     - +1.170
     - 0
     - +0.134
     - 0 at the ECO's incremental routes
     - 0
     - 562,834
   * - earlier-strips-1
     - 93e99b3
     - release 1.2 ECO on the release 1.1 layout, whole sign-off run, SIGNOFF PASS
     - +1.170
     - 0
     - +0.134
     - 0 at the ECO's incremental routes
     - 0
     - 562,861
   * - earlier-strips-trial-1
     - 93e99b3
     - fallback cone copy on the release 1.1 layout, ECO session only
     - +0.612 (ECO session)
     - 0
     - +0.144 (ECO session)
     - 0 at the ECO's incremental routes
     -
     -
   * - release-1.2
     - cb44a47
     - release 1.2: clean checkout, three releases to GDS, each signed off, views
     - +1.170
     - 0
     - +0.134
     - 0 at the ECO's incremental routes
     - 0
     - 562,861
   * - spare-cells-1
     - c990b9c
     - release 1.3 spare cells on the release 1.2 layout, whole sign-off run, SIGNOFF PASS
     - +1.140
     - 0
     - +0.133
     - 0 at the ECO's incremental routes
     - 0
     - 579,381
   * - spare-trial-1
     - c990b9c
     - metal-only trial on the spare layout of release 1.1, whole sign-off run, SIGNOFF PASS
     - +1.141
     - 0
     - +0.133
     - 0 at the route-only script's incremental route
     - 0
     - 579,362

synth-1
=======

The first synthesis of the full RTL gave 29,609 cells, 4,204 flops and
441,418 um2, with sixteen lanes at about 1,338 cells each. The outline was
sized from it: 1935.36 x 1209.60 um at 53.49% starting utilization, the die
height rounded to a 15.12 um grid so that the keep-out's edge lies on a row
edge. The specification's section Trial synthesis records the counts by unit.
In an earlier synthesis, the tick was folded into the 32-bit increment of the
tick count and missed a trial 7.2 ns clock by 1.1 ns. The increment's flip
mask is now registered, so the tick only selects, and its worst path has
+1.6 ns.

place-1
=======

Placement with the lanes confined to bands level with their own output pins,
and a setup repair before legalisation. Without that repair the path from the
BLEND registers, which fan out to all sixteen lanes, had -0.87 ns. After it
the worst path runs from ``u_control_registers.gen_blend[1].value[9]`` to
``gen_lane[1].u_lane.weighted_e5[17]`` with +0.56 ns, and the ten worst
endpoints are all lane E5 and E6 registers.

The global route at placement does not close. Almost all of the overflow is
vertical, and TopMetal1 carries 94% of its capacity while Metal2 and Metal4
are only 19% and 23% used. The tightest spot, (936, 763) um, lies at the east
edge of the corner-turn macros between the two channels, where the column
reader gathers the bank captures. The macros block Metal1 to Metal4, so
vertical routes over the strips have only TopMetal1. Lowering the placement
density or narrowing the TopMetal1 straps changed little. This is the next
layout work.

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          202688         38831           19.16%             0 /  7 / 4076
    Metal3          311640        129657           41.60%             4 /  0 / 396
    Metal4          228864         53256           23.27%             0 /  8 / 4935
    Metal5          401690        113719           28.31%             5 /  0 / 694
    TopMetal1        33392         31408           94.06%             0 /  6 / 10129
    Total          1178274        366871           31.14%             9 / 21 / 20230

place-2
=======

The congestion of place-1 came from the power grid, not from the data path.
Each core Metal5 strap lay along a Metal1 rail of its net, so the grid builder
made one via stack about 1,625 um long down the strap's whole length. That was
a wall every 37.8 um that no vertical Metal2 or Metal4 wire could cross, so
vertical routes climbed to TopMetal1 to pass each wall. Demand maps drawn per
layer from the route guides showed the TopMetal1 overflow in rows at the Metal5
strap pitch, and the DEF's via arrays confirmed it. At the tightest spot only
14 nets crossed on TopMetal1, mostly of the register port and control
registers, so neither the 256 capture bits nor BLEND was the cause.

The core grid now has no Metal5 straps: the rails join the TopMetal1 straps
directly, and Metal5 is left to the macro grids. Overflow at placement fell
from 20,230 to 4 and the estimated wire length from 3.49 m to 2.76 m. Two
attempts that did not help are kept here: the closing notes' layer adjustments
(0.65, 0.5 and 0.15) with the old grid gave 20,490, and a flat 0.15 gave 16,521.
Keeping Metal5 straps between the rails stopped the grid builder (PDN-0179).

route-1
=======

The first routed layout met setup and hold and routed without violations, but
failed the clock check: 63 register clock pins had up to 192 ps of slew at the
typical corner, against 150 ps. The lane bands, which hold each lane level with
its output pins, also held the legaliser, which pushed cells of no group (the
lanes' leaf clock buffers) out of the band rows, up to 330 um from their flops.

route-2
=======

The lane bands are freed after global placement, before the resize and
legalisation steps. The core clock tree's skew fell from 348 to 133 ps, its
register clock-pin slew at the slow corner from 295 to 145 ps, and its wire
from 154 to 102 mm. The tree is clustered by eight within 60 um, with -max_skew
and -max_slew of 0.15 ns. The eight bank SRAM clock pins arrive 15 to 110 ps
before their capture flops at the slow corner.

The whole sign-off run signoff-1 on this layout passed every check but
``record``, which needs a recorded run. It gives these figures.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - slow
     - +1.047
     - +0.253
   * - func
     - typical
     - +2.767
     - +0.140
   * - func
     - fast
     - +3.569
     - +0.063
   * - shift
     - slow
     - +1.047
     - +0.253
   * - shift
     - typical
     - +3.976
     - +0.140
   * - shift
     - fast
     - +5.554
     - +0.070

.. code-block:: text

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for glv_datapath
    figures: power_mw=22.738 clock_skew_ns=0.173 clock_slew_ps=91.991 router_violations=0
             drc_violations=0 utilisation_pct=55.95 cell_area_um2=544465

The worst hold slack is into the bank SRAMs' address pins at the fast corner.
signoff-1 fed the grid over every TopMetal1 pin shape, which gave 0.06% of
drop. The feed points at the chip's assumed TopMetal2 straps came in the next
run.

signoff-2
=========

``make signoff SIGNOFF_FLAGS=--record`` on commit 9fa813d rebuilt nothing (every
stage's inputs were unchanged since route-2), ran the project's own checks and
the whole sign-off run, and wrote runs/signoff.csv. The layout is route-2's.
The static drop now comes from the 148 VDD and 146 VSS feed points where the
chip's assumed TopMetal2 straps cross the block's TopMetal1 straps.

.. code-block:: text

    PASS  slack        39 of 39 items passed, 129 s
    PASS  clocks       16 of 16 items passed, 202 s
    PASS  ir           2 of 2 items passed, 410 s
            note: static, with ideal supplies: VDD at the 148 points of power.sources;
                  VSS at the 146 points of power.sources
    PASS  mutants      2 of 2 items passed, 434 s
    PASS  lvs          11 of 11 items passed, 466 s
    PASS  drc          3 of 3 items passed, 1068 s
            note: density was not checked
    SIGNOFF PASS glv_datapath: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table:: Own checks in the same run
   :header-rows: 1

   * - check
     - result
   * - four-state reset check
     - pass, 264 cycles
   * - TopMetal2
     - no TopMetal2 shape in the GDS; the bad input fails on TM2.bR
   * - equivalence of the routed netlist
     - pass, scan enable held at 0
   * - scan shift
     - eight chains (6 x 589, 587, 83 flops) shifted without a mismatch; both
       broken netlists fail
   * - floorplan of the final layout
     - aspect, utilization, keep-out, pins, macros, layers and scan pass
   * - clock tree
     - core_clk skew 109 ps at typical (4,121 flops), insertion 0.92 ns mean;
       register clock-pin slew at most 92 ps against 150; fanout at most 8; the
       tree without a leaf buffer fails

Figures: static drop 0.059% (0.70 mV) at 22.7 mW, clock skew 173 ps and port
skew 111 ps by sign-off's measure, 34,950 placed cells at 55.95% utilization,
2.0 m of signal wire.

signoff-3
=========

A fresh clone of commit ac98da8, with an empty build folder and an empty home
folder, ran ``make ci`` (five goals passed, 4 minutes) and then ``make signoff``.
The flow rebuilt every stage from synthesis to the GDS and gave the same layout
as route-2. The whole sign-off run passed every check, ``record`` included (17
of 17 figures within 2% of runs/signoff.csv), and every own check passed.

.. code-block:: text

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS glv_datapath: 31 passed; not applicable: frozen, rebuilt, levels
    check_clock_tree: PASS

signoff-4
=========

``make signoff SIGNOFF_FLAGS=--record`` on the tree of commit 5548bb1, after the
specification's limits gained the outline as a goal and the constraints a clock
transition limit of 150 ps on both clocks (specification, section Clock tree).

Cause. On the layout of signoff-3, read on the sign-off parasitics at the slow
corner, 80 clock-network pins were over 150 ps, worst 209 ps. They lay behind
the drive-1 inverters that the tree builder had put after the register block's
clock gates, at a sixteen-fold buffer driven straight by the drive-1 formatter
tile gate, and on branches of up to 1 mm behind the gates. The tree is now
built from buffers of drive 4 to 16 only, and a repair after it sizes up clock
buffers whose loads see more than 120 ps at the slow corner and puts a drive-4
buffer beside each clock gate over that aim. A trial with drive 4 and 8 only
weakened the trunk (200 ps at its taps), and the flow's own long-wire repair
put drive-1 buffers into the branches (also 200 ps), so both were dropped.

Hold into the memories had 63 ps at the fast corner although the flow repairs
with 0.1 ns. The worst path, into a 512x32 macro's ``A_DIN``, was read on the
global-route estimate and on extraction scaled as sign-off does:

.. list-table::
   :header-rows: 1

   * - worst hold path into A_DIN[1], fast corner
     - global-route estimate
     - extracted
   * - last wire's capacitance
     - 116 fF
     - 70 fF
   * - launch clock at the flop's output
     - 0.790 ns
     - 0.728 ns
   * - data arrival
     - 1.080 ns
     - 0.965 ns
   * - capture clock at the macro
     - 0.624 ns
     - 0.596 ns
   * - macro hold requirement
     - 0.303 ns
     - 0.329 ns
   * - slack
     - +0.125 ns
     - +0.010 ns

The margin is lost to the estimate, not to detours: the data arrives earlier and
with a sharper edge, which raises the macro's own hold requirement. The new ECO
stage repairs on the extracted layout and routes the change incrementally.

.. code-block:: text

    before the ECO, on the routed layout
      setup wns, slow            1.102 ns
      hold wns, fast             0.010 ns
      hold, memory address       0.134 ns
      hold, memory data          0.010 ns at ...gen_half[1].gen_bank[0].u_bank.u_macro/A_DIN[1]
      hold, memory enable        0.084 ns at u_gain_memory.gen_macro[0].u_gain.u_macro/A_MEN
      clock transition, slow     0.129 ns worst, 0 pins over 0.150 ns
    after the ECO (508 hold buffers; detailed route 172 violations, then 0)
      setup wns, slow            1.103 ns
      hold wns, fast             0.144 ns
      hold, memory address       0.187 ns
      hold, memory data          0.178 ns
      hold, memory enable        0.166 ns

The gaps in the rows are now filled with the kit's decap cells before detailed
routing (66,910 in the final DEF). The cells were said to break Metal1 spacing
beside some cells; ``make decap-probe`` laid both decap cells beside every cell
of the library and the kit's DRC found no marker, so no failing case exists to
record. The whole layout routed and passed DRC with them.

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 138 s
    PASS  slack        39 of 39 items passed, 143 s
    PASS  clocks       16 of 16 items passed, 199 s
    PASS  lvs          11 of 11 items passed, 684 s
    PASS  ir           2 of 2 items passed, 949 s
    PASS  drc          3 of 3 items passed, 1609 s
            note: density was not checked
    SIGNOFF PASS glv_datapath: 30 passed; not applicable: frozen, rebuilt, levels, record
    check_clock_tree: PASS
    paths: PASS

.. list-table:: Against signoff-3
   :header-rows: 1

   * - figure
     - signoff-3
     - signoff-4
   * - setup slack, slow (sign-off)
     - +1.047 ns
     - +1.170 ns
   * - hold slack, fast (sign-off)
     - +0.063 ns
     - +0.137 ns
   * - worst hold at memory inputs, fast (path report)
     - +0.063 ns (A_DIN)
     - +0.156 ns (enables); address +0.187, data +0.191
   * - worst clock-network slew, slow
     - 209 ps, 80 pins over 150
     - 133 ps, none over
   * - core_clk skew at registers, slow / typical / fast
     - 173 / 109 / 70 ps
     - 176 / 125 / 90 ps
   * - core_clk mean insertion, slow
     - 1.481 ns
     - 1.517 ns
   * - cell area, without decap and fill
     - 544,465 um2
     - 558,387 um2
   * - power at the workload
     - 22.7 mW
     - 24.6 mW (clock 5.0 mW)
   * - static drop
     - 0.059%
     - 0.050% (0.61 mV)
   * - DRC run time
     - 1068 s
     - 1609 s

The power rose with the 508 hold buffers and the stronger tree (clock power
5.0 mW). The skew at the registers rose with the buffer-only tree; its cause
was not traced further, and sign-off's bound on the registers of port paths
holds (port skew 103 ps).

Worst paths (``make paths`` on the same parasitics, one session per mode and
check). In func at the slow corner the worst setup path is now a memory read,
period-bound: clock to ``A_DOUT[2]`` of bank 3 of half A into its bank capture,
+1.163 ns (6.764 ns access). The path report's own session reads 7 ps under
sign-off's +1.170 ns, which is the figure of record. The worst flop-to-flop
path is +1.177 ns, from a BLEND register to a lane's E5 product. In shift, and
on the layout of signoff-3 in both modes, the worst setup path is the register
crossing under its 8 ns maximum delay (``held_addr`` to ``read_hold``): +1.405
ns here, +1.047 ns on signoff-3, which is why that figure did not move with
the period. The worst hold path in both modes is a driver-bus output against
its 0 ns outside hold budget, +0.090 ns. On output ports the path report reads
0.05 to 0.12 ns less slack than sign-off's own timing (``drv_code[80]`` hold
+0.090 against +0.141 ns at the fast corner); both count the budget from the
mean clock arrival, and the cause of the difference was not traced. The table
keeps the smaller figures.

.. list-table:: Worst slack by path class, ns
   :header-rows: 1

   * - class
     - func setup, slow
     - func hold, fast
     - shift setup, slow
     - shift hold, fast
   * - raster in / out
     - +1.447 / +3.542
     - +0.180 / +0.280
     - +42.930 / +44.862
     - +0.180 / +0.280
   * - tick
     - +1.673
     - +0.201
     - +42.993
     - +0.201
   * - driver bus
     - +2.744
     - +0.090
     - +44.064
     - +0.090
   * - register port in / out
     - +9.079 / +10.334
     - +0.144 / +0.158
     - +39.079 / +40.334
     - +0.144 / +0.158
   * - test ports in / out
     - +5.250 / +4.424
     - +0.169 / +0.186
     - +38.306 / +37.480
     - +0.169 / +0.186
   * - core_clk register to register
     - +1.177
     - +0.137
     - +42.497
     - +0.137
   * - reg_clk register to register
     - +16.686
     - +0.176
     - +46.686
     - +0.176
   * - memory read
     - +1.163
     - +1.756
     - +42.483
     - +1.756
   * - memory address / data / enables / masks
     - +2.508 / +2.024 / +1.447 / +4.826
     - +0.187 / +0.191 / +0.156 / none
     - none
     - none
   * - crossing reg_clk to core_clk / back
     - +1.404 / +7.012
     - none (no hold check)
     - +1.405 / +7.012
     - none
   * - reset ports
     - +5.715
     - none
     - +2.647
     - none
   * - recovery and removal behind the synchronisers
     - +4.710
     - +0.185
     - none
     - none
   * - clock-gate enables
     - +1.673
     - +0.363
     - +2.481
     - +0.363

Not checked: metal density, dynamic drop, electromigration. The memory inputs have
no path in shift, where ``scan_en`` holds the memory enables off.

signoff-5
=========

A fresh clone of commit 68ccaa1, with an empty build folder and an empty home
folder, ran ``make signoff`` and then ``make views``. The flow rebuilt every
stage from synthesis through the ECO to the GDS and gave a final DEF identical
to signoff-4's. Every sign-off figure equals signoff-4's except the bench's
own run time. The whole run passed, ``record`` included, and so did every own
check and ``make views``.

release-1.0 (signoff-6)
=======================

Release 1.0 is commit 46f3cb7. A fresh clone of it, with an empty build folder
and an empty home folder, ran ``make signoff`` and then ``make views`` in 28
minutes on eight threads. The final DEF is again identical to signoff-4's, and
every sign-off figure equals signoff-4's except the bench's run time, so the
figures of signoff-4 in runs/signoff.csv, the README and the integration notes
stand for the release.

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 113 s
    PASS  slack        39 of 39 items passed, 116 s
    PASS  clocks       16 of 16 items passed, 183 s
    PASS  lvs          11 of 11 items passed, 748 s
    PASS  ir           2 of 2 items passed, 911 s
    PASS  drc          3 of 3 items passed, 1451 s
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS glv_datapath: 31 passed; not applicable: frozen, rebuilt, levels
    check_clock_tree: PASS
    paths: PASS

``make views`` then wrote and checked the hand-off views:

.. code-block:: text

    PASS  299 signal pins of the DEF in the LEF with their direction, layer and position
    PASS  supply VDD (POWER): 26 TopMetal1 shapes as in the DEF, covering its 26 TopMetal1 straps
    PASS  nothing of the abstract over the keep-out (1632.960 0.000 1935.360 302.400)
    PASS  the abstract check fails the LEF with drv_code[0] moved
    PASS  clock to output of func in ns: glv_datapath_func_slow.lib 0.712..3.392 glv_datapath_func_typ.lib 0.446..2.070 glv_datapath_func_fast.lib 0.299..1.327
    PASS  doc/pins.rst matches the pins of build/flow/final/glv_datapath.def

.. list-table:: Against signoff-3
   :header-rows: 1

   * - figure
     - signoff-3
     - release-1.0
   * - setup slack, slow
     - +1.047 ns (register crossing)
     - +1.170 ns (memory read)
   * - hold slack, fast
     - +0.063 ns
     - +0.137 ns
   * - worst clock-network slew, slow
     - 209 ps
     - 133 ps
   * - cell area without decap and fill
     - 544,465 um2
     - 558,387 um2
   * - decap cells
     - none
     - 66,910
   * - power at the workload
     - 22.7 mW
     - 24.6 mW
   * - static drop
     - 0.059%
     - 0.050%
   * - views
     - func only, nominal SPEF
     - func and shift at three corners, SPEF per corner, abstract checked

Not checked in this run: metal density, dynamic drop and electromigration.
Survivors 24, 95 and 102 of the mutant draw remain unproved.

paths-1
=======

The project's path report read 0.05 to 0.12 ns less slack than sign-off on the
output ports of run signoff-6 (driver-bus hold +0.090 against +0.141 ns at the
fast corner) and 7 ps less on the memory read. Both read the same SPEF, Liberty
files and constraints, with the same port loads, drivers, derates and
pessimism removal. The difference lies in the output delays, which the
constraints give against a register's clock pin. Sign-off takes that pin's
arrival on the side of the data path (late for setup, early for hold) and
removes no pessimism. The report's timer took the other side and removed the
common pessimism. On ``drv_code[80]`` at the fast corner sign-off captured at
0.609 ns (early) with no pessimism credit and read +0.141 ns, the report at
0.673 ns (late) with a 13 ps credit and read +0.090 ns.

The report now sets each such delay against the ideal edge, less the arrival
that sign-off takes at its pin, and times gate inputs that carry one signal one
by one, as sign-off does (that setting alone was worth up to 31 ps of hold at
single endpoints). On the release 1.0 layout every class is now within 1.1 ps
of sign-off, except the memory read and address setup classes, which read 7.8
and 2.3 ps less: the memories' Liberty measures slews at 30 and 70%, and the two
timers' delay calculators take that differently (at ``A_DOUT[2]`` the slew is
0.102 ns against sign-off's 0.085 ns). The report now follows sign-off's
convention, the less cautious of the two on output ports.

.. list-table:: Worst slack by class (ns), before, after and sign-off, release 1.0 layout
   :header-rows: 1

   * - class
     - func setup, slow
     - hold, fast
   * - driver bus
     - 2.744 / 2.863 / 2.863
     - 0.090 / 0.141 / 0.141
   * - raster out
     - 3.542 / 3.661 / 3.662
     - 0.280 / 0.332 / 0.332
   * - register out
     - 10.334 / 10.371 / 10.371
     - 0.158 / 0.164 / 0.164
   * - test out
     - 4.424 / 4.543 / 4.543
     - 0.186 / 0.237 / 0.237
   * - SRAM read
     - 1.163 / 1.163 / 1.170
     - 1.756 / 1.756 / 1.756
   * - SRAM address
     - 2.508 / 2.508 / 2.510
     - 0.187 / 0.188 / 0.188

extraction-1
============

Sign-off extracts with the platform's one nominal rule set and scales the
capacitance by 1.12 at the slow corner and 0.88 at the fast one. The kit also
carries min, nom and max rule sets made with open tools, which its own set-up
leaves out. ``make extraction-basis`` extracts a minimum-width wire 100 um long
between two neighbours at minimum spacing, on each routing layer, with each rule
set (aF/um, total capacitance):

.. list-table::
   :header-rows: 1

   * - layer
     - platform nominal
     - x0.88 / x1.12
     - kit min / nom / max
     - sidewall plate from the process data, min / typ / max
   * - Metal1
     - 266.8
     - 234.8 / 298.8
     - 807.8 / 906.4 / 1006.7
     - 136 / 171 / 207
   * - Metal2
     - 267.9
     - 235.8 / 300.0
     - 829.8 / 928.2 / 1026.3
     - 136 / 171 / 207
   * - Metal3
     - 267.1
     - 235.0 / 299.1
     - 782.1 / 901.1 / 998.3
     - 136 / 171 / 207
   * - Metal4
     - 267.4
     - 235.3 / 299.4
     - 857.4 / 957.2 / 1057.8
     - 136 / 171 / 207
   * - Metal5
     - 267.8
     - 235.7 / 299.9
     - 876.8 / 936.9 / 1034.5
     - 136 / 171 / 207
   * - TopMetal1
     - 190.2
     - 167.4 / 213.0
     - 314.9 / 351.2 / 382.7
     - 75 / 88 / 102

The SG13G2 Process Specification gives area capacitances and thicknesses
(sections 2.16 and 2.17) but no line-to-line figure, so the last column is the
plate bound 2 e t / s of the two sidewalls, with e taken from the area
capacitance and the isolator thickness. The platform's coupling to both
neighbours is 1.3 to 1.4 times that bound, about what fringe adds. The kit's
nominal coupling is 5.2 to 5.6 times it, which two parallel lines in that
dielectric cannot reach, and its min and max lie about 11% either side of its
nominal. The block's figures therefore rest on the platform's nominal rules.
Over the whole layout the kit's max rules give 918 pF of net capacitance
against 341 pF at sign-off's slow corner.

``make extraction-corners`` timed the release 1.0 layout on the kit's rules as
an analysis, one session a mode and corner:

.. list-table:: Release 1.0 layout (ns)
   :header-rows: 1

   * - parasitics
     - setup, slow
     - hold, fast
     - clock transition, slow
   * - sign-off SPEF
     - +1.163
     - +0.090
     - 0.133
   * - kit max (setup) and min (hold)
     - -6.062
     - +0.075
     - 0.259

On the kit's max rules the register crossing from ``held_addr[2]`` to
``read_hold[7]`` misses its 8 ns maximum delay by 6.062 ns (771 endpoints fail
in func), the worst core_clk path (``frame_age[0]`` to a lane's
``pattern_e4[0]``) by 5.559 ns, and the clock transition reaches 0.259 ns at
``clkbuf_2_4__f_gen_lane_3__u_lane__0001_/A``. The hold figures of this
analysis were taken before paths-1 and use the report timer's convention for
output delays, so they are compared with each other only. This stays listed as
an open risk.

dark-columns-1
==============

Release 1.1's ECO on the release 1.0 database, signed off with
signoff/glv_datapath_dark_columns.toml. The first whole run failed parasitics,
power and drop: the new registers had been created with bare bus brackets in
their names, where the database keeps flat names escaped (``dark_frames\[7\]``),
so the DEF named them differently from the netlist and the sign-off SPEF could
not be matched. They are escaped now. The same run had the new cells written
as FIXED, since they were locked for legalisation and not freed; they are
PLACED again. The run also showed that the repair padded 45 release 1.0
endpoints that meet hold narrowly; the repair now leaves every release 1.0 cell
and net alone and adds nothing. A later attempt of the clock-tree check failed
on a database that kept the repair's dont_touch marks; the script clears them,
which left the DEF and netlist unchanged.

.. code-block:: text

    cones: 33 new registers, 144 gates in their cones, 57 boundary nets
    tap: _1347_ hands the scan data of u_scheduler.frame_age\[5\]$_DFFE_PP0P_ to its tap
    RESET_B: 33 pins from net7719 (source _2539_/X) through 6 buffers
    SCE: 33 pins from net6620 (source rebuffer7994/Y) through 6 buffers
    clock: branch beside clkbuf_7_16__f_core_clk on clknet_6_6_0_core_clk (source port core_clk), 5 leaves of sg13g2_buf_4 with at most 7 registers each
    scan: 33 registers stitched ahead of u_gain_memory.macro_enable\[0\]$_DFF_PP0_, after u_gain_memory.macro_address\[0\]$_DFFE_PP_
    placement: 264 cells added, 0 release 1.0 cells moved or removed
    PASS  frozen       5 of 5 items passed, 172 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS glv_datapath_dark_columns: 30 passed; not applicable: rebuilt, levels, faults, record

The 264 cells are the 33 registers, 144 gates of their cones, 24 tap buffers,
32 and-or gates and 8 decode gates on the read path, 17 buffers for reset,
scan enable and fanout, and a branch and five leaf buffers of the clock. Sign-off
counts 264 cells added, none moved, removed or resized, and 437 nets rerouted.

.. list-table:: Before and after the ECO
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - decap_8 / decap_4 / fill_2 / fill_1
     - 60,994 / 5,916 / 7,321 / 7,960
     - 60,637 / 5,917 / 7,332 / 7,982
   * - crossing held_addr to read_hold (setup, slow, 8 ns maximum)
     - +1.404 ns
     - +1.226 ns
   * - tap drv_frame_start to the count (ECO session, slow / fast)
     - none
     - +4.938 / +0.488 ns
   * - driver-bus outputs (setup slow, hold fast)
     - +2.863 / +0.141 ns
     - +2.904 / +0.141 ns
   * - new registers' inputs (ECO session, hold, fast)
     - none
     - +0.163 ns
   * - setup / hold, sign-off
     - +1.170 / +0.137 ns
     - +1.170 / +0.134 ns
   * - core_clk skew at registers, slow (clock-tree check)
     - 176 ps
     - 201 ps
   * - power at the workload / static drop VDD
     - 24.60 mW / 0.050%
     - 24.83 mW / 0.042%
   * - longest scan chain
     - 589
     - 622

The crossing and driver-bus figures are the path report's on each sign-off
run's parasitics. The hold of +0.134 ns is a release 1.0 scan path
(``gen_lane[0].u_lane.high_e6[10]`` to ``u_gain_memory.gain[39]``), 3 ps below
its release 1.0 figure. The new leaves sit at the depth of their neighbours; the
skew grew with the leaves' later arrival, and the clock-tree check still
passes. Not checked: the bench's dark_saturation run is outside sign-off (make
dark-columns-saturation, which passed, and failed on the copy where DARK wraps).

release-1.1
===========

Release 1.1 is commit f576ea5. A fresh clone of it, with an empty build folder
and an empty home folder, ran ``make signoff`` and then ``make views`` in 72
minutes on eight threads. ``make signoff`` rebuilt release 1.0 from synthesis to
its GDS, signed it off with its own checks, then built the patched copy, its
synthesis, the ECO and release 1.1's GDS, and signed that off with its own
checks and DARK's saturation run. Release 1.0's final DEF is again identical to
signoff-4's, and release 1.1's to dark-columns-1's, so the figures of those runs
in runs/signoff.csv, the README and the integration notes stand for the
release. Both record checks passed.

.. code-block:: text

    SIGNOFF PASS glv_datapath: 31 passed; not applicable: frozen, rebuilt, levels
    check_clock_tree: PASS
    paths: PASS
    shift chain 2  length   622  bits compared  128  mismatches    0  PASS
    PASS  frozen       5 of 5 items passed, 158 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS glv_datapath_dark_columns: 31 passed; not applicable: rebuilt, levels, faults
    check_clock_tree: PASS
    paths: PASS
    pass  test=dark_saturation,seed=13  356.1 s
    PASS  the saturation run fails the copy where DARK wraps
    PASS  299 signal pins of the DEF in the LEF with their direction, layer and position
    PASS  doc/pins.rst matches the pins of build/eco/dark_columns/final/glv_datapath.def

The commits after f576ea5 add the unit proofs of the surviving mutants and
documents, and change nothing that ``make signoff`` or ``make views`` builds.

earlier-strips-1
================

Release 1.2's ECO on the release 1.1 database, signed off with
signoff/glv_datapath_earlier_strips.toml and recorded into runs/signoff.csv.
Before the layout, the register-by-register comparison of release 1.1's final
netlist with the resynthesised release 1.2 netlist gave the 14 expected
registers and no others, the nets of the full-match terms were found by
simulation in release 1.1's netlist, and the edit on a copy of that netlist was
proved equal to the release 1.2 RTL (25 s) and register by register to its
netlist. On release 1.1's RTL the bench's enable run fails at the new case, and
the frame-halves unit proof without its assumption fails at step 6 (make
earlier-strips-bench-before, make earlier-strips-units).

.. code-block:: text

    PASS  change set: the 14 registers of eco/earlier_strips/changed_registers.txt and no others
    FAIL  change set: u_scheduler.gen_half[0].state[1] changes, which the plan does not expect
    terms: full_match[0] on net _1599_ (true), driven by _2419_/Y (sg13g2_nor2_1), 2 loads: _2420_/A, _2424_/B_N
    terms: full_match[1] on net _1596_ (true), driven by _2416_/Y (sg13g2_nor2_1), 3 loads: _2417_/A, _2563_/B_N, u_scheduler._0848_/B
    equivalence: PASS, build/eco/earlier_strips/edit/glv_datapath.v equals the RTL with scan_en held at 0
    changed_points: 0 differing compare points in .../edit/paired.txt
    ERROR at 209162.0 ns, core cycle 24097: frame 25 (strip -1 column 0): pixel 0 code 98, expected 0
    ERROR at 209284.1 ns, core cycle 24111: STATUS 000, the test expects 001
    unit_proof: PASS frame_halves proved
    unit_proof: PASS frame_halves fails as it must (release 1.1's RTL)
    placement: 3 cells added, 0 release 1.1 cells removed as listed, 0 others moved or removed
    PASS  frozen       5 of 5 items passed, 189 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 71 s
    SIGNOFF PASS glv_datapath_earlier_strips: 31 passed; not applicable: rebuilt, levels, record

The three cells are one ``sg13g2_nor2b_1`` for ``load & ~load_previous`` and
one for each half's mask, placed between the load registers and the term
drivers (585.8 to 605.0, 867.5 to 875.1 um). Sign-off counts 3 cells added,
none moved, removed or resized, and 7 nets rerouted: the three new nets, the
two term nets and the two load registers' outputs. The repair added nothing.
The fault load_rise_unmasked reverted the mask in a copy and the bench failed
on it. Coverage stayed at 100% of lines and branches and the mutants at 28 of
30 and 18 of 20, with the same four survivors as release 1.1.

.. list-table:: Before and after the ECO
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - registers to the frame decision (ECO session, setup slow / hold fast)
     - +2.616 / +0.232 ns
     - +2.616 / +0.232 ns
   * - ``drum_tick`` to the frame decision (ECO session, setup / hold)
     - +2.523 / +0.283 ns
     - +2.526 / +0.282 ns
   * - through full_match of half A / half B (ECO session, setup)
     - +3.140 / +3.348 ns
     - +3.001 / +3.193 ns
   * - driver-bus outputs (path report, setup slow / hold fast)
     - +2.904 / +0.141 ns
     - +2.904 / +0.141 ns
   * - register crossing held_addr to read_hold (path report)
     - +1.226 ns
     - +1.226 ns
   * - setup / hold, sign-off
     - +1.170 / +0.134 ns
     - +1.170 / +0.134 ns
   * - decap_8 / decap_4 / fill_2 / fill_1
     - 60,637 / 5,917 / 7,332 / 7,982
     - 60,635 / 5,917 / 7,332 / 7,981
   * - power at the workload / static drop VDD
     - 24.83 mW / 0.042%
     - 24.83 mW / 0.042%
   * - core_clk skew at registers, slow (clock-tree check)
     - 201 ps
     - 201 ps

The mask costs the paths through the terms about 0.14 ns and is not on the
worst path to any of the 14 registers, which is unchanged. The tick's input
path gained no gate (+2.523 to +2.526 ns, a change of wiring only). The worst
hold of +0.134 ns is release 1.1's scan path. Not checked: a bad FULL half or a
single FULL half at the LOAD rise in the bench (with one half FULL the cycle is
not visible at ``rs_ready``); the unit proof covers both.

earlier-strips-trial-1
======================

The fallback that the plan names for the case where the term nets cannot be
found: make earlier-strips-trial-cones copies the 14 registers' data cones from
the resynthesised release 1.2 netlist onto the release 1.1 database, outside
the release. It took 323 gates, reached 160 release 1.1 signals (26 of them
through new buffers, the rest at registers with a spare load) and removed the
81 release 1.1 cells of the old cones that were left without loads, known
before the run. Its netlist was proved equal to the release 1.2 RTL. It met
timing in the ECO session, but with far less margin than the mask, and put
``drum_tick`` on every copied cone:

.. code-block:: text

    cones: 323 gates copied for 14 registers, 26 taps
    removed: 81 release 1.1 cells left without loads
    final: 349 cells added, decap and fill aside, 81 removed as listed, 0 release 1.1 cells moved or removed otherwise
    release 1.2, extracted
      setup wns, slow                        0.612 ns
      drum_tick to the frame decision      2.324 ns setup, 0.297 ns hold
    equivalence: PASS, build/eco/earlier_strips/trial_cones/eco/glv_datapath.v equals the RTL with scan_en held at 0

The worst path runs from ``tick_count[6]`` through the 26-bit strip-count
compare of the gone rule, a chain of ``a221oi`` gates that the copy spreads
over the placement, into the UNDERRUN bit (+0.612 ns against +1.103 ns before).
The tick's paths have 0.2 ns less slack than with the mask (+2.324 against
+2.526 ns). The trial was not signed off.

spare-cells-1
=============

Release 1.3's ECO on the release 1.2 database, signed off with
signoff/glv_datapath_spare_cells.toml and recorded into runs/signoff.csv. The
cluster points came from release 1.2's DEF: 12 x 8 tiles of 160.00 x 149.31 um,
52 tile centres off the macros, blockages and channels, and 8 points on each
bank channel's centre line, 68 in all, with an offset cap of 45 um.

.. code-block:: text

    grid: pitch 160.0 x 149.31 um over 12 x 8 tiles, cap 45.0 um, 68 cluster points (16 on channel rows)
    register port flops centre at 1057.6 1073.7 um; reg_clk spare in spare_c01, 63.6 um away
    placement: largest offset from a point 29.8 um (spare_c11_flop), cap 45.0 um
    clock core_clk: 58 ungated branch nets
    repair: added sg13g2_dlygate4sd3_1 21 sg13g2_dlygate4sd2_1 9 sg13g2_buf_1 30 sg13g2_dlygate4sd1_1 2
    final: 1391 cells added, decap and fill aside, 0 start cells moved or removed
    check_spares: PASS  68 complete clusters, offsets within 45 um, every functional cell within 200 um
    coverage: 35697 functional cells, worst 173.22 um, gen_lane[9].u_lane._1587_ to spare_c32
    FAIL  cluster spare_c30 missing: none of its 19 instances is in the DEF
    FAIL  17 functional cells farther than 200 um from a cluster with every spare
    PASS  the spare check fails the layout without spare_c30
    PASS  frozen       5 of 5 items passed, 173 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS glv_datapath_spare_cells: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO added 1,391 cells: per cluster two ``inv_1``, two ``nor2_1``, two
``nand2_1``, one each of ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``,
``buf_1`` and ``sdfrbpq_1``, three ``tielo``, one ``tiehi``, a ``buf_4`` clock
leaf and two ``buf_1`` scan buffers (1,292 for 68 clusters, and 4 for the
``reg_clk`` flop of ``spare_c01``), 25 ``buf_8`` branch buffers with 8 ``buf_8``
repeaters, and 62 hold-repair cells on the scan hops (30 ``buf_1`` and 32 delay
cells, 3 of them by resizing a hop buffer). Sign-off counts none moved, removed
or resized, and 1,008 nets rerouted: the new nets and the release 1.2 nets that
gained a tap or lost a scan load. The worst functional cell is 173 um from a
complete cluster. Without cluster spare_c30 the check fails, with 17 cells out
of reach.

.. list-table:: Before and after the ECO
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup / hold, sign-off
     - +1.170 / +0.134 ns
     - +1.140 / +0.133 ns
   * - setup / hold, ECO session (scaled nominal extraction)
     - +1.103 / +0.144 ns
     - +1.066 / +0.144 ns
   * - scan hops into and out of the spares, hold (ECO session)
     - none
     - +0.155 ns (-0.042 ns before repair)
   * - scan chains 0 to 7
     - 589, 589, 622, 589, 589, 589, 587, 83
     - 603, 599, 622, 597, 605, 597, 599, 84
   * - core_clk at functional registers, slow: min / mean / max, skew (clock-tree check)
     - 1.415 / 1.518 / 1.615 ns, 201 ps
     - 1.419 / 1.524 / 1.633 ns, 214 ps
   * - core_clk at the 68 spare flops, slow (clock-tree check)
     - none
     - 1.124 / 1.444 / 1.732 ns
   * - reg_clk skew at registers, slow (clock-tree check)
     - 7 ps
     - 13 ps at functional registers, spare flop at 479 ps against 364 to 377
   * - clock transition, worst at the slow corner (clock-tree check)
     - 133 ps
     - 133 ps, the same pin; the worst new pin 122 ps (ECO session)
   * - clock power, slow corner, default activity (ECO session)
     - 2.480 mW
     - 3.220 mW
   * - power at the workload, typical (sign-off): total / clock tree / registers
     - 24.83 / 5.109 / 10.245 mW
     - 26.09 / 6.023 / 10.586 mW
   * - static drop VDD / VSS
     - 0.042% / 0.037%
     - 0.043% / 0.035%
   * - cell area without decap and fill
     - 562,861 um2
     - 579,381 um2

Setup lost 30 ps. The worst path is the same blend-to-lane path as in release
1.2, whose launch register sits under a branch net that gained a tap, so its
clock arrives later. The spare flops' clock spreads wider than the functional
registers', because the lanes' clocks are all gated and the nearest ungated
branch net with room can be several hundred microns away; eight repeaters keep
those branches under the transition limit. A first run that took only the
nets driving leaf buffers as branch nets, each branch within 200 um, put 34
branches and 35 repeaters in, reached 2.244 ns at a spare flop and cost 1.76 mW
at the workload; the branch nets were widened to every ungated net five buffers
or more below the port and the branch reach to 350 um before this run.
Not checked: the spares' use by a change other than the trial's.

spare-trial-1
=============

The trial of a metal-only change, outside the release (``make spare-trial``),
signed off with signoff/glv_datapath_spare_trial.toml and recorded into
runs/signoff.csv. The spare script added the same 68 clusters to release 1.1's
routed layout (``make spare-cells-trial-base``, 1,425 cells, on six threads).
The route-only script then made release 1.2's load-rise mask there from cluster
spare_c18, on the channel row nearest the load registers and the term drivers
(45.6 um from their centre): the 2:1 multiplexer gives ``load & ~load_previous``
with its select on the spare flop, each half's term goes through an inverter
and a NOR2 with the load rise to the term's former loads, and the spare flop
becomes a copy of ``load_previous`` with ``D`` and ``RESET_B`` moved to its data
and reset nets. Its clock stayed on its own leaf, nine buffers from the port as
``load_previous``'s is, and its place on chain 1 stayed.

.. code-block:: text

    cluster: spare_c18 (channel point at 599.1 905.3 um), 45.6 um from the centroid at 594.1 864.7 um (Manhattan)
    clock: u_scheduler.load_previous$_DFF_PP0_ on core_clk through 9 buffers, spare_c18_flop through 9, none gated
    instances after the edit: 118029, none added, removed, moved, flipped or resized
    touched nets: 14, 9 of them had wires
    antennas: 0 violations left
    other nets with changed wires: 0 of 36748
    changed_layers: 14 nets differ; layers of their routing: Metal1 (14 nets), Metal2 (14 nets), Metal3 (14 nets), Metal4 (7 nets), Metal5 (1 nets), via Via1_XY (10 nets), via Via1_YY (14 nets), via Via2_YX (14 nets), via Via3_XY (7 nets), via Via4_YX (1 nets)
    check_scan: PASS  8 chains
    stop: 1 instances added, removed, moved, flipped, resized or set otherwise after the edit
    PASS  the route-only script refuses a change that adds a cell
    PASS  frozen       5 of 5 items passed, 193 s
    PASS  equiv        6 of 6 items passed, 831 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS glv_datapath_spare_trial: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off kept the base layers, ports, pins, pin order and outline of the spare
layout, counted no cell added, moved, removed or resized and 14 nets rerouted,
and proved the netlist equal to the resynthesised release 1.2 netlist. The
changed wiring lies on Metal1 to Metal5 and Via1 to Via4; TopMetal1 and the
base layers are untouched. No other net's wires moved. The emptied tie-high
cell keeps its net without loads, so no cell is left unconnected.

.. list-table:: Rewired paths, route-only script's extraction (setup slow / hold fast, ns)
   :header-rows: 1

   * - path
     - before
     - after
   * - worst of the design
     - +1.067 / +0.121
     - +1.067 / +0.121
   * - ``load`` to the multiplexer
     - none
     - +5.026 / +0.595
   * - copy of ``load_previous`` to the multiplexer's select
     - none
     - +5.194 / +0.501
   * - data of ``load_previous``
     - +6.713 / +0.483
     - +6.546 / +0.525
   * - data of the copy
     - none
     - +6.501 / +0.533
   * - reset of the copy (recovery / removal)
     - none
     - +2.391 / +0.751
   * - through the mask of half A / half B
     - +3.148 / +3.336 at the term drivers
     - +2.880 / +3.008

The mask from spare cells costs the term paths about 0.3 ns, against 0.14 ns for
release 1.2's three dedicated gates, and stays off the worst path. The
trial's sign-off figures (setup +1.141 ns, hold +0.133 ns, 26.09 mW) are those
of a layout with release 1.2's function and the spares, close to release 1.3's.
Not checked: a change that needs a new clock or reset tap with no free load
nearby, which the route-only script leaves to the change script.

release-1.2
===========

Release 1.2 is commit cb44a47. A fresh clone of it, with an empty build folder
and an empty home folder, ran ``make signoff`` and then ``make views`` in 111
minutes on eight threads. ``make signoff`` rebuilt release 1.0 from synthesis to
its GDS and signed it off with its own checks, then release 1.1 as in run
release-1.1, then built release 1.2's patched copy and its synthesis, confirmed
the change set, made and proved the netlist edit, ran the ECO on release 1.1's
layout and release 1.2's GDS, the unit proofs, and signed it off with its own
checks. The final DEFs of releases 1.0, 1.1 and 1.2 are identical to those of
runs signoff-4, dark-columns-1 and earlier-strips-1, so the figures of those
runs in runs/signoff.csv, the README and the integration notes stand for the
release. All three record checks passed.

.. code-block:: text

    SIGNOFF PASS glv_datapath: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS glv_datapath_dark_columns: 31 passed; not applicable: rebuilt, levels, faults
    PASS  the saturation run fails the copy where DARK wraps
    PASS  change set: the 14 registers of eco/earlier_strips/changed_registers.txt and no others
    PASS  the edited netlist equals the release 1.2 RTL and its netlist, which release 1.1's differs from at 14 registers
    unit_proof: PASS frame_halves proved
    unit_proof: PASS frame_halves fails as it must (release 1.1's RTL)
    check_scan: PASS  8 chains
    PASS  frozen       5 of 5 items passed, 167 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 61 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS glv_datapath_earlier_strips: 32 passed; not applicable: rebuilt, levels
    check_clock_tree: PASS
    paths: PASS
    PASS  299 signal pins of the DEF in the LEF with their direction, layer and position
    PASS  doc/pins.rst matches the pins of build/eco/earlier_strips/final/glv_datapath.def

``make earlier-strips-bench-before`` and ``make earlier-strips-trial-cones`` are
outside ``make signoff`` and did not run here; their results are those of runs
earlier-strips-1 and earlier-strips-trial-1. The commit after cb44a47 adds the
reference model's tests to CI and changes nothing that ``make signoff`` or
``make views`` builds.
