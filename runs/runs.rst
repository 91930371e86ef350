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
