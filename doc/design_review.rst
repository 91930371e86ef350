=============
Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, clock and power plans, and the design's
own hazards. A second review of the plan added cases S1 to S5. Each row gives the
failing case, its severity, the fix now in the specification (or the reason for
none) and the test or run that covers it. Bench runs are named by their
plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A toggle handshake under a reset of one domain: a core reset alone clears
       the acknowledge toggle, the register side sees a phantom acknowledge and
       the core performs the held write again (ENABLE re-enables itself).
     - serious
     - Four-phase level handshake, request and acknowledge return to 0 (their
       reset value). The register side raises a request only while its
       synchronised acknowledge is low, the core answers only out of reset.
       Minimum reset lengths cover the other side's synchroniser.
     - register crossing model; bench runs core_reset, reg_reset and both_resets
   * - R2
     - A skipped swap or a discarded strip shifted every later strip by a
       period.
     - serious
     - Strips numbered in arrival order, bad ones included. Period P shows strip
       P. Every accepted tick applies the first matching rule, and a missed swap
       is retried at every later accepted tick. A strip ends at its 2,048th word
       or ``rs_last``.
     - strip ownership model; bench runs framing and early
   * - R3
     - An early tick at column 0 swapped halves and handed a half still being
       read to the formatter.
     - serious
     - An early tick never changes a half. The 80-cycle threshold exceeds the
       64 cycles in which a frame reads its half.
     - strip ownership model; bench run early (tick at column 0)
   * - R4
     - LANES below 16 broke the latency and the early-tick bound.
     - serious
     - The data path is 16 wide because the memories deliver 16 pixels and 16
       gains a cycle. LANES is 16, decided from the trial synthesis counts.
     - trial synthesis count by unit (specification, section Trial synthesis)
   * - R5
     - TopMetal1 straps at any pitch under 312 um crossed the south-east
       keep-out and lay over the process monitor.
     - serious
     - Rows cut and every layer blocked over the keep-out before the grid is
       built. Rails and straps end at its edges.
     - floorplan check in CI (keep-out empty on every layer)
   * - R6
     - The latency was counted from an internal edge. At the ports it was 10,
       the limit.
     - minor
     - L is defined port to port. ``drum_tick`` drives the decision directly,
       giving L = 9.
     - latency assertion and check on every frame of every bench run
   * - R7
     - Table accesses starved at tick spacings of 64 to 73 cycles.
     - minor
     - A tick under 80 cycles after the last accepted one is early, which leaves
       at least seven free cycles after each frame.
     - bench run tables (ticks 80 cycles apart)
   * - R8
     - A multi-word table update cannot be atomic to frames.
     - minor
     - The guarantee is per word. A consistent multi-word update is made with
       ENABLE low (interface, section Where requests meet).
     - bench run tables
   * - R9
     - With no flush on ENABLE, a new job showed the old job's strips.
     - minor
     - A falling ENABLE returns every full or shown half after the frame in
       flight and clears LOAD.
     - bench run enable
   * - R10
     - A late strip made the next strip underrun too, at half a word a cycle.
     - minor
     - The tile alternates its shift direction and accepts a word every cycle.
     - bench run underrun
   * - R11
     - The east pin span is about 700 um, not 900.
     - minor
     - Driver pins lie between the keep-out and the gain pair's halo, about
       4.3 um apart.
     - floorplan check in CI (pin sides)
   * - R12
     - The gain macros' 18.9 um VDDARRAY! band can miss every core-wide Metal5
       strap.
     - minor
     - A Metal5 macro grid for each macro, placed from its own supply bands.
     - sign-off grid and macros checks
   * - S1
     - Raster words left over from the old exposure loaded as strips 0 and 1 of
       the next one after ENABLE fell, because the formatter fills while ENABLE
       is low. A core reset mid-strip did the same with the rest of the strip.
     - serious
     - LOAD control bit, cleared by a core reset, a falling ENABLE or a write.
       While it is low, raster words are accepted and discarded. Software sets
       it after the old transfer has ended.
     - strip ownership model; bench run enable (stale words discarded)
   * - S2
     - A bad strip's half was returned only at the next period, so the next good
       strip could not load and its first columns went dark with UNDERRUN.
     - serious
     - A bad strip's half returns at the first accepted tick of its period. The
       rest of that period is dark by the rule for an ended strip, without
       UNDERRUN.
     - strip ownership model; bench run framing
   * - S3
     - The first swap returned the other half, which held the preloaded strip 1,
       so period 1 was dark.
     - serious
     - An accepted tick returns only halves whose strip is older than P. A
       preloaded later strip stays full until its period.
     - strip ownership model; bench runs workload, underrun and early (strip 1 preloaded and shown in period 1)
   * - S4
     - A reset of the register side alone cleared the held address, data and
       write flag while the core still saw the request, so the core could
       perform a mix (a control write with gain data).
     - serious
     - The held payload and the core's read data are flops without reset,
       loaded only when a request or acknowledge is raised. The toggle wording
       is gone.
     - register crossing model; bench runs reg_reset and both_resets
   * - S5
     - A partly filled old strip matched the rule for an older strip, which set
       no UNDERRUN and returned a half still being filled, so every later strip
       was numbered one too high.
     - serious
     - Only full or shown halves are returned as older than P. A filling strip
       falls to the last rule and sets UNDERRUN.
     - strip ownership model; bench run underrun (strip stalled after 700 words)
   * - P1
     - Found by the strip ownership model: ENABLE falls and rises again while a
       frame is in flight, and the next tick, taken as the first of the new
       exposure, put a second frame on the driver bus and read the old half.
     - serious
     - A tick less than 80 cycles after the last accepted tick is early across
       ENABLE changes too.
     - strip ownership model (case first_tick_during_frame); bench run enable
   * - P2
     - Found by the strip ownership model: LOAD cleared and set again kept the
       full halves, whose strip 0 of the old load was then shown as the new
       strip 0.
     - serious
     - A rising LOAD returns every full half.
     - strip ownership model (case load_rise_keeps_full_halves); bench run enable
   * - P3
     - Found by the strip ownership model: LOAD set while ENABLE stays high
       restarted the strip count below P, so every later period went dark.
     - minor
     - Such a write leaves LOAD unchanged.
     - strip ownership model (case load_rise_with_enable_high); bench run enable
   * - P4
     - Found by the register crossing model: the register side raised the
       answered request again in the ``reg_ack`` cycle, after a core reset had
       lowered the acknowledge, and the repeat's acknowledge answered the next
       request.
     - serious
     - A request is raised only while the synchronised acknowledge and
       ``reg_ack`` are both low.
     - register crossing model (case raise_in_acknowledge_cycle); bench runs core_reset and both_resets
   * - P5
     - Found by the register crossing model: a core reset after the access
       could still give ``reg_ack`` without a second access, against the
       specification's "performed once after reset".
     - minor
     - The specification gives both outcomes, and the interface lists them.
     - register crossing model (case core_reset_after_access); bench run core_reset
   * - L1
     - Found at the first placement: the plan's Metal5 straps across the core
       each lay along a Metal1 rail, so the grid builder put a via stack down
       the whole strap, a wall every 37.8 um for vertical Metal2 and Metal4
       routes. TopMetal1 reached 94% and the global route was 20,230 tracks over
       capacity.
     - serious
     - No Metal5 straps in the core. The rails join the TopMetal1 straps
       directly, and Metal5 carries only the macro grids.
     - runs place-2 and signoff-2 (overflow 4 at placement, router clean, drop
       0.059%)
   * - L2
     - Found at the first routed layout: the lane bands held the legaliser,
       which pushed the lanes' leaf clock buffers up to 330 um from their flops,
       and 63 clock pins broke the 150 ps slew limit.
     - minor
     - The bands hold only through global placement.
     - runs route-2 and signoff-2 (worst clock-pin slew 92 ps)
   * - L3
     - Found by the clock-tree check on the sign-off parasitics of signoff-3:
       with the clock transition held at every corner, 80 clock-network pins
       were over 150 ps at the slow corner, worst 209 ps, behind drive-1
       inverters and sixteen-fold buffers driven by the drive-1 clock gates.
     - serious
     - A tree of buffers of drive 4 to 16 only, with a slew repair after it
       (specification, section Clock tree).
     - run signoff-4 (worst 133 ps at the slow corner)
   * - L4
     - Found at the fast corner of signoff-3: hold into the memories had 63 ps
       although the flow repairs with 0.1 ns, because the global-route
       estimate gave the long wires into the macros more capacitance than
       extraction finds.
     - minor
     - A post-route ECO repairs hold on the extracted layout (specification,
       section Post-route ECO).
     - run signoff-4 (worst at a memory input 156 ps)
   * - L5
     - Found by the path report: the worst setup slack of signoff-3, +1.047 ns
       in both modes, was the register crossing under its 8 ns maximum delay,
       not a path of the core period.
     - minor
     - None. The report now names the class that sets each worst slack.
     - run signoff-4 (func set by a memory read, +1.170 ns; crossing +1.405 ns)

Release 1.1
===========

The plan for the dark-column count (specification, sections Dark-column count
and Release 1.1 ECO) was reviewed in the same way before the ECO script was
written (E1 to E6). The RTL patch and the ECO approach were then reviewed by
one reviewer who had no part in them, working cases through the release 1.0
netlist and layout and the resynthesised patched netlist (D1 to D10). Run
dark-columns-1 is the ECO's first whole sign-off run. U1 was found later by the
unit proofs of the surviving mutants.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The count ORed at read_hold's data pin, whose hold multiplexer feeds
       back its own output: after a read of 0x0007 the address stays 0x002, the
       count steps to 0x0008 and read_hold becomes 0x000F, a value the count
       never held.
     - serious
     - The count is ORed into ``access_rdata`` ahead of the hold multiplexer.
       In the layout, where synthesis merged that multiplexer, the added term
       is gated by the finished access (specification, section Release 1.1
       ECO).
     - bench run dark_columns (reads while the count steps); equiv and rtl in
       dark-columns-1
   * - E2
     - Early ticks not counted: a tick at 70 cycles advances T, its column gets
       no frame, and a dark-frame count reads 0.
     - serious
     - A second field, EARLY, from a register on the early-tick strobe, with
       its own incrementer.
     - bench runs dark_columns and early_saturation
   * - E3
     - The 33 new flops on the nearest clock leaf: 24 or more sinks against
       the fanout limit of 8, and leaves near the control registers sit behind
       table-write clock gates.
     - serious
     - A new branch buffer on the nearest ungated core_clk branch with five
       new leaves of at most seven registers.
     - electrical and clocks in dark-columns-1; clock-tree check on its
       parasitics
   * - E4
     - Decap and filler named as frozen exceptions, which the placement
       comparison leaves out, so the exception matches nothing.
     - minor
     - No exception. The run record gives decap and filler counts before and
       after.
     - frozen in dark-columns-1
   * - E5
     - Legalisation with every cell free lets a new cell push a release 1.0
       neighbour.
     - serious
     - Every release 1.0 cell is locked while new cells are legalised, and the
       script stops if one moved.
     - frozen in dark-columns-1 (cells_moved 0)
   * - E6
     - The 0x002 decode lengthens the crossing from held_addr to read_hold
       (+1.404 ns under its 8 ns maximum delay), and the tap from
       ``drv_frame_start`` may cross the block.
     - minor
     - One and-or gate added on the read path, taps buffered beside their
       drivers. The flop sits at (922.6, 911.0) um beside the scheduler, not at
       the east edge, so the tap runs about 200 um.
     - ECO report in dark-columns-1 (crossing, tap and driver-bus slack before
       and after)
   * - D1
     - The clear, written as ``register_write & dark_select``, pulled the table
       wait into the copied cone (``drum_tick``, ``window``, ``frame_age``),
       with a path from the tick port that can never occur, and five release
       1.0 nets (``window``, four ``held_addr`` bits) went over eight loads.
     - serious
     - The clear is written as ``access_valid & access_we & ~gain_busy &
       dark_select``, the same function for address 0x002, which never waits.
       Every release 1.0 signal reaches the new cells through one tap buffer,
       and ``window``, at eight loads, hands its scan successor's scan data
       pin to the tap.
     - ECO script (stops on a release 1.0 net over eight loads); electrical in
       dark-columns-1
   * - D2
     - Nearby reset nets include the raw ``core_rst_n`` and nets ahead of the
       test-mode multiplexer; a new flop reset from the synchroniser's output
       would be cleared by shifting a 0 through it.
     - serious
     - The reset source must trace through buffers to the same multiplexer
       output as ``drv_frame_start``'s reset.
     - ECO report (source named); scan shift simulation on the ECO netlist
   * - D3
     - No ungated branch net near the new flops had room for five more leaves.
     - minor
     - One new branch buffer on a net with a spare load, driving the five new
       leaves.
     - electrical and clocks in dark-columns-1
   * - D4
     - The nearest chain grows from 589 to 622, unlike the others.
     - minor
     - Kept, as the plan asks: the new flops join one chain. The integration
       notes give every chain's length.
     - scan shift simulation on the ECO netlist
   * - D5
     - The patch had no bench or model part, so the release 1.0 bench read
       0x002 as unmapped and passed.
     - serious
     - Bench and model patches with runs dark_columns and early_saturation,
       and a read of the count at the end of every run.
     - bench, coverage and mutants in dark-columns-1
   * - D6
     - DARK saturation needs 5.2 million cycles, beyond the sign-off runs'
       budget.
     - minor
     - The run dark_saturation, by ``make dark-columns-saturation``, which
       fails on a copy where DARK wraps.
     - ``make dark-columns-saturation``
   * - D7
     - The frozen start is a file that make rebuilds, not a fixed copy.
     - minor
     - The ECO checks the start DEF's checksum against release 1.0's before it
       runs. Make rebuilds release 1.0 exactly.
     - ECO make stage
   * - D8
     - The plan's 1 mm tap from ``drv_frame_start`` is wrong: the flop is
       beside the scheduler and its 1 mm wire runs to the output buffer.
     - minor
     - The tap is taken at the flop's output.
     - ECO report (tap slack)
   * - D9
     - The plan says the count never joins at read_hold's data pin, which the
       ECO does.
     - minor
     - The specification says why the gated term is the same function.
     - equiv in dark-columns-1
   * - D10
     - The specification did not say that dark frames before a plate's first
       strip count, nor when within a transfer a read samples the count.
     - minor
     - Both stated (specification, section Dark-column count; interface).
     - bench run dark_columns
   * - U1
     - Found by the unit proofs of the surviving mutants: one CONTROL write
       raising ENABLE and LOAD together while halves of an earlier load are
       FULL, and a tick in the next cycle. The tick shows the FULL half of
       strip 0 while the rising LOAD returns it at the same edge, so the
       formatter can refill it while the frame reads it, against the
       specification's "returned unshown".
     - minor
     - Open in releases 1.0 and 1.1, whose RTL is frozen (erratum in the
       specification, section Bank reads, and the interface; the programming
       sequence sets LOAD before ENABLE). Closed in release 1.2: the LOAD rise
       takes effect first, so no FULL half matches a tick in that cycle
       (section Release 1.2 ECO).
     - release 1.2: bench run enable (fails on release 1.1's RTL, ``make
       earlier-strips-bench-before``), fault load_rise_unmasked, unit proof
       frame_halves without its assumption (``make earlier-strips-units``)

Release 1.2
===========

The plan to close U1 (specification, section Release 1.2 ECO) was reviewed
before the ECO was built (G1 to G4). The RTL patch, the netlist edit and the
ECO approach were then reviewed by one reviewer who had no part in them, before
the ECO script ran on the release 1.1 database (H1 to H3). That reviewer worked
a SHOWN half at the LOAD rise, bad and good FULL halves, halves A and B, LOAD
rising without ENABLE, a pending flush, resets and scan mode through the mask,
found each as the specification states, and found the ports' test to fail with
the mask reverted.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan checked the bank-read and bank-enable rules in every bench run
       at the memory wrappers' pins. The sign-off bench may only drive and
       sample the ports, the flat netlist has no wrapper names, and the bench
       has its twelve runs already.
     - serious
     - The bank rules stay with the unit proofs, which also answer mutants 95
       and 102. The frame-halves proof runs without its assumption on release
       1.2, and the port case joins an existing run.
     - ``make earlier-strips-units`` (frame_halves, column_reader_reads and
       its mutant 95); bench run enable
   * - G2
     - The plan anchored the ECO on the half-state registers. The mask
       changes the next state of 14 other registers and of no half-state
       register, and a mask on the FULL decode that also selects the half
       state's own FULL arm would leave an earlier strip 0 FULL for a whole
       period. Copying the 14 cones would put ``drum_tick`` on every copy.
     - serious
     - The 14 registers are the expected change set, checked register by
       register before any layout. The edit is made and proved first on a
       copy of release 1.1's netlist, at the nets that carry the full-match
       terms. The ECO script stops if it cannot find them. The cone-copy
       fallback, tried outside the release, reports its tick paths.
     - ``make earlier-strips-changes`` and ``make earlier-strips-edit``; equiv
       in the release 1.2 sign-off run
   * - G3
     - The bench's reference applied a CONTROL write at the acknowledge,
       several cycles after the core performs it, so the fixed RTL would fail
       the bench, and with that mended a pass would not show that the tick
       came in the LOAD-rise cycle.
     - serious
     - The reference applies the write in the cycle in which ``rs_ready``
       falls, the tick is held until that cycle, and the latency check and
       DARK show that it was accepted there. A sign-off fault reverts the mask
       and must fail the bench.
     - bench run enable; fault load_rise_unmasked
   * - G4
     - Keeping only cells_moved 0 and a count of removed cells cannot tell an
       intended removal from a release 1.1 cell lost in legalisation or
       repair.
     - minor
     - Placement stays in the frozen comparison, and removed cells, known
       before the run, are its exceptions. The mask leaves every release 1.1
       cell with a load, so the list is empty and cells_removed is bounded at
       0.
     - frozen and goals in the release 1.2 sign-off run
   * - H1
     - Removing the assumption from the frame-halves unit, which releases
       1.0 and 1.1 also run, breaks ``make mutant-units`` for them, where the
       unit must still prove.
     - minor
     - The assumption is dropped only where ``TICK_AT_LOAD_RISE`` is defined,
       as the release 1.2 units do.
     - ``make mutant-units``; ``make earlier-strips-units``
   * - H2
     - The bad input of the netlist-edit step was an equivalence run of the
       unedited netlist expected to fail, which a time-out or a missing file
       would also satisfy.
     - minor
     - The unedited netlist's bad result is the change-set step's definite
       difference at the 14 registers, and the slow run was dropped.
     - ``make earlier-strips-changes``
   * - H3
     - The register-by-register comparison ran with a fixed thread count
       beside the layout runs.
     - minor
     - It takes the make's thread count.
     - none needed

Release 1.3
===========

The plan for spare cells (specification, sections Release 1.3 spare cells and
Metal-only changes) was reviewed by one reviewer before the ECO was built (K1
to K5). K6 was found when the plan was checked after that review. The reviewer found the room in the
rows' gaps ample (about 10,000 um2 of clusters against about 810,000 um2 of
decap), the frozen table and goals in line with releases 1.1 and 1.2, and
equivalence with release 1.2's netlist sound, since the spares cannot be
observed with ``scan_en`` low.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The plan hung the spare flops on release 1.2's nearest clock leaves and
       scan-enable nets. Every lane flop is on its lane's gated clock, so a
       cluster in the lane column has no ungated leaf near it, and a leaf of
       eight sinks would get a ninth. The repair may not touch release 1.2's
       nets to mend either.
     - serious
     - Each spare flop has a new leaf buffer on a new branch buffer at an
       ungated branch net with a spare load, and far branches get new
       repeaters. Scan enable and scan data come through new buffers, so no
       release 1.2 net gains a register pin.
     - clock-tree check and own spare check in ``make signoff-spare-cells``;
       electrical in the release 1.3 sign-off run
   * - K2
     - One tie-low cell for a cluster's 23 tied pins breaks the fanout limit;
       tying every input low holds the flop in reset (``RESET_B`` is active
       low), so the chains would not shift; a check that fails on any untied
       input or loaded output fails every spare flop.
     - serious
     - Three tie-low cells of at most eight pins and one tie-high cell a
       cluster, the flop's reset tied inactive, and a rule of its own for the
       spare flop in the check.
     - own spare check (fails on a layout without one cluster); scan shift
       simulation
   * - K3
     - The coverage rule equalled the pitch (200 um), which leaves no room
       for offsets; in the bank channels the grid points fall on the banks,
       and a capture register on a channel's edge row is covered only if the
       clusters sit within about 2 um of the centre line; and the count fell
       short of the 2% aimed at.
     - serious
     - Pitches of at most 170 um, the offset cap derived from the tile size
       (45 um), a row of clusters on each channel's centre line spaced for its
       edge rows, and the check holds 200 um, not the pitch.
     - own spare check on the final DEF (worst cell 173 um from a cluster)
   * - K4
     - The specification sent later metal-only changes through the post-route
       ECO stage, which sizes, buffers, legalises and refills, all on the base
       layers; the planned trial used no spare flop and needed more gates of
       a kind than a cluster holds.
     - serious
     - A route-only script for metal-only changes, and the specification's
       post-route ECO section corrected. The trial takes one cluster, with its
       multiplexer, two NOR2, two inverters and its flop as a copy of
       ``load_previous``.
     - trial sign-off run with base layers frozen and no cell added (``make
       spare-trial``)
   * - K5
     - Joining the nearest chain adds spare flops to chain 2, already the
       longest at 622, so the shift length in the integration notes grows
       although release 1.3 changes no port or function.
     - minor
     - Spare flops join only chains shorter than 622, and release 1.3's chain
       table is published.
     - scan shift simulation; own spare check (chain lengths); integration
       notes
   * - K6
     - Every spare flop was on ``core_clk``, so a fix on the register side of
       the crossing would need a spare moved onto ``reg_clk``'s tree and
       chain 7, or would add a crossing.
     - minor
     - The cluster nearest the register port holds a second flop on
       ``reg_clk``, on its own leaf from ``reg_clk``'s tree, in chain 7.
     - own spare check; scan shift simulation (chain 7 at 84 flops)

Release 1.4
===========

The plan for fill, density and electromigration (specification, sections
Release 1.4 fill and density, Electromigration and Metal-only changes) was
reviewed by one reviewer before the fill was built. The reviewer recomputed the
densities of Activ (about 36.5%), GatPoly (about 24%) and Metal1 (about 39%)
from the kit's cell and SRAM layouts, found that TopMetal1 can reach 25% with
fill between the straps, that Metal5 and TopMetal1 fill over the banks is
legal, that the supply grid's currents are far inside the limits, and that the
pending row for TopMetal2 is justified.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Metal2 to Metal5 need fill over most of the block, and the plan put it
       at the kit's 0.42 um beside every net, clock nets included. By the
       extraction analysis's plate figures that adds 52 to 104 aF/um to a
       145 aF/um clock wire, which would take the worst clock pin to about 160
       to 186 ps against 150 ps, with no cell left to repair it.
     - serious
     - Keep-away by net class derived from the timing budget: the clock
       trunks and other clock nets from the transition headroom, nets on the
       paths that the bound would break from their margin, the kit's minimum
       elsewhere. A fill-aware timing and clock transition check run by
       ``make signoff``.
     - fill-aware timing check (``make fill-timing``, and its bad input with
       the clock nets at the kit's minimum); density configuration
   * - F2
     - Fill was kept away from the block's own shapes only, so it could reach
       the outline and the keep-out's edge, where the chip may route at the
       abstract's minimum spacing and the kit's fill rules need 0.42 um and
       3 um.
     - serious
     - Fill keeps 0.42 um (Metal1 to Metal5), 3 um (TopMetal1) and 1.1 um
       (Activ, GatPoly) from the outline and the keep-out's edges, and the
       integration notes state it.
     - own fill check of the final GDS (``make fill-check``, fails on a fill
       shape 0.2 um from the outline)
   * - F3
     - A chip fill blockage over the whole block on GatPoly is a no-fill area
       of 1,935 x 1,210 um, which the kit flags above 400 um on a side
       (GFil.i), and a blockage as worded would cover the keep-out too.
     - serious
     - The integration notes ask for a blockage on Activ and Metal1 to
       TopMetal1 only, with the keep-out left open, and none on GatPoly.
     - integration notes, section Fill
   * - F4
     - Sign-off's frozen base layers read each cell and place from the DEF,
       and DRC accepts extra GDS shapes, so Activ or GatPoly fill that a later
       change regenerated differently, or dropped, would pass while the
       front-end masks changed.
     - serious
     - Activ and GatPoly fill are copied from the released GDS, never
       generated again, and an own check compares every front-end layer of a
       changed GDS with the released one.
     - front-end compare check (``make front-end-bad`` fails on one moved
       Activ fill shape); filled metal-only trial
   * - F5
     - The SPEF and Liberty views are sign-off's, without fill, beside a
       filled GDS, so the chip's boundary timing is optimistic.
     - minor
     - The views say that they are of the wires without fill, and the
       integration notes give each port class's margin with the fill bound.
     - integration notes, sections Views and Fill
   * - F6
     - The workload sends one frame per 157 cycles against 128 at the peak,
       so currents taken from it are up to 23% low.
     - minor
     - Grid and signal currents are scaled by 157/128.
     - electromigration checks (``make em``)
   * - F7
     - A bound on every net is optimistic for hold, because capacitance on
       the data slows the data.
     - minor
     - Hold is timed with the bound on the capturing clock and none on the
       data (late arrivals bounded, early arrivals as extracted).
     - fill-aware timing check
   * - F8
     - A metal-only change's layers are not known before routing, so fill
       cleared by layer beforehand would be in the router's way.
     - minor
     - Fill is cleared along the new routes' guides on every metal layer
       before detailed routing, then refilled on metal layers only.
     - filled metal-only trial

Release 1.5
===========

The plan for the tick-seen status bit, made by the metal and via masks alone
on release 1.4's database, and for the electromigration limits at 125 C was
reviewed by one reviewer before the change was built (specification,
section Release 1.5 tick-seen bit). The reviewer read it
against the register port and control RTL, release 1.1's read-path ECO, the
constraints, the bench's status checks, the route-only script and the filled
trial's runs. The set-wins logic, the reset behaviour, the spare flop's load
count, the distance from a cluster to the tick pin and to the register port,
the tick's setup with the fill bound, the qualified crossing, Metal2's density
margin against a refill, the frozen base layers and the chain length were
found to hold.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The plan joined the bit at ``access_rdata`` and decoded the clear from a
       STATUS select. Synthesis merged read_hold's hold multiplexer into the
       read logic and combinational nets keep no names, so none of these nets
       can be found and the netlist-copy edit would stop at its first query.
       A multiplexer at read_hold[3]'s data pin selected by the address alone
       is wrong too: after a STATUS read ``held_addr`` stays 0x001, a tick two
       cycles later sets the bit and read_hold[3] follows it, and the register
       side, sampling two to three ``reg_clk`` cycles later on an unrelated
       edge, can catch it switching.
     - serious
     - The bit joins as release 1.1's count did, with D OR (finished STATUS
       access AND TICK_SEEN) at read_hold[3]'s data pin. The finished access
       and the clear are decoded from the ``held_addr``, ``held_we`` and
       ``held_wdata[3]`` registers and release 1.1's named decode nets. This
       takes about 16 gates from two or three clusters, planned before any
       layout.
     - netlist-copy proof (``make tick-seen-edit``, run tick-seen-plan-1);
       equiv in tick-seen-2
   * - M2
     - Black's equation from 105 to 125 C gives 0.25 of the 105 C limits at
       the conservative end for a rise in temperature (0.9 eV, n = 1). A low
       activation energy would be optimistic. The worst clock net, a
       ``core_clk`` trunk on one Via1 cut at 0.265 of its 105 C limit, then
       reads 1.06 of its 125 C limit. The plan's mend, a wider or doubled
       route, cannot be made by the route-only script without rerouting the
       whole 1,502 um trunk and clearing its fill, and that trunk sets the
       fill-aware worst clock pin (147.9 ps, 2.1 ps left). The excess comes
       from scaling clock nets by the frame ratio 157/128. Without it the net
       reads 0.865.
     - serious
     - The highest activation energy and lowest current exponent of the range
       are used, stated as the project's assumption, with Black's paper cited
       for the equation. Clock nets ahead of every
       clock gate are taken at their own rate, and only gated branches and data
       are scaled by the frame ratio. A net still over its limit is mended in
       the same change by a second cut at its driver, a via edit, or listed
       with its figure.
     - both electromigration checks on releases 1.4 and 1.5 (runs em-125-1
       and tick-seen-2)
   * - M3
     - The bench takes a STATUS clear as happening anywhere between the
       request's rise and ``reg_ack``, so one tick near the write passes
       whichever way the clear goes. Release 1.4's RTL and a fault that
       removes the bit both fail at the first case, which shows nothing of
       the rest, and a build in which the clear wins passes equivalence and
       the bench.
     - minor
     - An early tick with ENABLE high sets TICK_EARLY and TICK_SEEN in the
       same cycle, one write of 0xA clears both, and the tick is stepped one
       core cycle at a time across the write, the two bits agreeing at every
       step. A second fault entry makes the clear win.
     - the bench's TICK_SEEN cases; faults tick_seen_reverted and
       tick_seen_clear_wins (run tick-seen-2)
   * - M4
     - The plan named the status write's path for hold, but its registers are
       on ``reg_clk`` and hold is false from ``reg_clk`` to ``core_clk``, so
       that path is not timed for hold. The short paths that are timed are
       ``drum_tick`` (minimum input delay 0) into a spare flop whose clock can
       arrive at 1.732 ns, against the tick's +0.133 ns of hold to registers
       whose clock arrives by 1.633 ns, and the flop's Q into read_hold[3],
       where an early spare flop (1.124 ns) launches 0.295 ns ahead of
       read_hold (1.419 ns or later).
     - minor
     - The flop is taken from a cluster whose clock arrives between 1.419 and
       1.633 ns, and both paths are timed at the fast corner on the netlist
       copy before any layout.
     - fast-corner timing of the netlist copy (run tick-seen-plan-1); sign-off
       in tick-seen-2

Release 1.6
===========

Two faults of release 1.5's RTL were found after its release, each with a case
at the ports or at a macro's pins, and release 1.6 mends both (specification,
section Release 1.6: strip count and gain memory enables). The change was then
reviewed against the patched RTL, the bench cases and the own checks by a
reviewer who had no part in it; its findings are the rows after U3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U2
     - CONTROL 0x2, strip 0 bad at 300 words, strips 1 and 2 full, CONTROL 0x3
       and one tick (dark, its half returned, strip 2 loaded there, strip 3
       held), STATUS written with 0xF, then CONTROL 0x1 performed in cycle w
       and a tick in cycle w+1 with P = 0. LOAD is low in w+1 but the strip
       count still reads 3, so the scheduler takes strip 0 for gone (rule 4)
       and STATUS reads 0x8 where the rule for LOAD low gives 0x9.
     - minor
     - The formatter clears the count from ``load_next``, at the edge at which
       LOAD falls. Open in releases 1.0 to 1.5 (erratum U2).
     - bench run underrun (STATUS 0x9, and fails on release 1.5's RTL); fault
       strip_count_late
   * - U3
     - A core reset asserted inside a cycle, during a frame's gain reads or in
       the cycle of a GAIN write, clears ``macro_enable`` and ``macro_write``
       at once, and they drive A_MEN and A_WEN of both gain macros through an
       AND gate alone. The pins can fall inside the macro's window of 0.46 ns
       before to 0.38 ns after its clock edge at the slow corner, for which the
       kit gives no outcome, against "the gain memories keep their contents".
     - serious
     - Both registers have no asynchronous clear and the reset clears them at
       the next edge. The corner-turn contents are undefined after a core reset
       (specification, section Clocks, modes and resets). Open in releases 1.0
       to 1.5 (erratum U3).
     - ``make release-gain-pins`` (a checker bound to the gain macros in the
       reset runs; fails with the clear put back), ``make release-macro-pins``
       (fails release 1.5's netlist); fault gain_enable_async_clear
   * - P1
     - A GAIN write to 0x003 issued just after a CONTROL write, while a frame
       reads the gain macros: A_DIN of ``gen_macro[0]`` changes 5.38 ns after
       a rising ``core_clk`` edge with A_MEN high, because the data and mask
       come from the register port's held request on ``reg_clk``. The
       specification said that no pin of a gain macro changes between edges.
     - minor
     - The specification now says so of the enable, write and address pins,
       and that the data and mask follow the held request, which stays still
       while a GAIN write is pending. The kit's model checks them on writes
       alone.
     - specification, section Clocks, modes and resets
   * - P2
     - Strips 0 and 1 good and FULL, CONTROL 0x3, then CONTROL 0x1 performed
       in cycle w and a tick in w+1 with P = 0: strip 0 is shown, STATUS 0x8.
       The release 1.6 section said that such a tick finds no FULL half and is
       sent dark.
     - minor
     - The sentence now says only that no strip is above P, so a tick whose
       period no half holds takes rule 5.
     - specification, section Release 1.6
   * - P3
     - No bench case puts the tick in the write's own cycle w, where LOAD is
       still high and STATUS must read 0x8. A mutant whose strip count reads 0
       already in cycle w passed all twelve runs.
     - minor
     - The underrun case steps the tick across the write, one cycle at a
       time, with the boundary between 0x8 and 0x9 at ``rs_ready``'s rise.
     - bench run underrun
   * - P4
     - The macro-pin check stopped at a latch and at a clock gate, skipped the
       clock pins and did not count the connected bits: release 1.5's netlist
       with a latch behind each enable register, a gain macro's A_CLK through
       an AND gate with a register, and an open A_MEN all passed it.
     - minor
     - The check traces through latches and clock gates, follows the clock
       pins to ``core_clk`` through buffers alone, and requires every input
       bit to be connected. The three netlists are its failing inputs.
     - ``make release-macro-pins``
   * - P5
     - ``make release-changes`` read a list of changed registers that was not
       in the tree, so the goal could not run.
     - minor
     - The list is release_1_6/changed_registers.txt.
     - ``make release-changes``
   * - P6
     - The release 1.6 section said that A_WEN passes the AND gate with
       ``scan_en``; only A_MEN does.
     - minor
     - Corrected.
     - specification, section Release 1.6

Release 2.0
===========

The plan for the 128 MHz grade (specification, section Release 2.0: 128 MHz
grade; integration notes, section Release 2.0) was worked through before its
layout against release 1.5's layout, fill-aware margins, constraints, limits,
RTL and bench, and against the grade's draft limits (N1 to N9). Run grade-1 is
the grade's development run, whose layout the release run release-2.0 rebuilt
byte for byte from a clean checkout. Since release 1.6 the grade builds from
release 1.6's RTL, so the rows' comparisons with release 1.5's RTL and layout
are now made against release 1.6's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The draft limits scaled the port budgets outside the block with the
       period, to 3.15 ns on the raster stream, 2.79 ns on ``drum_tick`` and
       3.87 ns on the driver bus. The neighbours keep their timing in ns, so a
       neighbour built for release 1.5's budgets would not meet them.
     - serious
     - The outside budgets stay at 3.5, 3.1 and 4.3 ns and the register port
       at 8 ns. The grade's limits differ from release 1.5's in the
       functional period of ``core_clk`` alone, and the whole of the shorter
       period comes out of the share inside.
     - lock and design check of the grade's configuration (``make
       grade-config``); sign-off in grade-1
   * - N2
     - The list of paths to close left out the raster inputs and
       ``drum_tick``. Release 1.5's fill-aware margins there (+0.240 and
       +0.382 ns) become -0.63 and -0.49 ns at 7.8125 ns on its layout, and
       neither path can take a register without moving L or the ``rs_ready``
       cycle.
     - serious
     - Both are listed and closed by placement and by the fill classes. Their
       nets enter the ``critical`` class in the first round of the class
       derivation.
     - class derivation (``make grade-classes``) and fill-aware timing at
       7.8125 ns (``make grade-timing``) in grade-1 and grade-1
   * - N3
     - Copies of the table words beside the lanes, written with the master's
       write enable, take that enable's ``drum_tick`` and crossing cones to the
       lanes at the east edge, so the paths that the copies shorten are
       replaced by longer ones from the tick pin and the register port.
     - serious
     - Copies written from core-side registers one cycle after the master
       were planned instead. In the end no copy is made. The paths from the
       table words to the lanes get a two-cycle setup multicycle, proved from
       the RTL (no table write while a frame is in flight, and no lane clock
       edge in the cycle after).
     - table proofs with their bad inputs (``make grade-table-proofs``);
       fill-aware timing in grade-1
   * - N4
     - A register-by-register proof cannot show a retimed table path, or one
       through copies, equal to release 1.5's RTL, because the registers no
       longer match.
     - serious
     - A retimed path would need a sequential equivalence proof. Since the
       grade keeps release 1.5's RTL, its netlist is compared register by
       register with release 1.5's resynthesised netlist with no compare point
       allowed to differ, and the multicycle rests on the table proofs.
     - ``make grade-changes`` and ``make grade-table-proofs``; sign-off's
       equivalence in grade-1
   * - N5
     - Deriving the crossing bound again from the synchroniser's window at
       128 MHz would loosen the 8 ns maximum delay that release 1.x met.
     - serious
     - The bound stays 8 ns. The core uses the held payload at least two core
       cycles after its launch, 15.6 ns at 128 MHz, so 8 ns lies inside the
       window at both clock rates.
     - the constraints' maximum delay; sign-off and path report in
       grade-1
   * - N6
     - The draft limits raised the cell ceiling, with no report calling for
       more cells, since the RTL is release 1.5's.
     - minor
     - The ceiling stays at 62,000, twice the planned 31,000.
     - lock and design check (``make grade-config``); sign-off in
       grade-1
   * - N7
     - The plan's bank-read row named the gain macro, but the tight read is
       the corner-turn bank's (512x32, about 0.30 ns left after its 6.764 ns
       access), and the row did not say that this margin rests on the bank
       clocks arriving before their capture registers.
     - minor
     - The row names the corner-turn bank read and its reliance on clock
       skew, since no RTL change can widen it, and the plan asked the tree to
       keep the bank clocks ahead of their capture registers. The grade's tree
       does not: its bank clocks arrive 107 to 169 ps after them at the slow
       corner, and the read keeps +0.460 ns without the offset. This is
       listed.
     - path report and clock-tree check on the sign-off parasitics in
       grade-1
   * - N8
     - The plan gave electromigration as a reason for a new implementation.
       Release 1.4's worst ``core_clk`` trunk net, 0.865 of its 125 C limit,
       reads 0.961 at 128 MHz, under the limit.
     - minor
     - The reason given is the fill-aware timing, which release 1.5's layout
       misses at 7.8125 ns by about 0.8 ns on the table paths and 0.6 ns on
       the raster inputs. The trunk's rule is kept for its margin. The router
       places one cut where its rule asks for two, and the worst clock net
       ahead of the gates reads 0.601 of its 125 C limit on one Via1 cut.
     - both electromigration checks at 128 MHz (``make grade-em``) in
       grade-1
   * - N9
     - Budgets derived from the period change with it. The constraints give
       the test ports a fifth of the period, 1.5625 ns at 7.8125 ns, while
       release 1.x's block settings fix them at 1.7 ns, so sign-off would hold
       the grade to a budget that its constraints do not set.
     - minor
     - The grade has block settings of its own with 1.5625 ns in mode func.
       The limits keep their fixed figures.
     - sign-off in grade-1
