=================
Integration notes
=================

``glv_datapath`` is delivered as one hard block with its GDS, LEF, Liberty at
the slow, typical and fast corners, netlist, SPEF and SDC. This note gives what
the chip needs to place, supply, clock and program it.

Placement and pins
==================

The block is a rectangle with a 1.6:1 aspect ratio. The square at its
south-east corner, a quarter of the block's height on a side, is left empty on
every layer for the chip's process monitor. The raster DMA sits to the west and
the driver serializer to the east. Pins lie on these edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``rs_data[31:0]``, ``rs_valid``, ``rs_last``, ``rs_ready``
   * - north
     - ``drum_tick``, register port, clocks and resets
   * - east
     - ``drv_code[159:0]``, ``drv_valid``, ``drv_frame_start``, between the top of
       the keep-out and the gain memories, lane 0 at the top
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``, west of the
       keep-out

The order of the west and east pins is in the committed pin-order file of the
flow, which the neighbours' own pin placement can read.

Supply
======

The block's supply pins are its TopMetal1 straps (VDD and VSS), which run north
to south. The block draws nothing on TopMetal2. The chip's TopMetal2 supply
straps are assumed to run east to west across the block, VDD every 200 um
(at y = 50 um + 200k um from the block's south edge) and VSS midway between
them, and to join the block's TopMetal1 straps at every crossing of the same
net. ``signoff/power_sources.toml`` lists these crossings, 148 for VDD and 146
for VSS. The static drop of 3% per rail is measured with the
feed points at those crossings. A chip grid with a wider pitch must be
re-checked. Any TopMetal2 line wider than 5 um must keep 5 um from its
neighbours where they run side by side for more than 50 um.

Clocks and resets
=================

``core_clk`` runs at 115.2 MHz and ``reg_clk`` at 50 MHz, with no phase relation.
In scan shift both run at 20 MHz. Each reset is asserted asynchronously and
must stay low for the minimum lengths of the specification (section Clocks,
modes and resets) with both clocks running.

Programming sequence
====================

1. Clear ENABLE (this also clears LOAD) and wait for the raster DMA's current
   transfer to end. Raster words arriving meanwhile are accepted and discarded.
2. Write BLEND, LEFT_RAMP, RIGHT_RAMP and GAIN, and clear STATUS.
3. Set LOAD, then start the DMA with strip 0 of the new exposure.
4. Set ENABLE before the drum reaches column 0. The first tick then shows column
   0 of strip 0.
5. Read STATUS between exposures, or as often as needed. UNDERRUN, TICK_EARLY and
   FRAMING are sticky.
