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
