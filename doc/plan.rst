=====================================
GLV line modulator data path
=====================================

``glv_datapath`` turns the raster DMA's binary strips into drive codes for one
1,024-pixel grating-light-valve modulator. Every accepted drum tick produces one
frame of 1,024 ten-bit codes, 16 codes per core clock cycle, a fixed number of
cycles after the tick. The block is built flat as one level in IHP SG13G2 with
ten SRAM macros and about 31,000 standard cells, and is closed at 115.2 MHz at
the slow corner (1.08 V, 125 C). Release 2.0 is the same block closed at
128 MHz (section Release 2.0: 128 MHz grade).

This document is the specification. Where it and the integration notes differ,
this document applies.

Ports
=====

All ports are scalars or packed vectors. Inputs are driven by ``sg13g2_buf_4``
and outputs are loaded with 20 fF in every mode.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 115.2 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - north
     - core reset, active low, asserted asynchronously
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register clock, 50 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - north
     - register reset, active low, asserted asynchronously
   * - ``rs_data``
     - in
     - 32
     - core
     - west
     - raster line word
   * - ``rs_valid``
     - in
     - 1
     - core
     - west
     - raster word valid
   * - ``rs_last``
     - in
     - 1
     - core
     - west
     - last word of a strip
   * - ``rs_ready``
     - out
     - 1
     - core
     - west
     - raster word accepted when high with ``rs_valid``
   * - ``drum_tick``
     - in
     - 1
     - core
     - north
     - one-cycle pulse, one per exposed column
   * - ``drv_code``
     - out
     - 160
     - core
     - east
     - sixteen 10-bit drive codes
   * - ``drv_valid``
     - out
     - 1
     - core
     - east
     - codes valid
   * - ``drv_frame_start``
     - out
     - 1
     - core
     - east
     - first beat of a frame
   * - ``reg_req``
     - in
     - 1
     - reg
     - north
     - register request
   * - ``reg_we``
     - in
     - 1
     - reg
     - north
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 12
     - reg
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - north
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - north
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     - test
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test
     - south
     - test mode (reset synchronisers bypassed)
   * - ``scan_in``
     - in
     - 8
     - test
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - test
     - south
     - scan chain outputs

In the RTL the scan outputs are tied low and the scan inputs are unread. Scan
insertion after the floorplan connects them.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``reg_clk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 8.68 ns
     - 20.0 ns
     - 0, 0
   * - ``shift``
     - 50 ns
     - 50 ns
     - 1, 1

The two clocks are asynchronous. Setup uncertainty is 0.26 ns on ``core_clk``
and 0.6 ns on ``reg_clk``, hold uncertainty 50 ps, with 5% derates early and
late on cells and nets.

Each reset is asserted asynchronously and released through a two-flop
synchroniser (``reset_sync``) in its own domain. In test mode the synchroniser is
bypassed and the reset pin drives the domain directly.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time, with both clocks running
     - reason
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (138.9 ns)
     - covers four ``reg_clk`` cycles, so the register side's acknowledge
       synchroniser has passed the low acknowledge, and any ``reg_ack`` for the
       acknowledge that the reset removed has been given, before the core leaves
       reset
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (80 ns)
     - covers nine ``core_clk`` cycles, so the core sees the request fall and drops
       its acknowledge before the register side can raise a new request

Slower clocks are allowed. Then ``core_rst_n`` lasts at least 16 ``core_clk`` and
4 ``reg_clk`` cycles, and ``reg_rst_n`` lasts at least 4 ``reg_clk`` and 9
``core_clk`` cycles.

While ``core_rst_n`` or its synchroniser holds the core in reset, ``rs_ready``,
``drv_valid`` and ``drv_frame_start`` are low, ``drv_code`` is zero, ticks are
ignored and no register request is acknowledged. A core reset clears CONTROL,
STATUS, the tick count, the strip count, both halves (returned to the
formatter), the tile and the BLEND and ramp tables.

The gain memories keep their contents through a core reset. The registers that
drive their enable, write and address pins have no asynchronous clear, and a
core reset clears the enables at the next ``core_clk`` edge, so that none of
these pins changes between edges. The data and mask pins follow the register
port's held request, which does not change while a GAIN write is pending. A
core reset leaves the corner-turn contents
undefined, because the banks' enables and address select are cleared at once.
Every half is FREE after the reset and is refilled before it is shown.

While ``reg_rst_n`` or its synchroniser holds the register side in reset,
``reg_ack`` is low and ``reg_rdata`` is zero, and no request is taken. A register
reset clears nothing in the core domain.

Both resets together behave as each alone. After each reset ends, a request
presented in the first cycle is performed normally once the core is out of
reset.

Strip format and corner turn
============================

A strip is 64 columns of 1,024 lines. The DMA sends half 0 (columns 0 to 31) as
1,024 line words, then half 1 (columns 32 to 63), 2,048 words in all, with
``rs_last`` on the last. Bit b of line word w is column 32h+b of line w mod 1024,
with h = w div 1024.

A word is transferred in a cycle in which ``rs_valid`` and ``rs_ready`` are both
high. ``rs_ready`` is registered and does not depend on ``rs_valid`` in the same
cycle.

Formatter
---------

The formatter (``raster_formatter``) collects 32 line words, lines 32k to
32k+31 of one half h, in a 32x32-bit flop tile and writes 32 column words. Column
word (c, k) holds lines 32k to 32k+31 of column c = 32h+b, bit j being line
32k+j. It is stored in bank k mod 4 of the fill half at address
``{c[5:0], k[4:2]}``, so a column's 32 words rotate through the four banks. The
tile shifts in the other direction in alternate blocks, so the column words of
one block leave as the line words of the next block enter, and the tile accepts
a word every cycle. At the end of a strip the formatter shifts the last block
out by itself, with ``rs_ready`` low for at most 34 cycles.

A strip ends at its 2,048th word or at ``rs_last``, whichever comes first. If
they disagree (``rs_last`` before the 2,048th word, or no ``rs_last`` on it), the
sticky FRAMING status bit is set and the strip is marked bad. The next word
starts the next strip. The contents of a bad strip's half are undefined and are
never shown.

A strip whose last word is accepted in cycle n is full, and can be shown by an
accepted tick, from cycle n+40 on. With a half free and the DMA offering a word
every cycle, a strip of 2,048 words is accepted in at most 2,048+34 cycles.

Bank reads
----------

In a shown frame the column reader reads each of the column's 32 words exactly
once. For a tick accepted in cycle n with column c, word k is read from bank
k mod 4 of the half being shown, at address ``{c, k[4:2]}``:

.. list-table::
   :header-rows: 1

   * - cycle
     - word
     - bank
   * - n+1
     - 0
     - 0
   * - n+2
     - 1
     - 1
   * - n+2k, k = 2 to 31
     - k
     - k mod 4

No bank is read in any other cycle, so a dark frame, the gap between frames and
the time after a core reset read none. A bank is enabled only in a cycle in
which it is written (fill half and ``write_bank``) or read as above, and never
while ``scan_en`` is high. The half that a frame reads is not refilled while the
frame reads it. These rules are proved on the RTL unit by unit (section
Verification).

Releases 1.0 and 1.1 break the last rule in one case (erratum U1). If a single
CONTROL write raises ENABLE and LOAD together while halves of an earlier load
are still FULL, a tick accepted in the cycle after the write takes effect finds
the FULL half of strip 0 and shows it, while the rising LOAD returns that half
to the formatter at the same edge. The frame then shows the earlier strip's
column, and the formatter can refill the half while the frame reads it. In
those releases software avoids the case by setting LOAD before ENABLE. Release
1.2 removes it (changed in release 1.2): the LOAD rise takes effect first, so
no FULL half matches a tick in that cycle and the earlier strips are returned
unshown (section Frame scheduling).

Halves and strip numbers
------------------------

The corner-turn memory (``corner_turn``) has two halves, A and B, each of four
512x32 banks (2,048 words of 32 bits, one strip). Each half is in one of these
states.

.. list-table::
   :header-rows: 1

   * - state
     - owner
     - meaning
   * - FREE
     - formatter
     - empty, can take the next strip
   * - FILLING
     - formatter
     - the formatter is writing strip s
   * - FULL
     - scheduler
     - strip s is complete, good or bad, and not shown yet
   * - SHOWN
     - scheduler
     - strip s is the one being shown (frames read it)

Strips are numbered from 0 in arrival order, bad ones included, from the
moment LOAD rises. The formatter starts a strip in a FREE half, half A first when
both are free. With no FREE half, ``rs_ready`` stays low.

Loading is controlled by the LOAD bit of CONTROL. While LOAD is low the
formatter accepts raster words (``rs_ready`` high) and discards them, so that an
old DMA transfer can drain. It also holds the tile empty and the strip count at
0 from the first cycle in which LOAD is low, and a FILLING half returns to
FREE. LOAD is cleared by a core reset, by a
falling ENABLE and by a write of 0. When LOAD rises, every FULL half returns to
FREE, so strips of an earlier load are never shown under the new numbering. In
release 1.2 this holds for a tick in the LOAD-rise cycle too (section Frame
scheduling). A
write that would set LOAD while ENABLE is high before and after it leaves LOAD
unchanged, because a strip count restarted under a running tick count would
number every new strip below P. Software sets LOAD once the old transfer has
ended, then starts the new one, so an exposure always starts with its own strip
0. Strips 0 and 1 can be loaded before ENABLE rises.

A falling ENABLE clears LOAD, lets a frame in flight finish unchanged, and then
returns every FULL or SHOWN half to the formatter (FREE).

Frame scheduling
================

A rising ENABLE clears the tick count T. Every tick while ENABLE is high
increments T, accepted or not, so the drum position and the image stay aligned
whatever happens. The tick that finds count T belongs to period P = T div 64
and column c = T mod 64, and period P shows strip P. T is 32 bits wide and
wraps after 2^32 ticks (about 79 minutes at the peak column rate). Software must
clear ENABLE before that.

A tick less than 80 cycles after the last accepted one (n - m < 80 for a tick in
cycle n and the last accepted tick in cycle m) is early. It sets the sticky
TICK_EARLY, increments T, sends no frame and changes no half. This holds across
ENABLE changes too: a tick less than 80 cycles after the last accepted tick is
early even when ENABLE has fallen and risen since, because that tick's frame may
still be on the driver bus. After a core reset the first tick with ENABLE high
is accepted. With ENABLE low, or the core in reset, ticks are ignored and T does
not count.

At each accepted tick, in period P and column c, the scheduler first returns to
the formatter (FREE) every FULL or SHOWN half whose strip is older than P. No
frame reads such a half, because the last accepted tick was at least 80 cycles
ago and a frame reads its half for 64 cycles. A FILLING half is never returned.
In the cycle in which LOAD rises, the LOAD rise takes effect first: it returns
every FULL half, so no FULL half matches the tick (changed in release 1.2). LOAD
cannot rise while ENABLE is high, so such a tick finds T = 0 and a strip count
of 0, and since the new load's strip 0 cannot be FULL yet, the frame is dark
with UNDERRUN. The scheduler then applies the first row that matches.

.. list-table:: Scheduling rules
   :header-rows: 1

   * - situation
     - frame
     - action
   * - a SHOWN half holds strip P
     - column c of that half
     -
   * - a FULL half holds strip P, good
     - column c of that half
     - the half becomes SHOWN
   * - a FULL half holds strip P, bad
     - dark
     - the half returns to the formatter (FREE)
   * - no half holds strip P in any state, and the strip count is above P
     - dark
     - none (strip P was bad and its half has been returned)
   * - otherwise (strip P is not full yet)
     - dark
     - sticky UNDERRUN

Notes on the rules:

* A strip preloaded into the second half stays FULL until its own period,
  because only strips older than P are returned. The first swap never discards
  it.
* A bad strip's half is returned at the first accepted tick of its period, so
  the next strip loads during that period and only period P is dark.
* A strip that is still filling when its period starts gives dark frames with
  UNDERRUN. Once complete and older than P it is returned at the next accepted
  tick. Later strips keep their numbers, so every later strip is shown in its
  own period.
* The strip count is the number of strips started since LOAD rose. It and P
  (T[31:6]) are 26 bits wide and are compared as unsigned numbers.

Frames
======

Every frame, dark ones included, sends its first code exactly L cycles after its
tick: ``drum_tick`` high in cycle n gives ``drv_frame_start`` high in cycle n+L.
``drv_valid`` is high for 64 beats, cycles n+L to n+L+63, and low otherwise.
``drv_frame_start`` is high only on the first beat. Beat g carries group g,
pixels 16g to 16g+15, and code i of a beat is ``drv_code[10i+9:10i]``, pixel
16g+i. ``drv_code`` is zero whenever ``drv_valid`` is low. Frames leave in tick
order, and the output never stalls. A dark frame's codes are all zero.

L is 9. It was frozen at the trial netlist, whose placed timing met the core
clock with +0.56 ns, and it never changes.

Pipeline
--------

Edge E0 is the clock edge that ends cycle n, in which ``drum_tick`` is high.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - E0
     - scheduler decision from ``drum_tick``; read address, one-hot bank and half
       select registered
   * - E1
     - the corner-turn bank samples the address; gain address registered
   * - E2
     - bank capture register beside each bank's pins (32 flops a bank, clock
       gated); the gain macros sample
   * - E3
     - 8:1 one-hot select into the column word register with its neighbour bits;
       gain capture register
   * - E4
     - group unpack into the lane input registers (3-bit pattern, gain, ramp
       factor)
   * - E5
     - blend lookup and weight x gain (10 x 8 bits)
   * - E6, E7
     - x ramp (18 x 9 bits) in two stages, then rounding
   * - E8
     - saturation into the output register (``drv_*``), seen in cycle n+9

A dark frame runs through the same stages. Its dark flag is held once per frame
in the scheduler and clears the lanes' output registers, so its codes are 0.
The stages shown are for group 0. Group g follows g cycles later. A corner-turn
word holds two groups (32 pixels), so word k+1 is read before group 2k+1 is
unpacked, for its neighbour bit: words 0 and 1 back to back, then one word every
two cycles. The bank select of the four-bank halves is decoded at E0 and applied
at E3 from registers, so it adds no stage.

Calibration arithmetic
======================

For pixel (line) i of the column, with p[-1] = p[1024] = 0, the pattern is the
3-bit number {p[i-1], p[i], p[i+1]} (p[i-1] the most significant bit).

.. list-table::
   :header-rows: 1

   * - term
     - width
     - value
   * - W
     - 10 bits
     - BLEND[pattern]
   * - G
     - 8 bits
     - GAIN[i], unity 128
   * - R
     - 9 bits
     - LEFT_RAMP[i] for i < 32, RIGHT_RAMP[i-992] for i >= 992, otherwise 256
       (unity)
   * - code
     - 10 bits
     - min(1023, (W x G x R + 2^14) >> 15)

The products are exact (W x G needs 18 bits, W x G x R 27 bits). A dark frame's
codes are 0 regardless of the tables.

Register port
=============

A request holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable until
``reg_ack``, a one-cycle pulse of ``reg_clk``. For a read, ``reg_rdata`` is valid in
the ``reg_ack`` cycle. ``reg_rdata`` is zero in every other cycle, and in the
acknowledge of a write. If ``reg_req`` is high in the cycle after ``reg_ack``, that
is a new request.

Register map
------------

Addresses are word addresses. Reserved bits read 0 and are ignored on write.
An address outside the map is acknowledged, reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - CONTROL
     - 0 ENABLE, 1 LOAD
     - read, write
     - 0
     - ENABLE starts the exposure (tick count cleared on rising); LOAD lets the
       formatter store strips
   * - 0x001
     - STATUS
     - 0 UNDERRUN, 1 TICK_EARLY, 2 FRAMING, 3 TICK_SEEN (release 1.5)
     - read, write one to clear
     - 0
     - sticky status bits: three errors, and from release 1.5 a tick seen
   * - 0x002
     - DARK_COLUMNS (release 1.1)
     - 15:0 DARK, 31:16 EARLY
     - read; a write of any value clears both fields
     - 0 (core reset only)
     - columns lost since the last clear: frames sent dark, and early ticks
   * - 0x100 to 0x107
     - BLEND[0..7]
     - 9:0
     - read, write
     - 0
     - blend weight for each 3-bit pattern
   * - 0x200 to 0x21F
     - LEFT_RAMP[0..31]
     - 8:0
     - read, write
     - 0
     - stitch ramp for pixels 0 to 31
   * - 0x220 to 0x23F
     - RIGHT_RAMP[0..31]
     - 8:0
     - read, write
     - 0
     - stitch ramp for pixels 992 to 1023
   * - 0x400 to 0x4FF
     - GAIN[0..255]
     - 31:0
     - read, write
     - none (memory)
     - word w holds the gains of pixels 4w to 4w+3, pixel 4w+j in bits 8j+7 to 8j

TICK_SEEN is set at the end of every core cycle in which ``drum_tick`` is high
and the core is out of reset, whatever ENABLE is and whether the tick is
accepted, early or ignored. Releases 1.0 to 1.4 read 0 at bit 3 (section
Release 1.5 tick-seen bit). A status bit that is set in the same cycle as a
write of one to it stays set.
A write of CONTROL that both sets LOAD and clears ENABLE leaves LOAD clear. A
write that sets LOAD while ENABLE is high before and after it leaves LOAD
unchanged. A CONTROL write that the core performs in cycle w acts from cycle
w+1, so a tick in cycle w sees ENABLE and LOAD as they were.

Crossing
--------

Every register lives in the core domain. The request crosses from ``reg_clk``
to ``core_clk`` as a four-phase level handshake through ``sync_bit``
synchronisers, and the acknowledge returns the same way. Request and
acknowledge return to 0, which is also their reset value.

* The register side captures ``reg_we``, ``reg_addr`` and ``reg_wdata`` into flops
  without reset when it raises its request level, and only then. It raises the
  request only while its synchronised acknowledge and ``reg_ack`` are both low.
  In the ``reg_ack`` cycle the requester still holds the answered request, so
  raising then would perform it twice.
* The core side performs the access once when it sees the synchronised request
  high and its own acknowledge low, loads the read data into flops without
  reset, and then raises its acknowledge. It drops the acknowledge when the
  synchronised request is low. It answers only while out of reset and holds the
  acknowledge low in reset.
* The register side pulses ``reg_ack`` with the read data, and drops its request,
  when its synchronised acknowledge rises.

Because the held payload has no reset, a reset of either side alone never
changes the address, data or write flag that the other side is using. A request
that the core has not yet performed when it resets is performed once after the
core leaves reset. A request that it has performed is either acknowledged
without being performed again (its effect is cleared by the reset) or performed
again after the reset and then acknowledged. A request in flight when the
register side resets is performed at most once and is not acknowledged. An
access that the core finishes after the request has fallen is not acknowledged.

Table access
------------

A read or write of BLEND, LEFT_RAMP, RIGHT_RAMP or GAIN waits until no frame is
in flight, so no frame sees a table word change and the gain macros have one
user at a time. A frame is in flight from its accepted tick until its last code
leaves (L+63 = 72 cycles). The early-tick threshold of 80 cycles leaves at least
seven cycles between frames for an access. A tick takes priority over an access
that has not started. CONTROL and STATUS never wait. A multi-word table update
spans frames unless it is made with ENABLE low.

Dark-column count
-----------------

Release 1.1 adds DARK_COLUMNS, which counts the columns of a plate that were
not exposed as drawn. A column is lost when its frame is sent dark, by any of
the three dark scheduling rules, or when its tick is early, so that T advances
and no frame is sent. In release 1.0 the address read 0 like any unmapped one.

DARK is incremented in the cycle in which ``drv_frame_start`` is high and the
frame is dark, so each dark frame counts once, at its first beat. A frame cut
off by a core reset before its first beat is not counted. A dark frame whose
tick came before ENABLE fell still counts at its first beat. EARLY is
incremented in the cycle after a tick that sets TICK_EARLY, that is an early
tick with ENABLE high. Ticks with ENABLE low never count. Each field has its own
incrementer, so neither ever gains more than one in a cycle, and each stays at
0xFFFF once there.

A write of any value clears both fields. A write performed in a cycle in which
a field also counts leaves that field at 1. A core reset clears both fields. A
register reset keeps them. A read returns the count as it stood in the cycle in
which the core performed the read, which lies between the request's rise and
``reg_ack``. DARK_COLUMNS never waits for a gap between frames.

Every dark frame counts, those before a plate's first strip and after its last
one included, so software clears the register when it starts a plate and reads
it when the plate is done.

Sizing
======

The corner-turn memory delivers 32 pixels a read and the gain memory eight
gains a read from each of two macros, so the data path is 16 pixels wide and
the lanes parameter ``LANES`` is 16. A frame takes 64 beats, against 128 cycles
between ticks at the peak column rate.

Cell counts by unit from the first synthesis, and the estimates at other values
of ``LANES``, are recorded in the section Trial synthesis below.

Trial synthesis
===============

The first synthesis of the full RTL at 16 lanes, with registers kept and no
buffers counted, gave these figures.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - 16 calibration lanes
     - 21,409 (1,312 to 1,460 each, mean 1,338)
     - 1,760
     - 270,803
   * - raster formatter
     - 3,553
     - 1,065
     - 72,817
   * - control registers
     - 983
     - 661
     - 36,600
   * - register port
     - 1,044
     - 116
     - 14,747
   * - frame scheduler
     - 575
     - 134
     - 10,795
   * - corner turn (without macros)
     - 560
     - 256
     - 15,080
   * - column reader
     - 420
     - 68
     - 6,722
   * - gain memory (without macros)
     - 233
     - 140
     - 7,575
   * - top level and reset synchronisers
     - 832
     - 4
     - 6,281
   * - total
     - 29,609
     - 4,204
     - 441,418

The non-lane logic comes to 8,200 cells. Below 16 lanes a gearbox is needed in
front of the lanes, because the memories deliver 16 pixels and 16 gains a cycle.
It holds two groups of lane inputs (32 pixels of 20 bits, about 640 flops) and
selects each lane's pixel from them, about 1,500 cells in all. This figure is an
estimate from the register count, not a synthesis result.

.. list-table:: Cells by lane count
   :header-rows: 1

   * - LANES
     - cells
     - beats a frame
     - note
   * - 16
     - 29,609
     - 64
     - synthesized
   * - 15
     - about 29,800
     - 69
     - estimate, gearbox about 1,540
   * - 14
     - about 28,400
     - 74
     - estimate, gearbox about 1,480
   * - 13
     - about 27,000
     - 79
     - estimate, gearbox about 1,420
   * - 12
     - about 25,600
     - 86
     - estimate, gearbox about 1,360

The values nearest 31,000 cells are 15 and 16, about 200 cells apart, which is
well inside the error of the gearbox estimate. ``LANES`` is 16. At 15 the
gearbox stage would bring L to 10, the limit, and a frame would be in flight
for 78 cycles, leaving two cycles of the 80-cycle early window for a table
access. At 16 the data path needs no gearbox, L is 9 and a frame is in flight
for 72 cycles.

RTL freeze
==========

The RTL is frozen at commit 888be45. The first full layout pass, through clock
tree, routing, GDS and a whole sign-off run in both modes, called for no RTL
change: its congestion and clock-slew faults lay in the power grid and the
placement settings. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test. The outline of the section Floorplan,
derived from the trial netlist, is fixed with it.

Clock gating and scan
=====================

Clock gates (``clock_gate``, the kit's ``sg13g2_slgcp_1`` with its test enable
on ``scan_en``) gate each lane, the formatter tile, each bank capture group and
each table write group. Scan is full. Flops are swapped for scan flops after the
floorplan and stitched by placement after a first global placement into eight
chains, each within one clock domain: chains 0 to 6 hold the ``core_clk``
flops in about equal parts and chain 7 holds the ``reg_clk`` flops. No chain
ends on a synchroniser's first stage. In test mode the reset synchronisers are
bypassed. Memory enables are held off while ``scan_en`` is high.

Memories
========

Ten macros from the kit: eight ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (halves A and
B, banks 0 to 3) and two ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (gains). Each half
holds 2,048 x 32 bits, as the two withdrawn ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
did. The gains lie in the two 64x64 macros, word g of macro m holding pixels
16g+8m to 16g+8m+7, byte j at bits 8j+7 to 8j. GAIN register word w is therefore
macro (w div 2) mod 2, word w div 4, bits 32(w mod 2)+31 to 32(w mod 2), written
with the macro's bit mask.

Every macro sits behind a wrapper (``sram_512x32``, ``sram_64x64``). Its BIST
ports are tied inactive and ``A_DLY`` is tied high.

The build's memory list is written at set-up from the installed kit without the
1024x32 shape, and nothing else is changed. Synthesis stops with an error that
names any instance of that shape.

Instance names
==============

.. list-table::
   :header-rows: 1

   * - instance
     - module
   * - ``u_core_reset``, ``u_reg_reset``
     - ``reset_sync``
   * - ``u_register_port``
     - ``register_port`` (register side, crossing and core side of the handshake)
   * - ``u_control_registers``
     - ``control_registers`` (CONTROL, STATUS, BLEND and ramps, table access)
   * - ``u_formatter``
     - ``raster_formatter``
   * - ``u_corner_turn``
     - ``corner_turn`` (eight ``sram_512x32``)
   * - ``u_column_reader``
     - ``column_reader``
   * - ``u_gain_memory``
     - ``gain_memory`` (two ``sram_64x64``)
   * - ``gen_lane[i].u_lane``
     - ``calibration_lane``
   * - ``u_scheduler``
     - ``frame_scheduler``

Floorplan
=========

The outline is a rectangle with a 1.6:1 aspect ratio, wide, sized for 54%
starting utilization: synthesized standard-cell area plus macro area, over the
core area less the keep-out. The keep-out is a square at the south-east corner
whose side is a quarter of the die height. It holds nothing of the block on any
layer: rows are cut, placement and every routing layer are blocked there before
the grid is built, and rails and straps end at its edges.

.. code-block:: text

    north: drum_tick, reg_*, clocks, resets
    +------------------------------------------------------------------+
    |fmt | A0 R0      A1 R0 | register port,     |  G0 R0                |
    |    | channel A        | control            |  gain channel         |
    |    | A2 MX      A3 MX |                    |  G1 MX                |
    W    | B0 R0      B1 R0 | column reader      |  lanes 0..15 in a     E
    |    | channel B        | (8:1 select)       |  column along the     |
    |    | B2 MX      B3 MX |                    |  east edge  +---------|
    |    |                  |                    |             |keep-out |
    +------------------------------------------------------------------+
    south: scan_*, test_mode (west of the keep-out)

The formatter sits at the west edge by the raster pins and writes both halves.
Each half's four banks face one channel, which holds the write drivers and the
bank capture registers. The back-to-back macro rows between the halves are
covered by a full placement blockage. The column reader sits east of the strips
between the two channels. The lanes form a column along the east edge, lane 0
northmost, so each lane's codes leave straight east above the keep-out. Each
lane is held to a band level with its own output pins through global placement
only. The bands are then freed, so that legalisation and the clock tree can put
leaf clock buffers inside the lanes. The gain
pair sits north of the lanes. Macros are placed R0 or MX, so their Metal4 supply
pins run upright and their pins, all on one long edge, face a channel.

The pin order for the raster and driver neighbours is a committed file from
which the flow places the pins. The driver pins lie between the top of the
keep-out and the gain pair's halo, lane 0 at the top.

Outline derivation
------------------

The trial netlist has 441,418 um2 of standard cells, and the ten macros take
8 x 79,720 + 2 x 50,489 = 738,737 um2 (512x32: 416.64 x 191.34 um, 64x64:
784.48 x 64.36 um). At 54% the core less the keep-out must hold
(441,418 + 738,737) / 0.54 = 2,185,500 um2. With a 1.6:1 die of height H, a
core margin of about 7.6 um on each side and a keep-out of (H/4)^2, H comes to
about 1,209 um. The height is rounded to a multiple of 15.12 um (four rows), so
that the keep-out's edge lies on a row edge.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 1,935.36 x 1,209.60 um, aspect 1.6000
   * - core
     - (7.68, 7.56) to (1,927.68, 1,202.04) um, 2,293,402 um2
   * - keep-out
     - 302.40 um square at the south-east corner, 86,895 um2 of the core
   * - starting utilization
     - 53.49% of the core less the keep-out
   * - macro channels
     - 210.8 um between the rows of each half, formatter column 120 um at the
       west edge
   * - pins
     - west 35 (4.2 um pitch), north 84 (1.92 um pitch), east 162 (4.2 um pitch,
       between the keep-out and the gain pair), south 18

These figures come from the trial netlist. The outline is fixed at RTL freeze
and is not resized for later netlists.

Power and layers
================

Metal1 rails and TopMetal1 straps (4 um wide, 75.6 um apart for each net) form
the core grid, outside the keep-out, and the rails join the straps by via
stacks at each crossing. Metal5 carries only the macro grids. A Metal5 strap laid
along a rail takes a via stack down its whole length, which closes Metal2 and
Metal4 to vertical routes; core Metal5 straps every 37.8 um had pushed the
vertical routes onto TopMetal1 and left the global route 20,230 tracks over
capacity. Each macro gets a Metal5 macro grid placed from its own
supply bands, with a strap inside every VDD!, VDDARRAY! and VSS! band (the
64x64's VDDARRAY! band is only 18.9 um tall). The block's supply pins are its
TopMetal1 straps. Nothing is drawn on TopMetal2, which belongs to the chip
supply. Signals route on Metal2 to TopMetal1. The static drop limit is 3% per
rail, with the feed points at the crossings of the chip's TopMetal2 supply
straps, whose pitch the integration notes state.

Timing budgets
==============

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - note
   * - raster inputs and ``rs_ready``
     - 3.5 ns outside, 5.18 ns inside less uncertainty
     - input and output registers beside the west pins
   * - ``drum_tick``
     - 3.1 ns outside
     - drives the E0 decision directly, about 5.3 ns inside
   * - driver bus
     - 4.3 ns outside
     - output register beside the east pins
   * - register port
     - 8 ns each way on ``reg_clk``
     - register side beside the north pins
   * - 512x32 read (E1 to E2)
     - clock to DOUT about 6.4 ns at the slow corner
     - capture register beside each bank's pins, no logic before it
   * - 64x64 read (E2 to E3)
     - clock to DOUT about 5.2 ns at the slow corner
     - capture register beside the macro
   * - crossings
     - bounded by a maximum delay, with no hold check
     - request, acknowledge and held payload between the clocks

The uncertainty and 5% derate leave about 7.9 ns of logic in a core cycle at
the slow corner. Hold into the SRAMs needs delay cells at the fast corner, so the
flow repairs hold with a margin of 0.1 ns there, and the post-route ECO restores
that margin on extracted parasitics.

Extraction
----------

Every timing figure rests on the flow platform's nominal extraction rules, with
the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner,
as sign-off scales it. The kit also carries min, nom and max rules made with
open tools, which its own set-up leaves out. On a minimum-width wire between two
neighbours at minimum spacing they give 3.4 to 3.6 times the nominal rules'
capacitance on Metal1 to Metal5. The SG13G2 Process Specification (sections
2.16 and 2.17) gives area capacitances and thicknesses, from which the two
sidewalls of such a wire make a plate capacitance of 136 to 207 aF/um. The
nominal rules' coupling is 1.3 to 1.4 times that, about what fringe adds, and
the kit's nominal coupling 5.2 to 5.6 times it, which two parallel lines in that
dielectric cannot reach. The nominal rules are therefore the basis. Timed on the
kit's max rules as an analysis, the layout misses setup by 6 ns, which stays
listed as an open risk (Runs, extraction-1).

Clock tree
==========

Both trees are built from the kit's buffers of drive 4, 8 and 16, with no
inverters, in clusters of at most eight sinks (the kit's fanout limit). The
clock transition limit is 150 ps at every pin of both trees, sinks included, at
every corner and in both modes. It stands in the constraints as a maximum
transition on each clock's path and is derived as follows.

* The flops' clock pins are characterized from 18.6 ps to 2.5 ns and the
  512x32 macro's ``A_CLK`` up to 595 ps, so any limit under 500 ps keeps
  every sink inside its tables.
* What binds is the cost in the data paths. At the slow corner each 100 ps of
  clock transition adds about 50 ps to a flop's clock-to-output delay, about
  15 ps to its hold requirement and about 50 ps to the 512x32 macro's access
  time (6.41 ns at 107 ps, 6.46 ns at 192 ps, 10 fF load). At 150 ps these
  cost about 40 ps against a sharp edge, within the uncertainty of 0.26 ns.
* The tree's cells reach it with room. A leaf cluster of eight flops within
  60 um on a buffer of drive 4 or 8 stays under 100 ps at the slow corner (88
  ps at worst in run signoff-4), so the limit binds only at the clock gates,
  whose one size has drive 1, and on the longer branches behind them.
* The same 150 ps is the sign-off limit at the typical corner. Holding it at
  the slow corner as well leaves the typical corner under 90 ps.

The kit has one clock gate, ``sg13g2_slgcp_1``, of drive 1. Behind a gate the
tree builder had placed a sixteen-fold buffer some 35 um away, whose 16 fF input
took the gate's output to 148 ps at the slow corner, and long branches behind
the gates reached 170 ps. After the tree is built, each clock buffer whose loads
see more than 120 ps at the slow corner is sized up, and a gate over that aim
gets a buffer of drive 4 placed at its own position. The aim is 0.8 of the
limit, for what extraction adds to the placement estimate. The post-route ECO
repeats the repair on extracted parasitics with an aim of 140 ps.

The clock-tree check reads the slew at every pin of both trees, the insertion
delay and the skew at each corner and mode on the sign-off run's extracted
parasitics, and fails over the limit.

Post-route ECO
==============

The flow repairs hold with a margin of 0.1 ns on global-route estimates. On
the worst path into a 512x32 macro's ``A_DIN`` the estimate put 116 fF on the
last wire where extraction found 70 fF, and it made the formatter's gated
launch clock 62 ps later. Extracted, with the sign-off corners' capacitance
(0.88 of nominal at the fast corner), the data arrived 115 ps earlier, and its
sharper edge raised the macro's hold requirement from 303 to 329 ps, so the
slack fell from 0.125 to 0.010 ns. The margin is lost to the estimate, not to
routing detours. The ECO stage runs on the routed layout. It extracts it, scales the
capacitance as sign-off does (1.12 slow, 0.88 fast), repairs the clock transition and then
hold with a margin of 0.12 ns, legalizes the new cells, removes the wires of
every net whose pins changed or moved, routes them again incrementally, repairs
antennas, and puts back decoupling cells and fill. It reports the worst hold
slack at each kind of memory input before and after. A later metal-only change
does not use this stage, whose sizing, buffering, legalization, decap and fill
all change the base layers. It uses the route-only script of section
Metal-only changes.

Decoupling
==========

The gaps left in the rows after placement and repair are filled with the kit's
decoupling cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``, with
``sg13g2_fill_2`` and ``sg13g2_fill_1`` in gaps under four sites) before
detailed routing, so that the router's pin access allows for their Metal1.
Plain fill takes what the router and the ECO leave.

Release 1.1 ECO
===============

Release 1.1 adds DARK_COLUMNS (section Dark-column count) as a functional ECO
on the routed database of release 1.0. The release 1.0 RTL, flow and database
stay as they are, and make rebuilds them first. The change to the RTL, the
testbench and the model is a patch that make applies to a copy of the tree.
The RTL change is written as the ECO builds it: a new module
``dark_column_count`` with its 33 registers, taps from ``drv_frame_start`` and
``frame_shown``, a register on the early-tick strobe, the address decode and
clear in ``control_registers``, and the count ORed into ``access_rdata`` ahead
of read_hold's hold multiplexer. The ECO script checks that it starts from the
release 1.0 layout (the checksum of its DEF).

The new logic is derived from the patched RTL, synthesised with the release
1.0 script and settings. Every register that release 1.0 lacks is taken with
its name, and the fan-in cone of its data pin is copied gate for gate, back to
registers of release 1.0 (found by name, since synthesis keeps every register
name) or ports. Each release 1.0 signal reaches the copy through a new buffer
beside its driver, so that no release 1.0 net gains more than one load. A
register already at the fanout limit of eight (``u_scheduler.window``) hands
its scan successor's scan data pin, which only shift mode times, to that
buffer. Synthesis merged read_hold's hold multiplexer into the read logic, so
no ``access_rdata`` net exists in release 1.0. The count therefore joins at
read_hold's data pin through one and-or gate a bit:
D | (finished & count), where finished is the access-finished condition for
address 0x002 rebuilt from registers (request_synced and not acknowledge, the
address decode, and macro_write, read_wait[2] or neither read_wait[0] nor
read_wait[1], since DARK_COLUMNS never waits). Because the term is gated by the
finished access, read_hold's own output is never fed back into it.

The new cells are placed at the mean of the cells they connect to, with every
release 1.0 cell locked, and legalised into the gaps that removing every decap
and filler cell leaves. The registers are scan flops, as everywhere in the
block. Their clock comes from a new branch buffer on the nearest ungated
core_clk branch with a spare load, a copy of its neighbour, driving five new
leaf buffers of at most seven registers each, so the new registers sit at the
same depth as their neighbours. Reset and scan enable come from the nearest
nets of the core reset (after its test-mode multiplexer) and of the scan
enable with a spare load, through new buffers. New nets over eight loads are
split by location. The 33 registers join the nearest core_clk chain as one
segment, ordered from the chain's previous register, so that chain grows from
589 to 622.

Then come incremental global and detailed routing, extraction, hold and setup
repair on the extracted parasitics scaled as sign-off scales them, with every
release 1.0 cell and net set dont_touch, decap and filler, antenna repair and
plain fill. A release 1.0 cell that moved stops the script.

Release 1.2 ECO
===============

Release 1.2 removes erratum U1 (section Bank reads) as a functional ECO on the
routed database of release 1.1. Releases 1.0 and 1.1 stay as they are, and
make rebuilds them first. The change to the RTL, the testbench and the model is
a patch that make applies on top of release 1.1's patched copy. In the RTL the
full-match term of each half is masked by the LOAD rise:

.. code-block:: systemverilog

   assign full_match[half] = holds_period[half] & (half_state[half] == Full) & ~load_rise;

The mask reaches the frame decision only. The half-state machines keep their
own FULL decode, in which the LOAD rise already has priority, so a masked half
still returns to FREE. ``load`` and ``load_previous`` are registers, so the
mask joins the register side of the decision, and ``drum_tick``, which only
gates the decision, gains no gate level on its input path. No register, port or
clock is added.

Before any layout, release 1.1's final netlist is compared register by register
with the release 1.2 RTL, resynthesised with the release 1.0 script and
settings (``make earlier-strips-changes``). The next state of exactly these 14
registers differs, and the check fails on any other change set:
``u_scheduler.frame_shown``, ``u_control_registers.status[0]`` (UNDERRUN),
``u_column_reader.read_enable[0]`` and ``read_enable[4]`` (the first word of
half A and of half B), ``u_column_reader.read_half`` and
``u_column_reader.read_address[8:0]``. No half-state register changes.

The nets that carry the full-match terms have no names in the netlist, so they
are found by their function. A script simulates the fan-in cone of the 14
registers in release 1.1's final netlist with 4,096 random vectors, in about
half of which each half's strip equals the period, and takes every net equal
to ``full_match`` of a half or to its complement. It stops if a half has none.
In release 1.1 it finds one net for each half, driven by a NOR2 of the state
decode and the strip compare. The edit adds one gate for ``load & ~load_previous``
and, for each half, one gate (``sg13g2_nor2b_1``) that takes over every load of
the term. Made first on a copy of release 1.1's final netlist, the edit is
proved equal to the release 1.2 RTL, and register by register to its
resynthesised netlist (``make earlier-strips-edit``).

The ECO script makes the same edit on the database. It finds the two load
registers and the term nets by name, and stops unless each net has the driver
and the loads that the netlist gave and each load register has a spare load
under the fanout limit. The three cells are placed between the load registers
and the term drivers, with every release 1.1 cell locked, and legalised into
the gaps that removing decap and filler leaves. Each term's driver keeps one
load, the new gate, so no release 1.1 cell is left without loads and none is
removed. Then come incremental global and detailed routing, extraction, hold
and setup repair on the extracted parasitics with every release 1.1 cell and
net set dont_touch, decap and filler, antenna repair and plain fill, as in
release 1.1. The script checks that it starts from the release 1.1 layout (the
checksum of its DEF) and stops if a release 1.1 cell moved. In run
earlier-strips-1, sign-off counts 3 cells added, none moved, removed or
resized, and 7 nets rerouted.

Where the term nets cannot be found, the fallback is to copy the data cones of
the 14 registers from the resynthesised netlist, as release 1.1 copied its new
registers' cones, and to remove the release 1.1 cells that the old cones leave
without loads, listed before the run. Every copy then carries ``drum_tick``, so
its tick paths are timed and reported. The fallback was tried on the same
start outside the release (``make earlier-strips-trial-cones``, run
earlier-strips-trial-1).

Release 1.3 spare cells
=======================

Releases 1.1 and 1.2 were made on all layers, because the layout had no spare
cells. Release 1.3 adds clusters of spare cells, so that a later fix of about
release 1.2's size (a few gates and a register) can be made on the metal and
via masks alone, with every cell, well, Activ, GatPoly and contact shape kept.
A change of release 1.1's size (33 registers) remains an all-layer ECO. Release
1.3 changes no function: its RTL, testbench and model are release 1.2's, and
release 1.2's routed netlist is the reference for equivalence.

Each cluster holds what a typical fix needs, with the tie cells for its inputs:

.. list-table:: Cluster content
   :header-rows: 1

   * - instance (``spare_cNN_`` and)
     - cell
     - count
   * - ``inv_0``, ``inv_1``
     - ``sg13g2_inv_1``
     - 2
   * - ``nor2_0``, ``nor2_1``
     - ``sg13g2_nor2_1``
     - 2
   * - ``nand2_0``, ``nand2_1``
     - ``sg13g2_nand2_1``
     - 2
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - 1
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 1
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
   * - ``buf``
     - ``sg13g2_buf_1``
     - 1
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - ``tielo_0`` to ``tielo_2``
     - ``sg13g2_tielo``
     - 3
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 1
   * - ``clock_leaf``
     - ``sg13g2_buf_4``
     - 1
   * - ``scan_enable``, ``scan_hop``
     - ``sg13g2_buf_1`` (the hop may be a delay cell after hold repair)
     - 2

Every data input of a spare gate and the flop's ``D`` are tied low, 23 pins on
three tie-low cells of at most eight pins each (the kit's fanout limit). The
gates' outputs are unconnected, and the gates and tie cells are marked
dont_touch. The flop's ``RESET_B`` is active low, so it is tied inactive by the
tie-high cell. The cluster nearest the register port (``spare_c01``) also holds
``reg_flop``, a second flop on ``reg_clk`` with its own ``reg_clock_leaf``,
``reg_scan_enable`` and ``reg_scan_hop``, for a fix on the register side of
the crossing; its ``D`` is the 24th tie-low pin and its reset shares the
tie-high cell.

Every functional standard cell must have a complete cluster within 200 um
(Manhattan distance, centre to centre, to the cluster's farthest gate or flop).
The clusters stand on the points of an even tiling of the core (1,920.00 x
1,194.48 um) with pitches of at most 170 um, which gives 12 x 8 tiles of
160.00 x 149.31 um. A tile's farthest point is (160.00 + 149.31) / 2 = 154.66
um from its centre, so each spare cell may stand at most 45 um (200 - 154.66,
rounded down) from its point. Tile centres on a macro or its 4 um halo, in a
placement blockage (the keep-out and the rows between the corner-turn halves)
or in a bank channel get no cluster, which leaves 52 of the 96. The grid points
above and below the two channels between the corner-turn banks fall on the
banks, so each channel gets its own row on its centre line (y 304.29 and 905.31
um). A channel is 202.78 um tall, so a cell on its edge row is 101.39 um from
that line, and the points may be at most 2 x (200 - 45 - 101.39) = 107.22 um
apart: 8 points 104.76 um apart over the channel's 838.08 um. That makes 68
clusters, 817 spare gates and flops, or 2.3% of release 1.2's 35,635 standard
cells (one cluster for every 524). The points are derived from the start
layout's DEF by ``eco/spare_cells/grid.py``.

Each spare flop has its own leaf buffer (``sg13g2_buf_4``, the tree's leaf
cell) on a new branch buffer (``sg13g2_buf_8``). A branch buffer hangs from the
nearest ungated ``core_clk`` branch net with a spare load: a net at least five
buffers below the clock port, reached through buffers alone, that drives only
buffers and clock gates. A spare flop then sits about as deep in the tree as
its neighbours, not on the trunk's early arrival. A branch takes the leaves of
clusters within 350 um of its first one, up to eight. Where the nearest branch net with
room is far (the lanes' clocks are all gated), the branch buffer stands at
that net's pin and new repeaters (``sg13g2_buf_8``) carry the branch towards
its leaves at most 250 um apart, so that no release 1.2 net gains more than a
short stub. The ``reg_clk`` spare hangs the same way from ``reg_clk``'s tree.
Scan enable comes through the cluster's new buffer from the nearest
scan-enable net with a spare load, in true polarity. No release 1.2 clock,
scan-enable or scan net gains a register pin, and each net tapped gains one
buffer input only where it had fewer than eight loads.

Each spare flop joins the chain link nearest its place, on a chain of its own
clock that is shorter than the longest (622 flops), so the shift length stays
622. The hop buffer takes over the next flop's place on the link's net, which
keeps its load count, and drives the spare's ``SCD``. The spare's ``Q`` drives
only the next flop's ``SCD``. The chain table of release 1.3 is in the
integration notes.

A later use of a spare gate must disconnect its inputs from the tie net and
connect its output. A spare flop used as a register must have ``D`` moved to
its data and ``RESET_B`` moved from the tie-high cell to the reset net of its
domain (the core reset after the test-mode multiplexer, for ``core_clk``). Its
clock, scan enable and chain place stay, so it shifts as before, and its ``Q``
may take functional loads beside the next ``SCD``.

The spares are added by an ECO on release 1.2's routed database
(``eco/spare_cells/spares.tcl``). It checks the start layout's DEF checksum,
removes decap and filler, locks every release 1.2 cell, creates each cluster in
a block around its point and legalises it into the nearest gaps, and stops if
a spare cell stands over the cap from its point. It then ties, clocks and
stitches the spares, routes the changed nets incrementally, extracts, repairs
slew and hold on the new nets only (every release 1.2 cell and net set
dont_touch), and puts back decap, antenna repair and filler. A release 1.2 cell
that moved stops the script.

The sign-off configuration freezes release 1.2's ports, placement, pins, pin
order and outline, and bounds the cells added at 1,572: 68 clusters of 19
cells and the register port's four (1,296), at most two clock buffers above
the leaves for each of the 69 spare flops (138), and at most two repair cells
for each (138). In run spare-cells-1 the ECO added 1,391: the 1,296 cluster
cells, 25 branch buffers with 8 repeaters, and 62 hold-repair cells on the scan
hops, with no release 1.2 cell moved, removed or resized. ``make
spare-cells-check`` reads the final DEF and fails on a
missing or incomplete cluster, a spare cell over the cap, a spare gate with an
untied input or a loaded output, a spare flop that breaks its own rule (data
tied low, reset tied high, clock on a new leaf of its own domain, scan enable
and scan data through new buffers, on a chain, no other load), a chain over
622 flops, or a functional standard cell farther than 200 um from a complete
cluster. A table of the clusters, generated from the final DEF, is the
document Spare cells (in doc/).

Metal-only changes
==================

A later metal-only change goes through a route-only script
(``eco/spare_cells/metal_only.tcl``), not through the post-route ECO. The
change is written as a list of reconnections of existing pins. The script
records every cell and every net's wiring, makes the reconnections, removes
the wiring of the touched nets, routes them incrementally with every other
wire in place, and cures antenna violations by layer changes (metal bridges)
alone. It runs no repair, legalisation, decap or fill, and stops if any cell
was added, removed, moved or resized. Its sign-off configuration keeps the base
layers frozen, with no cell added.

Before release 1.3, the script was tried on a known change
(``make spare-trial``, outside ``make signoff``). The spare script adds the
spares to release 1.1's routed database, and release 1.2's load-rise mask is
then made there from one cluster: the 2:1 multiplexer gives
``load & ~load_previous``, each half's mask is a NOR2 fed by an inverter on the
term, and the cluster's spare flop becomes a copy of ``load_previous`` with its
data and reset moved. The trial configuration signs the result off against
the resynthesised release 1.2 RTL, frozen against the spare database with
base layers, ports, pins, pin order and outline kept and no cell added. In run
spare-trial-1 it used cluster spare_c18, rerouted 14 nets on Metal1 to Metal5
and moved no other wire, and gave SIGNOFF PASS.

On a filled layout (release 1.4 and later) the script must also redo the
metal fill that a change disturbs, and keep the base layers' fill as released.
The layers of a change's new wires are not known before routing, so after the
incremental global route it removes the metal fill on every layer from Metal1
to TopMetal1 within a margin of each touched net's guides: the net's class
keep-away or the layer's fill spacing, whichever is larger, plus one routing
track of the layer that needs most (5.28 um for a net of class ``other``, from
TopMetal1's 3 um fill spacing and 2.28 um pitch). After detailed routing it
removes any fill that a new wire came closer to than that, since the router
treats fill as an obstruction at wire spacing. The cleared boxes are then
refilled on metal layers alone by the fill script, which keeps each layer's
fill spacing to the fill that stays around the boxes. Activ and GatPoly fill are copied from the released
GDS, never generated again. Sign-off's frozen base layers compare cells and
places from the DEF and cannot see GDS-only shapes, so an own check
(``eco/fill/compare_front_end.py``) compares every front-end layer of the
changed GDS with the released one, flattened, from the wells to the contacts,
fill included. It fails on a copy with one Activ fill shape moved (``make
front-end-bad``).

The trial was repeated on a filled trial base, release 1.1's spare layout with
fill by the same rules and classes (``make fill-trial``, outside ``make
signoff``). The same 14 nets were rerouted and no other net's wires changed.
The script removed 1,900 fill shapes in 104 boxes (674, 403, 482, 284 and 57 on
Metal2 to TopMetal1) and the refill put back 1,663, since it lays a new
pattern beside the new wires. The front-end layers of the changed GDS equal
the base's on all twelve layers that it holds. Its configuration signs it off
frozen against the filled base, with base layers kept and no cell added (run
fill-trial-2; run fill-trial-1 had refilled 3 um inside the boxes).

Release 1.5 (section Release 1.5 tick-seen bit) is the first such change on a
released layout, and it taught the following. A tap is found by query and its
load count checked, and release 1.1's tap buffers and named decode nets had
loads to spare, so no tap needed a spare buffer. A decode net built for one
use need not suit another: release 1.1's done includes the last cycle of a gain
access, which is right for a read and wrong for a write, and the equivalence
of the edited netlist copy found it before any layout, so that proof comes
first. The comparisons pair registers by name, so the RTL register takes the
spare flop's name, and the unused spare flops are taken out of the copies. A
cluster has one AOI21 and one mux, and a fix of this size took 20 spares from
three clusters, with muxes and OAI21 gates tied as AND2, NAND2 and NOR2, where
the plan counted 16 gates. Using the clusters at the register port leaves 525
cells there without a complete cluster within 200 um, so a later change at the
register port must reach farther clusters. The fill-aware timing check found
what sign-off cannot: two gates added after release 1.1's and-or ate the slow
read logic's fill-aware margin, so the bit was moved onto that gate's product
side, off the slow path. Clearing the fill on every layer changed TopMetal1's
mask for fill alone; putting back the shapes that no new wire needs would keep
that mask. The router still moved the wires of two untouched nets beside the
new ones, which cost one of them 10 ps of fill-aware setup slack.

Release 1.4 fill and density
============================

Release 1.3 left the GDS unfilled. Release 1.4 fills the layers that the
block owns, as an ECO on release 1.3's routed database, so that the kit's
density rules can be met and the chip's filler has nothing to do over the
block. It adds no cell and changes no wire or function: the RTL, testbench and
model are release 1.2's, release 1.3's spares stay, and release 1.2's routed
netlist is the reference for equivalence.

The block fills Activ, GatPoly, Metal1 to Metal5 and TopMetal1 inside its
outline. TopMetal2 belongs to the chip supply and gets no fill, and the
keep-out stays empty on every layer for the SoC's process monitor. Metal and
TopMetal1 fill are floating shapes in the routed database, so that they are in
the DEF (section FILLS) and the GDS. Activ and GatPoly fill are added to the GDS
alone, outside every cell and macro, because a device layer may not lie over a
cell. No fill goes over a macro on Metal1 to Metal4, which the banks' abstracts
obstruct. The project's own fill script (``eco/fill/fill.py``) reads release
1.3's GDS, whose wires carry their net names, and writes the fill by the rules
of ``eco/fill/rules.json``. The installed platform's fill rules also fill
TopMetal2 and fill up to the outline, so they are not used.

.. list-table:: Fill by layer
   :header-rows: 1

   * - layer
     - fill shapes (um)
     - to the outline and the keep-out's edges
     - to other shapes
   * - Metal1
     - 3.6 squares, then 2.0 and 1.0 wide pieces
     - 0.42 um
     - by net class (below)
   * - Metal2 to Metal4
     - 5.0 squares at 0.45 um spacing, then 5.0 x 2.0 down to 1.0 x 1.0
     - 0.42 um
     - by net class; none over a macro
   * - Metal5
     - 4.0 squares at 1.0 um spacing, then smaller pieces
     - 0.42 um
     - by net class
   * - TopMetal1
     - 8.0 and 5.2 squares at 3.2 um spacing
     - 3 um
     - 3 um, or more by net class
   * - Activ
     - 3.4 squares, rows 7.0 um apart
     - 1.1 um
     - 1.1 um from every cell and macro
   * - GatPoly
     - 5.0 x 1.4, in the rows between the Activ fill
     - 1.1 um
     - 1.1 um from every cell and macro and from the Activ fill

The distances to the outline and the keep-out's edges are the kit's fill
spacing to metal (MFil.c, TM1Fil.c, AFil.c and GFil.d), because the chip may
route at the abstract's minimum spacing just outside the block and inside the
keep-out. An own check of the final GDS (``make fill-check``) holds these
distances, finds no fill in the keep-out and nothing on TopMetal2, and fails on
a copy with one Metal3 fill shape 0.2 um inside the west edge
(``make fill-check-bad``).

Keep-away by net class
----------------------

Fill beside a wire adds capacitance to it. Metal2 to Metal5 carry only 12 to
19% of drawn metal against the kit's global minimum of 35% (Mn.j), so fill is
needed over most of the block, and its keep-away is set by net class from the
timing budget. A net takes the first class of the table that lists it; the
keep-away is the plan-view distance to fill on the wire's own layer (beside)
and on the metal layers directly above and below.

.. list-table:: Keep-away by net class
   :header-rows: 1

   * - class
     - nets
     - beside / above and below (um)
     - bound on Metal2 (aF/um)
   * - ``clock_trunk``
     - 11
     - 8 / 4
     - 13.7
   * - ``clock``
     - 1,311
     - 1.5 / 0.5 on Metal2 and Metal3, 2 / 1 elsewhere
     - 72.7
   * - ``critical_wide``
     - 130
     - 3.5 / 1.5
     - 32.5
   * - ``critical``
     - 3,532
     - 1 / 0.5 on Metal2 to Metal4, 3.5 / 1.5 elsewhere
     - 92.9
   * - ``other``
     - 31,773
     - 0.42 / 0 (3 um beside on TopMetal1)
     - 190.6

The classes are derived on release 1.3's layout and sign-off parasitics by
``make fill-classes``, round by round, with each net's bound as below:

* Clock nets whose worst pin exceeds 148 ps at the slow corner with the bound
  at the clock class's keep-away form the trunk class (11 nets). The binding
  trunk, ``clknet_1_0__f_core_clk``, is 1,502 um long, 704 um of it on
  TopMetal1, and drives its worst load at 121.9 ps without fill and 0.49 ps per
  fF; its bound at 8 / 4 um is 47.8 fF and takes the pin to 147.9 ps. The
  clock transition limit of 150 ps leaves 17 ps over the 133 ps of run
  spare-cells-1.
* Every data net starts in ``other``. Each round times both modes at the slow
  corner with the bound and moves every net of the worst setup path to each
  endpoint under +30 ps into ``critical``; a path whose nets are all critical
  already moves them to ``critical_wide``. Twelve rounds leave none (func
  setup from -4.246 ns in the first round to +0.035 ns, shift +0.084 ns). The
  binding path runs to a 512x32 bank's ``A_ADDR[0]`` through four nets of
  about 400 um on TopMetal1, where the fill's own spacing of 3 um already sets
  a large bound.
* The smaller keep-aways on Metal2 to Metal4 of ``critical`` and on Metal2 and
  Metal3 of ``clock`` are there for density: with 3.5 / 1.5 um and 2 / 1 um on
  every layer the classes also converge, but Metal2 and Metal3 reach only 33.3
  and 34.4%.

The bound of a net takes the fill as grounded and present along every routed
segment at its class's keep-away (fill floats, so this bounds it). The
permittivity comes from the maximum area capacitance between metal layers and
the isolator thickness of the SG13G2 Process Specification (sections 2.16 and
2.17), 44.3 aF/um. The beside term is the sidewall plate of both sides at the
keep-away, or at the layer's fill spacing where that is wider (3 um on
TopMetal1). The term of each adjacent layer is the plate over the wire's width
where fill may lie over it, and otherwise each strip of the wire taken at its
distance from the nearer fill edge. Every term is raised by 1.4 for fringe,
the upper end of the nominal rules' coupling against the plate (section
Extraction). At minimum spacing the beside term gives 289 aF/um against 235
aF/um from the nominal rules, so the bound stays above the basis of every other
figure. Over the block the bound adds 342 pF to the 1.12 / 1 / 0.88 scaled
capacitance of sign-off's SPEF.

Fill and timing
---------------

Sign-off extracts the routed wires without the fill: on release 1.4's layout
its three SPEF files are identical to release 1.3's (run fill-extraction-1),
although the DEF that it reads holds every fill shape. Sign-off's timing, power
and the views' parasitics and Liberty are therefore of the wires without fill.
The project's own fill-aware timing check stands in (``make fill-timing``, run
by ``make signoff`` on release 1.4).

Each net's bound is added to its ground capacitance in sign-off's SPEF at each
corner, spread over the net's nodes in proportion to their own ground
capacitance, in the file's base unit, so that the corner's scale (1.12 slow,
0.88 fast) applies to it as to the wires. The check times the layout at the
slow and fast corners in both modes, one corner per session, with the
committed constraints. Late arrivals take the bounded parasitics and early
arrivals the extracted ones, so setup carries the bound on the launching clock
and the data, and hold carries it on the capturing clock alone, since fill on
a data path only delays it. Each session shows this at one clock sink, whose
early arrival must not move. Without the bound the check must match sign-off's
slack within 5 ps. It fails on negative setup or hold slack with the bound, on
a clock pin over 150 ps, and on a session that ends early or a report that it
cannot read, and it fails with the clock classes filled at the kit's minimum
(291 clock pins over 150 ps, worst 262.1 ps; ``make fill-timing-bad``).

.. list-table:: Worst slack without and with the fill bound (ns)
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, fast
     - worst clock pin, slow
   * - func
     - +1.140 / +0.035
     - +0.133 / +0.076
     - 132.6 / 147.9 ps
   * - shift
     - +1.217 / +0.084
     - +0.133 / +0.076
     - 132.6 / 147.9 ps

The integration notes give each port class's margin with the bound.

Densities
---------

.. list-table:: Density by layer, drawn and fill over the die (%), and the kit's limits
   :header-rows: 1

   * - layer
     - release 1.3
     - release 1.4
     - 800 um windows, release 1.4
     - global limits
     - window limits
   * - Activ
     - 36.77
     - 37.02
     - 35.5 to 40.7
     - 35 to 55 (AFil.g, g1)
     - 25 to 65 (AFil.g2, g3)
   * - GatPoly
     - 24.05
     - 24.17
     - 22.9 to 27.9
     - 15 or more (GFil.g)
     -
   * - Metal1
     - 38.23
     - 39.72
     - 36.5 to 42.1
     - 35 to 60 (M1.j, k)
     - 25 to 75 (M1Fil.h, k)
   * - Metal2
     - 15.36
     - 35.59
     - 26.6 to 42.1
     - 35 to 60 (M2.j, k)
     - 25 to 75
   * - Metal3
     - 19.46
     - 36.19
     - 27.8 to 43.0
     - 35 to 60
     - 25 to 75
   * - Metal4
     - 18.50
     - 37.63
     - 28.2 to 45.6
     - 35 to 60
     - 25 to 75
   * - Metal5
     - 12.31
     - 38.03
     - 26.9 to 49.1
     - 35 to 60
     - 25 to 75
   * - TopMetal1
     - 14.61
     - 27.34
     - 21.2 to 32.0
     - 25 to 70 (TM1.c, d)
     -
   * - TopMetal2
     - 0
     - 0
     - 0
     - 25 to 70 (TM2.c, d), the chip's
     -

The figures come from ``make fill-density`` on the final GDS files (macros'
own layers included), with windows 800 um wide on a 400 um step and a last row
and column flush with the far edges. Activ, GatPoly and Metal1 meet their rules
without fill, because the rows are full of cells. Activ and GatPoly fill finds
room only outside the rows and macros (0.25 and 0.12% of the die). Metal2 to
Metal5 meet the global minimum with 1.1 to 3.0 points to spare, Metal2 least,
because no fill may go over the banks on Metal1 to Metal4 and the clock and
critical classes keep fill away from some 5,000 nets.

Density is judged by the kit's density rules in a second sign-off
configuration of release 1.4's layout, which equals the release's own in all
else and runs the decks alone. TopMetal2's global minimum (TM2.c, 25%) cannot
be met by a block that draws no TopMetal2, so that row is the chip's and is
listed pending with its figure. The integration notes ask the chip for a fill
blockage over the block on Activ and Metal1 to TopMetal1, with the keep-out
left open, and for none on GatPoly, because the kit flags a GatPoly no-fill
area larger than 400 um on a side (GFil.i).

Electromigration
================

The supply grid and the signal nets are held to the SG13G2 Process
Specification's maximum current densities (section 2.15, measurement condition
A.v) taken to 125 C, the temperature at which the block is timed. The document
states them for less than 0.01% failures in 11 years of operation at 105 C and
gives for this process neither a figure at another temperature nor a derating.
The limits are therefore derated by Black's equation (J. R. Black,
"Electromigration - A Brief Survey and Some Recent Results", IEEE Transactions
on Electron Devices, 1969), with T in kelvin::

    J(125 C) / J(105 C) = exp((Ea / (n k)) (1 / 398.15 K - 1 / 378.15 K))

The activation energy Ea = 0.9 eV and the current exponent n = 1 are this
project's assumption for aluminium-copper lines, not figures of the Process
Specification. They are the high end of the activation energy and the low end
of the exponent usually taken for that metal system (0.7 to 0.9 eV, n = 1 to
2), which gives the smallest limit for a derating upward in temperature. The
factor is 0.2497, where 0.7 eV with n = 2 would give 0.58. Contacts and vias
take the same factor, because section 2.15 states their limits under the same
condition and gives them no rule of their own.

.. list-table:: Current limits
   :header-rows: 1

   * - layer
     - 105 C, Process Specification
     - 125 C, checked
   * - Metal1
     - 0.36 mA up to 0.36 um wide, 1 mA/um wider
     - 0.090 mA, 0.250 mA/um
   * - Metal2 to Metal5
     - 0.6 mA up to 0.3 um wide, 2 mA/um wider
     - 0.150 mA, 0.499 mA/um
   * - TopMetal1, TopMetal2
     - 15 and 16 mA/um
     - 3.75 and 4.00 mA/um
   * - Cont, Via1 to Via4
     - 0.3 and 0.4 mA a cut
     - 0.075 and 0.100 mA a cut
   * - TopVia1, TopVia2
     - 1.4 and 10 mA a cut
     - 0.350 and 2.50 mA a cut

The grid check (``make em-grid``) reads sign-off's current in every segment of
VDD and VSS, which sign-off solves at the workload's power at the typical
corner. It scales every current by the highest of the three corners' power
over that power (the fast corner, 32.24 against 26.04 mW) and by 157/128, the
workload's average frame spacing against the peak of one frame per 128
cycles, 1.518 in all. The ungated clock tree's share is scaled too, which
errs on the safe side. Each wire segment is held to the limit of the width that
it lies on, and each via to its cut count. It gives the current through each
chip feed point, for the chip's TopVia2 arrays.

The signal check (``make em-signal``) takes each net's capacitance from the
slow corner's SPEF (1.12 times nominal) with the net's fill bound added
(section Fill and timing), the highest supply (1.32 V) and the workload's
toggle rate. The average current is C V times the toggle rate, checked at the
driver's first routed segment and first via against the limits above. Clock
nets ahead of every clock gate, from the ``core_clk`` and ``reg_clk`` ports
through the clock buffers to the register clock pins and the clock gates'
inputs, toggle every cycle at any workload and are taken at their own rate
(115.2 and 50 MHz). The ratio 157/128 applies to the gated clock branches and
to data nets. A clock net counts as ungated only if the walk back from it
reaches a clock port through cells with one input and one output, so a clock
gate or any other cell leaves the nets behind it scaled. RMS and peak currents
are reported but unchecked, since the document gives no limit for them.

Both checks report the worst figure of each layer or kind of net against the
limits at 105 C and at 125 C. They fail on any segment, via or net over its
125 C limit and list it with its cause (the wire's width, or the via, its cut
count and place). Each is seen
to fail once on a raised input that lies between its two limits (a Metal1 grid
segment at 0.15 mA before scaling, and ``clknet_0_core_clk`` at three times its
rate). A net over its limit in a metal-only change is mended by a second cut
at its driver (a via edit), because the route-only script would reroute the
whole net and clear its fill. The integration notes give release 1.4's margins
(run em-125-1).

Dynamic drop is given as a first-order estimate, not a check. The charge of
one core cycle at the peak rate and the fast corner (258 pC) is taken to flow
in the half period after the core_clk edge, against the 2.43 nF of the decap
cells (gate area from their layout, gate-oxide capacitance from section 2.16 of
the Process Specification) and the grid's resistance (from sign-off's static
drop). It ignores the capacitance of the cells that do not switch and of the
macros, and the package.

Release 1.5 tick-seen bit
=========================

Software cannot see the drum ticks: T is not readable, TICK_EARLY needs two
close ticks with ENABLE high, and with ENABLE high and no tick the block waits
without a sign. Release 1.5 adds STATUS bit 3, TICK_SEEN (section Register
map), so that before an exposure software can clear it, wait one column
period and read it again. It is the first change made by the metal and via
masks alone on a released layout, release 1.4's routed and filled database:
every cell, well, Activ, GatPoly and contact shape of release 1.4 stays, its
fill included, and no cell is added, moved or removed.

The RTL change (``eco/tick_seen/rtl.patch``, on release 1.2's patched copy) is
written as the change builds it. The bit's register sits at the top level and
is named ``spare_c08_flop``, after the spare flop that holds it, because the
comparisons pair registers by name. Its next state is ``drum_tick | (bit &
~clear)``, where the clear is a performed STATUS write with data bit 3 set, and
``control_registers`` ORs ``status_select & bit`` into bit 3 of
``access_rdata``. A change that needed a new cell would not be release 1.5.

Logic and spares
----------------

Synthesis merged read_hold's hold multiplexer into the read logic and keeps
no name on a combinational net, so neither ``access_rdata`` nor a STATUS
select or write net exists in release 1.4. The bit therefore joins at read_hold[3]'s data pin,
as release 1.1's count did: ``D | (finished & bit)``. STATUS reads 0 at bit 3
and the term is 0 outside a finished STATUS access, so read_hold keeps its
held value between accesses. Release 1.1 already added an and-or gate there,
``eco_dark_read_data_3``, which gives ``read logic | (dark enable & count)``,
and the bit enters on that gate's product side: its A1 becomes ``dark enable |
finished`` and its A2 ``finished ? bit : count``, which is right because a
DARK_COLUMNS and a STATUS access never finish together. A first layout put a
second and-or after that gate. It added 0.35 ns to the slow read logic's
crossing into read_hold[3], and the fill-aware timing check failed it at
-0.267 ns, where release 1.4 had +0.083 ns. On the product side the bit misses
that path. The finished access is
decoded from the held address and release 1.1's decode nets (address bit 0
set, bits 1 to 4 clear, bits 5 to 11 clear, access valid, and done). Release
1.1's done also holds in the last cycle of a gain access, where STATUS is not
performed, so the clear is qualified again with neither ``macro_write`` nor
``read_wait[2]``, which with done leaves the gain memory idle: clear =
finished & ``held_we`` & ``held_wdata[3]`` & ~(``macro_write`` |
``read_wait[2]``).

The flop is taken from cluster spare_c08, whose clock arrives at 1.603 ns at
the slow corner with derates at 1, within the functional registers' 1.419 to
1.633 ns. A flop clocked later would eat into the tick's hold at the flop, and
one clocked earlier would launch ahead of read_hold. The cluster stands beside
read_hold[3] (flop at 1,048.3, 975.2 um; read_hold[3] at 1,052.6, 986.6 um).
Cluster spare_c01, at the register port's held registers 150 um north, gives
the address decode, the next state and the write term. Its own flop arrives at
1.728 ns and is not used. The read's select is the 2:1 mux of cluster
spare_c09, 130 um east. Twenty spares are used (document Spare cells). A mux
with A0 on its tie-low cell serves as an AND2, an OAI21 with A2 low as a NAND2,
and an OAI21 with B1 on the tie-high cell as a NOR2. An AOI21 with A2 on the
tie-high cell and an inverter make an OR2.

.. list-table:: Gates
   :header-rows: 1

   * - spare
     - output
     - function
   * - spare_c01_nor2_0, spare_c01_nor2_1
     - ``tick_seen_address_bits_1_2_clear``, ``..._3_4_clear``
     - address bits 1 and 2, 3 and 4 clear
   * - spare_c08_nand2_0, spare_c08_inv_1, spare_c08_nor2_1
     - ``tick_seen_lower``
     - address bit 0 set and bits 1 to 4 clear
   * - spare_c01_nand2_0, spare_c01_nand2_1, spare_c08_nor2_0
     - ``tick_seen_upper``
     - bits 5 to 11 clear, access valid and done
   * - spare_c08_mux2
     - ``tick_seen_status_finished``
     - finished STATUS access
   * - spare_c01_oai21, spare_c08_oai21, spare_c01_inv_1
     - ``tick_seen_write``
     - ``held_we`` with the gain memory not finishing
   * - spare_c01_mux2, spare_c08_nand2_1
     - ``tick_seen_kept``
     - not the clear
   * - spare_c01_aoi21, spare_c01_inv_0
     - ``tick_seen_next``
     - the flop's next state
   * - spare_c08_flop
     - ``spare_c08_scan_out_net``
     - TICK_SEEN, reset by the core reset; clock leaf and chain place kept
   * - spare_c08_aoi21, spare_c08_inv_0
     - ``tick_seen_read_enable``
     - dark enable or finished STATUS access, to ``eco_dark_read_data_3``/A1
   * - spare_c09_mux2
     - ``tick_seen_read_selected``
     - the bit in a STATUS access, else DARK's bit 3, to
       ``eco_dark_read_data_3``/A2

Nine nets run between spare_c01 and spare_c08, about 150 um: the two address
pairs, ``tick_seen_address_upper_set``, ``tick_seen_access_pending``,
``tick_seen_gain_not_done``, ``tick_seen_write_one`` and ``tick_seen_next``
south, ``tick_seen_write_inverted`` and ``tick_seen_kept`` north, with the
bit itself to both. The bit and the finished access go 130 um east to
spare_c09, and its select comes back to ``eco_dark_read_data_3``.

Every tap is found by query, and the script stops if a register or named net
is missing or already has eight loads, the Liberty fanout limit.

.. list-table:: Taps
   :header-rows: 1

   * - signal
     - net
     - loads before
   * - ``drum_tick`` after its input buffer
     - release 1.1's tap ``eco_dark_tap_drum_tick_net``
     - 1
   * - ``held_addr[0]`` to ``[4]``
     - release 1.1's taps ``eco_dark_tap__0161__net`` to ``..._0165__net``
     - 2 each
   * - ``held_we``
     - release 1.1's tap ``eco_dark_tap__1376__net``
     - 1
   * - ``held_wdata[3]``
     - its output ``_0803_``
     - 2
   * - ``macro_write``, ``read_wait[2]``
     - release 1.1's taps ``eco_dark_tap__1378__net``, ``..._1371__net``
     - 2 each
   * - bits 5 to 8 and 9 to 11 clear, access valid, done
     - ``eco_dark_read_middle_net``, ``..._high_net``, ``..._valid_net``,
       ``..._done_net``
     - 1 each
   * - core reset
     - ``net7731``, the net with a free load nearest the flop in the buffer tree
       of ``status[0]``'s reset (51 um)
     - 4
   * - dark enable, DARK's bit 3
     - ``eco_dark_read_enable_net_fanout_0_net`` and ``eco_dark_cone_43_net``,
       moved from ``eco_dark_read_data_3`` to the new gates
     - unchanged

Before any layout
-----------------

A register-by-register comparison of release 1.4's final netlist with the
resynthesised release 1.5 netlist (``make tick-seen-changes``) finds exactly
two registers whose next state changes, ``spare_c08_flop`` and
``u_register_port.read_hold[3]``. The unused spare flops are taken out of the
copy first, since with scan enable low their outputs reach only scan inputs,
and the kept flop takes its register's name and a core register's clear,
which change no value that a flop with its data tied low can hold. A spare
flop whose output reaches a functional pin stops that step
(``tests/cases/spare_flop_loaded.py``).

``make tick-seen-edit`` runs the change script
(``eco/tick_seen/edit.tcl``) on release 1.4's database through the route-only
script, stopped after the incremental global route, and writes the edited
netlist. That netlist is proved equal to the release 1.5 RTL and, register by
register, to its resynthesised netlist. The new paths are timed there with the
touched nets estimated from their guides (run tick-seen-plan-1).

.. list-table:: New paths, slack in ns
   :header-rows: 1

   * - path
     - before layout, estimated
     - routed, extracted
   * - ``drum_tick`` to the flop, hold at fast (minimum input delay 0)
     - +0.204
     - +0.189
   * - flop to read_hold[3], hold at fast
     - +0.548
     - +0.512
   * - ``held_we`` to the flop, against the 8 ns maximum delay
     - +5.273
     - +5.076
   * - core reset to the flop, recovery and removal
     - +3.166, +0.528
     - +3.104, +0.523
   * - read_hold[3]'s data, setup (release 1.4: +1.495)
     - +1.741
     - +1.495

The clear's crossing from ``reg_clk`` is qualified by the synchronised request
like every core access and held to the 8 ns maximum delay, and its hold is
not timed (section Crossing).

Layout
------

The change script runs on release 1.4's database through the route-only
script (section Metal-only changes, ``make tick-seen``). It touched 46 nets and
routed them on Metal1 to Metal5. The fill was cleared around their 335 guide
boxes on every filled layer (23, 849, 837, 731, 768 and 49 shapes on Metal1 to
TopMetal1), no new wire came close to the fill left outside them, and the
cleared boxes were refilled on the metal layers (22, 794, 808, 571, 746 and 47
shapes). Activ and GatPoly fill are copied from release 1.4's GDS, and the
front-end comparison finds the twelve layers below the metal equal. The router
moved the wires of two nets that the change did not touch
(``u_register_port._0879_`` and ``u_register_port.read_hold[0]``); the script
lists such nets but does not prevent them. Ten masks changed: Metal1 to Metal5
and Via1 to Via4, and TopMetal1 for its fill alone, because the fill is
cleared on every layer before the router has chosen its layers (``make
tick-seen`` lists them from the two GDS files).

The sign-off configuration of release 1.5 includes the same limits, is frozen
against release 1.4's final DEF with base layers, ports, pins, pin order and
outline kept, has the goals cells_added, cells_moved and cells_removed at 0,
and compares the routed netlist with the resynthesised release 1.5 RTL. Two
fault entries, one that leaves the bit out of the STATUS read and one in which
the clear wins over a tick in the same cycle, must each fail the bench. The
density configuration, the fill check, the front-end comparison, the
fill-aware timing, the spare check with the used spares listed and both
electromigration checks run on release 1.5 too. Using three clusters leaves 525
functional cells, the used spares counted, without a complete cluster within
200 um (worst 310.6 um), which the spare check lists and accepts, since that
is what using a cluster means.

The bench covers the bit in its existing runs: set by ticks with ENABLE low
and by an accepted, an early and an ignored tick, not set by a tick during
core reset, kept by a register reset, cleared by a write of one and by a core
reset, and kept by a write of zero. The bench takes a STATUS clear as
happening anywhere between the request's rise and ``reg_ack``, so the case of
a write meeting a tick is shown against TICK_EARLY: an early tick with ENABLE
high sets TICK_EARLY and TICK_SEEN in the same cycle, one write of 0xA clears
both, and the tick is stepped one core cycle at a time across the write, the
two bits agreeing at every step. Each of these runs fails on release 1.4's RTL
(``make tick-seen-bench-before``).

Release 1.6: strip count and gain memory enables
================================================

Release 1.6 has release 1.5's function, register map and cycle timing, with two
changes that show at the ports or in the memories. It is a new implementation
from the RTL on release 1.5's outline, keep-out, macros and their places,
ports, pin positions and supply grid, and a chip takes it in place of release
1.5 with no change to its floorplan or software.

Strip count at a falling LOAD
-----------------------------

The strip count is 0 from the first cycle in which LOAD is low (section Halves
and strip numbers). The formatter clears it from ``load_next``, at the same
edge at which ``rs_ready`` takes its LOAD-low value. A tick in that cycle
therefore finds no strip above P, so a tick whose period no half holds takes
rule 5, a dark frame with UNDERRUN, and not rule 4. In releases 1.0 to 1.5
(erratum U2) the count was cleared from the registered LOAD and kept its old
value in that one cycle, so such a tick could take rule 4 and send the dark
frame without UNDERRUN. The next accepted tick set the bit. No other user of
LOAD acts later than the cycle after the write at the ports: ENABLE, the halves
and the tile all change with the registered bit, and a FILLING half that
returns to FREE one cycle later is not seen, since with LOAD low no word is
taken.

Gain memory enables at a core reset
-----------------------------------

The gain macros keep their contents through a core reset (section Clocks, modes
and resets). ``gain_memory`` drives A_MEN of both RM_IHPSG13_1P_64x64 macros
from ``macro_enable`` through an AND gate with ``scan_en``, A_WEN and A_REN
from ``macro_write``, and A_ADDR from a register without a reset. A_DIN and
A_BM come from the register port's held data and address, which are clocked by
``reg_clk`` and stay still from before a GAIN write is performed until after
it. ``macro_enable`` and ``macro_write`` have no asynchronous clear: a core
reset clears them at the next ``core_clk`` edge, on a path that is timed for
setup and hold into the macros like every other. A GAIN write in flight at the
reset is either completed at that edge or never started, and no other word
changes, provided that the reset reaches the write register's data before the
address register's. In run release-1.6-1's layout the reset reaches the first
from 1.55 ns and the second from 2.91 ns at the slow corner, but no check
holds that order. In
releases 1.0 to 1.5 (erratum U3) both registers were cleared asynchronously, so
a core reset could change A_MEN or A_WEN at any point of a cycle, inside the
window from 0.46 ns before to 0.38 ns after the macro's clock edge, for which
the kit gives no outcome.

The corner-turn banks keep the asynchronous clear on their enables, write
enable and address select, because ``rs_ready`` must fall with the reset and
the banks' write enable follows the accepted word. Their contents are undefined
after a core reset. Every half is FREE after it and is refilled before a frame
reads it, so no frame shows the difference.

Implementation and sign-off
---------------------------

Release 1.6 is synthesised, placed and routed anew at 8.68 ns with the flow of
release 2.0 and release 1.x's constraints for sign-off: release 1.3's spare
clusters placed before the clock tree, the tree's transition aims and
repeaters, the ``core_clk`` trunk rule, every data net held to 0.6 ns of
transition and 0.4 ns of setup margin in the repairs (section Release 2.0: 128
MHz grade), and the net classes and fill of release 1.4 derived from its own
timing. The post-route ECO also repairs load and transition on the parasitics
scaled to sign-off's slow corner. Synthesis gives 29,811 cells and 4,238 flops.

The sign-off configuration ``glv_datapath_1_6`` includes release 1.x's limits
and is frozen against the release's own floorplan DEF, with the ports, pins,
pin order and outline kept through routing and fill. Its fault entries put back
each fault and must fail: the strip count cleared from the registered LOAD
fails the bench's underrun run, and the asynchronous clear of the gain enables
fails a checker bound to the gain macros (``make release-gain-pins``), which
stops where A_MEN or A_WEN changes away from a rising ``core_clk`` edge. The
bench may not reach inside the design, so the checker runs in the project's own
simulation of the bench's two reset runs, at the release's period. ``make
release-macro-pins`` traces every input pin of the gain macros back through the
logic of the synthesised and the final netlist, and fails where a register with
an asynchronous clear or a reset port reaches one; release 1.5's netlist must
fail it. ``make release-changes`` compares release 1.5's netlist with release
1.6's, both synthesised at 8.68 ns, register by register, and exactly the strip
count and the three gain enable and write registers may differ. Release 1.5's
fault entries for TICK_SEEN stand in release 1.6's configuration too.

The ECO scripts and patches of releases 1.1 to 1.5 stay in eco/ with their
configurations, outside ``make signoff`` and CI. Release 1.6 takes their RTL,
bench and model patches as its base.

Release 2.0: 128 MHz grade
==========================

A faster model of the platesetter turns the drum about 11% faster, a column
every 1.0 us at 2,400 dpi. It keeps the budget of 128 core cycles between
ticks, so its core clock is 128 MHz (7.8125 ns). Release 2.0 is a second grade
of the block for that model, the 128 MHz grade. The 1.x line stays as
released, and a chip takes either grade without a change to its floorplan or
its software.

What stays
----------

The grade has release 1.6's function, register map and cycle timing. A tick in
cycle n gives the first code in cycle n+9, a frame takes 64 cycles, and
``LANES`` is 16. Its RTL, testbench and model are release 1.6's, unchanged. It
keeps release 1.6's outline (1,935.36 x 1,209.60 um), keep-out, macros and
their places, ports, pin positions and supply grid.

The neighbours keep their timing in ns, so the budgets outside the block
(raster 3.5 ns, ``drum_tick`` 3.1 ns, driver bus 4.3 ns, register port 8 ns)
and the uncertainties (0.26 ns of setup on ``core_clk``, 0.6 ns on
``reg_clk``, 50 ps of hold) are release 1.5's. ``reg_clk`` stays at 20 ns, and
mode shift at 50 ns on both clocks. The grade's sign-off level is
``glv_datapath_128mhz``. Its limits equal those of ``glv_datapath`` except for
the functional period of ``core_clk``, so the cell ceiling of 62,000, the
outline, and the frame and latency goals are unchanged.

The grade is a new implementation from the RTL, synthesised, placed and routed
at 7.8125 ns on release 1.5's floorplan. Release 1.5's layout cannot serve. Timed
at 7.8125 ns with the fill bound (section Fill and timing), it misses setup by
about 0.8 ns on the paths from the shared tables to the lanes and by about
0.6 ns on the raster inputs.

Synthesised at 7.8125 ns with the grade's constraints, the RTL gives 30,043
cells and 4,238 flops in 446,949 um2, against 29,844 cells for the same RTL at
8.68 ns, near the planned 31,000 and far under the ceiling. The spares, the
tree and the repairs take the placed cell area to 600,661 um2 and the
utilisation of the core less the keep-out to 53.74%.

Timing budgets at 7.8125 ns
---------------------------

A core cycle less 5% for the derates and less the setup uncertainty leaves
about 7.16 ns of logic at the slow corner (7.8125 x 0.95 - 0.26), against
about 7.99 ns at 8.68 ns (8.68 x 0.95 - 0.26). On release 1.5's layout every
slack inside the block falls by 0.868 ns, the difference between the two
periods. A port path loses the whole of it from its share inside the block,
because the share outside stays.

.. list-table:: Port budgets, mode func (ns)
   :header-rows: 1

   * - path
     - outside
     - inside at 8.68 ns
     - inside at 7.8125 ns
   * - raster inputs and ``rs_ready``
     - 3.5
     - 5.18
     - 4.3125
   * - ``drum_tick``
     - 3.1
     - 5.58
     - 4.7125
   * - driver bus
     - 4.3
     - 4.38
     - 3.5125
   * - register port, on ``reg_clk``
     - 8.0 each way
     - 12.0
     - 12.0
   * - test ports on ``core_clk`` (chains 0 to 6)
     - a fifth of the period, 1.736 at 8.68 ns, 1.5625 at 7.8125 ns
     - 6.944
     - 6.25
   * - test ports on ``reg_clk`` (chain 7)
     - 4.0
     - 16.0
     - 16.0

The inside share is the period less the outside budget, before the
uncertainty. The constraints give the test ports a fifth of their clock's
period outside, which at 7.8125 ns is 7.8125 / 5 = 1.5625 ns. Release 1.x's
block settings for sign-off fix that budget at 1.7 ns, a figure of the 8.68 ns
period, so the grade has block settings of its own that hold the test ports to
1.5625 ns in mode func and to 10 ns in mode shift. The limits, whose port
budgets are fixed figures in ns, stay as they are.

The corner-turn bank read (E1 to E2) was estimated to keep about 0.30 ns
after the 512x32 macro's access of 6.764 ns at the slow corner, on release
1.5's layout, where the bank clocks arrive 15 to 110 ps before their capture
registers. Its capture register already stands beside the bank's pins with no
logic before it, so no RTL change can widen the margin. The grade's tree does
not keep that offset: in run grade-1 the bank clocks arrive 107 to 169 ps after
the earliest capture register of their bank at the slow corner. The read still
keeps +0.460 ns there, the worst of the 384 capture paths, so the margin that
the plan asked the offset to protect stands without it. A later tree must keep
the read's margin, which the path report shows by class.

The crossings keep their maximum delay of 8 ns in both directions. The
receiving side uses the held payload at least two cycles of its own clock
after the launch, behind the two-flop synchroniser of the request or the
acknowledge. Into the core that is 15.6 ns at 128 MHz (17.4 ns at
115.2 MHz), so 8 ns lies inside the synchroniser's window at both clock rates.
A bound derived again from that window would be looser than the figure that
release 1.x met, so it is not used.

Shared tables
-------------

The master registers of BLEND and of the stitch ramps (``control_registers``)
reach all 16 lanes on long broadcast nets, BLEND to each lane's E5 product
register ``weighted_e5`` and the ramps to its E4 ramp register ``ramp_e4``.
These paths get a two-cycle setup multicycle in the grade's constraints, with
hold at the launching edge as for a single-cycle path. The grade keeps
release 1.6's RTL for them. The exception rests on three facts of the RTL.

* A table write is never performed while ``frame_busy`` is high. The write
  clock gate enables of every BLEND and ramp word are low in such a cycle
  (section Table access).
* ``frame_busy`` low in a cycle leaves ``lane_active`` low in the next cycle
  (the frame scheduler).
* A table word therefore changes only at the edge that ends a cycle with
  ``frame_busy`` low. In the cycle after it ``lane_active`` is low, so the
  lanes' clock gates pass no edge at its end and no lane register captures the
  new word before the second edge after the change.

The lanes use BLEND at E5 and the ramps at E4, at least four cycles after an
accepted tick, inside a frame, where no table word changes. ``make
grade-table-proofs`` proves the three facts on the grade's RTL as unit proofs.
The first takes the control registers alone with every input free, the second
the frame scheduler alone from a core reset, and the third both with the core
reset synchroniser and a lane clock gate, connected as in the top with both
clock phases modelled. Each is also run on a bad input that it must reject (a
table written during a frame, lanes active after their frame, ``frame_busy``
starting with the lanes). The document Unit proofs of the surviving mutants
(section Table units of the 128 MHz grade) gives the units.

The claim holds in mode func. In mode shift the last shift edge loads every
table word from the chains and the capture edge after it may load a lane from
them, so mode shift, at 50 ns, has no such exception. The flow's placement
constraints leave the exception out as well, because the scan swap after the
floorplan replaces the registers that it names. It applies from the clock tree
on.

Two other plans were worked out and not needed. One placed copies of the table
words beside the lanes, written from core-side registers one cycle after the
master. The other registered the weight at E4. Copies written with the
master's own write enable would have carried that enable's ``drum_tick`` and
crossing cones to the lanes at the east edge.

Since the RTL is release 1.6's, ``make grade-changes`` compares the grade's
synthesised netlist with release 1.6's, synthesised at 8.68 ns, register by
register, and fails if any compare point differs. Sign-off's equivalence
compares the grade's routed netlist with its own RTL. A copied or retimed
table path would have needed a sequential equivalence proof, which a
register-by-register comparison cannot give.

Port paths
----------

Release 1.5's fill-aware margins were +0.240 ns on the raster inputs and
+0.382 ns on ``drum_tick`` (integration notes, section Fill). At 7.8125 ns
they become -0.63 and -0.49 ns on the same layout. Neither path can take a
register. L is frozen at 9 and ``drum_tick`` drives the E0 decision directly,
and a register on the raster stream would move the cycle of ``rs_ready`` that
the bench checks. Both are closed by placement and by the fill classes, since
their nets enter the ``critical`` class in the first round of the class
derivation (section Fill and electromigration). The driver bus keeps about
+0.9 ns on release 1.5's layout with its output register beside the pins, and
the register port is on ``reg_clk``, whose period stays. The integration
notes, section Release 2.0, give each port class's margin.

Clock tree and trunk rule
-------------------------

The fill adds more to the clock nets' load than release 1.x's tree had room
for (147.9 ps with the fill bound against the limit of 150 ps, section Fill and
timing). The grade's tree is therefore built and repaired to tighter aims. The
limit of 150 ps at every pin stays.

.. list-table:: Clock transition aims (ps)
   :header-rows: 1

   * - step
     - release 1.x
     - release 2.0
   * - tree builder, at the clock pins
     - 150
     - 90, with repeaters at most 250 um apart
   * - transition repair after the tree
     - 120
     - 100
   * - transition repair after routing (post-route ECO)
     - 140
     - 120

Clock nets route on Metal3 and above. On Metal2 the cells' pins crowd the
tracks, and a trunk net with double spacing made detours there.

After the tree and its transition repair, ``flow/clock_trunk.tcl`` gives the
``core_clk`` trunk a non-default rule with double width and spacing and a
minimum of two cuts on every via from Via1 to TopVia1. The trunk is every net
of the ungated ``core_clk`` tree that drives clock buffers or clock gates and
no register. The rule keeps neighbours farther from the trunk and halves its
wires' resistance. The router does not honour the rule's minimum of cuts,
although the final DEF carries it: the electromigration check reads a single
Via1 cut at the driver of every trunk net, and a run with the minimum at one
cut gave a layout identical to that with two (run grade-trunk-1). The two-cut
part of the rule is therefore not met, and the trunk's current rests on single
cuts, within their limit (section Fill and electromigration). A first global route before the flow's own finds the
trunk nets that the double spacing sends round the macros, those routed over
1.5 times the net's span plus 50 um. They keep the default rule and are listed
in the route log. In run grade-1, 157 of the 162 trunk nets keep the rule.
The five others lie in the channels beside the gain and bank macros, whose
Metal1 to Metal4 are blocked, and one of them had a first route of 965 um for a
span of 123 um. Run grade-trunk-1 shows why: with the rule on every trunk net,
such nets crawled along Metal5 up to five times their span, and their
transition with the fill bound went over the limit.

The flow also holds every data net to 0.6 ns of transition, against the
library's limits, in its own constraints for placement and repair alone.
Without it, long nets behind weak gates kept transitions up to 1.8 ns, and
the fill's bound on them took up to 1.3 ns from the read path into
``read_hold`` and from the raster inputs to the bank enables, more than any
keep-away could give back (run grade-margin-1). With it the repairs buffer
those nets, the cell area grows by about 3%, and the net classes converge.
The repairs after the tree and after global routing keep 0.4 ns of setup
margin (release 1.x: none), for the bound on the paths that no keep-away
covers.

Spare cells
-----------

The grade has release 1.3's 68 clusters with the same gates, flops and tie
cells, the same rule of a complete cluster within 200 um of every functional
cell, and the ``reg_clk`` flop in the cluster at the register port. The base
flow places them after legalisation and before the clock tree
(``flow/spares.tcl``, the hook after detailed placement), at points derived
from the placed layout by ``eco/spare_cells/grid.py``. Their flops are sinks
of the tree built after them, so their clock arrivals fall among the functional
registers', and they need none of release 1.3's own clock leaves, scan-enable
buffers or scan hops. Each spare flop joins a chain of its clock at the link
nearest its place, the shortest chains first, and the chains of one clock may
differ by at most one flop. A cluster holds 16 cells (eleven gates, the flop, three
tie-low cells and a tie-high cell), 1,089 cells in all with the ``reg_clk``
flop.

Cluster c08's flop is named ``spare_c08_scan_flop``, because release 1.5's
TICK_SEEN register is called ``spare_c08_flop`` and the comparisons pair
registers by name. ``make grade-spares-check`` runs the spare check on the
grade's final layout, which must also fail on a copy without one cluster and
on a copy in which a spare flop takes the TICK_SEEN register's name.

Fill and electromigration
-------------------------

Fill, density and electromigration follow release 1.4. The net classes are
derived again from the grade's own timing at 7.8125 ns, round by round as in
section Keep-away by net class (``make grade-classes``). ``make grade-fill``
adds metal fill by class to the routed database, then Activ and GatPoly fill
to the GDS. The density configuration equals the grade's sign-off
configuration in all else and runs the kit's density rules, with TopMetal2's
global minimum pending as the chip's. The fill-aware timing check runs at the
grade's period with its constraints, the table exception included (``make
grade-timing``). In run grade-1 the derivation converges after 12 rounds, with
no trunk-class net, 1,550 clock nets, 201 nets at the wide keep-away and 2,799
in the critical class, and the fill-aware check passes with +0.030 ns of setup
in mode func and +0.103 ns in mode shift at the slow corner, +0.077 ns of hold
at the fast corner, and 146.8 ps at the worst clock pin. The check's timing
without the bound agrees with sign-off's to 8 ps, not the 5 ps of release 1.4,
because the grade's worst fast-corner setup path ends at a bank's ``A_MEN``,
where the two timers take the memories' slew thresholds up to 7.8 ps apart.

Both electromigration checks run at 125 C with the clocks at 128 MHz and
50 MHz, since the workload runs at the grade's period (``make grade-em``).
Release 1.4's worst clock net, a ``core_clk`` trunk on one Via1 cut at 0.865
of its 125 C limit, would read 0.865 x 128 / 115.2 = 0.961 at 128 MHz, still
under the limit, so the clock rate alone called for no new layout. The
grade's deeper tree splits the trunk into shorter nets. In run grade-1 the
worst clock net ahead of the clock gates, ``clknet_12_12_0_core_clk``, one of
the five trunk nets that kept the default rule, reads 0.601 of its 125 C limit
on one Via1 cut at 128 MHz, and the root net ``clknet_0_core_clk`` 0.153.

Sign-off
--------

The grade's sign-off configuration includes its limits, the supply's feed
points and its own block settings. It is frozen against release 1.6's final
DEF with the ports, pins, pin order and outline kept, while the placement is
new. Its fault entry puts the withdrawn 1024x32 shape into the grade's RTL,
and the grade's synthesis must stop on it. ``make signoff-grade`` runs the
whole sign-off run with every own check. These are the scan shift through
every chain, the floorplan check, nothing on TopMetal2, the fill's distances,
the density configuration, the clock-tree check and the path report on the
sign-off run's parasitics, the fill-aware timing, both electromigration
checks, the spare check, the table proofs, the comparison with release 1.6,
the four-state reset check, the densities, and release 1.6's macro-pin and
gain-pin checks.

The bench is release 1.6's, run at the grade's period. Eleven of its twelve
runs pass on the grade's RTL and on both netlists, with a latency of 9 in every
frame. Run ``dark_columns`` fails, and it stays in as an open item with the
checks that need every run to pass (coverage, mutants and the gate-level
runs). Its sweep of a DARK_COLUMNS clear across the count steps the clear by
whole ``reg_clk`` cycles, which are 2.56 core cycles at 7.8125 ns against 2.30
at 8.68 ns, so at this ratio the clear lands 0, 3, 5 or 8 cycles before the
count and never in the count's cycle, which the run requires; each of those
outcomes is one that the bench accepts. The run then goes on and stops at a
frame-latency assertion, nine cycles after a tick that the bench's model of
ENABLE counts as accepted, in the case that aims ENABLE's fall with the bench's
own estimate of a CONTROL write's delay (six cycles here). That stop was not
traced further. The run passes on the same RTL at 8.68 ns. The grade's RTL is release 1.6's,
whose mutant and coverage results stand for it.

``make signoff`` runs the releases side by side. Each whole sign-off run takes
a pinned count of four threads, and ``scripts/peak_memory.py`` records its peak
memory and its length beside its name in build/signoff-runs.

Verification
============

A Python reference model (``model/glv.py``) gives every code of every frame,
the dark frames and the status bits from cycle-stamped register writes,
accepted raster words, ticks and core resets. The self-checking bench was
written from this specification by someone other than the RTL's author. It
drives and samples only the ports, holds a SystemVerilog copy of the reference
model, and compares the workload's codes with digests that the Python model
writes into ``tb/vectors``.

Every run checks the latency of every frame (``drum_tick`` in cycle n, frame
start in cycle n+9), 64 beats of ``drv_valid``, zero codes outside frames, the
codes, the ``rs_ready`` rules, STATUS, and that no port accepts a transfer in
reset. A frame ticked while a table write crosses must match the old or the new
tables as a whole.

.. list-table:: Bench runs
   :header-rows: 1

   * - run
     - cases
   * - workload
     - strips and ticks 128 cycles apart over three swaps, strip 1 preloaded,
       table and status reads; prints ``FIGURE frame_cycles`` and
       ``FIGURE latency_cycles``
   * - underrun
     - a late strip, a strip stalled after 700 words (UNDERRUN in its period and
       the next), later strips in their own periods, and (release 1.6) a tick
       stepped from three cycles before to three after the core's CONTROL
       write that clears LOAD, a fresh scenario each step, with FULL halves of
       strips 1 and 2 in period 0: STATUS 0x8 up to the write's cycle, 0x9
       from the next, and DARK 2
   * - early
     - ticks with ENABLE low, a two-cycle tick, early ticks at 40 and 79 cycles
       and at column 0
   * - framing
     - a missing and an early ``rs_last``: only those periods dark, no UNDERRUN
   * - enable
     - ENABLE falling with a frame in flight, stale words discarded while LOAD is
       low, the new job's own strip 0, LOAD cleared mid-strip, LOAD refused
       under a running exposure, an early tick after an ENABLE toggle, a rising
       LOAD returning old strips, and (release 1.2) one CONTROL write raising
       LOAD and ENABLE over two FULL halves of an earlier load with a tick
       accepted in the cycle in which LOAD rises: a dark frame, UNDERRUN and
       DARK 1, then the new load's strips 0 and 1 in their periods
   * - tables
     - ticks 80 cycles apart with BLEND, ramp and GAIN writes and reads
   * - core_reset, reg_reset, both_resets
     - each reset alone and both, in mid-traffic and in every cycle of a
       register transfer at the minimum length, and a request in the first
       cycle after each reset; (release 1.6, core_reset and both_resets) a
       core reset a quarter cycle into a frame's gain reads and into a GAIN
       write, then every GAIN word read back
   * - registers
     - unmapped addresses, reserved bits, write-one-to-clear against a set in
       the same cycle, every table word, the test-mode reset bypass
   * - dark_columns (release 1.1)
     - one dark frame by each dark rule, shown frames, early ticks in and
       beside a frame-start cycle, a clear swept over 48 cycles around a count
       (field left at 1), reads while the count steps, ENABLE falling between a
       dark frame's tick and its first beat, each reset followed by a read in
       its first cycle
   * - early_saturation (release 1.1)
     - a tick held high for 67,000 cycles: EARLY stays at 0xFFFF, then a clear

The release 1.2 case finds the LOAD-rise cycle at the ports: with LOAD low
``rs_ready`` is high, and with LOAD high and no FREE half it is low, so it falls
in exactly the cycle in which LOAD rises. The bench's reference applies the
CONTROL write in that cycle, not at ``reg_ack``, and ``drum_tick`` is held high
from before the request until then, so the tick of that cycle is tick 0. The
frame latency check and DARK reading 1 show that the tick was accepted there.
On release 1.1's RTL the run fails (``make earlier-strips-bench-before``), and
sign-off's fault ``load_rise_unmasked`` reverts the mask in a copy and must
fail the bench.

The release 1.6 case finds the first cycle with LOAD low at the ports: with
both halves FULL and strip 3 offered, ``rs_ready`` is low, and it rises in that
cycle as LOAD's fall takes effect. The bench's reference applies the CONTROL
write there, and a first repeat of the scenario measures the write's delay, so
that later repeats can place the tick in each cycle from three before to three
after the write's cycle w. Every one of those cycles must be hit, and the last
0x8 must be read at w and the first 0x9 at w+1. The strips are 40-word bad
strips, so each repeat is short. On release 1.5's RTL the ticks in w+1 read
0x8, and sign-off's fault ``strip_count_late`` must fail the run.

In release 1.1 every run ends with a read of DARK_COLUMNS, and each read must
return a value that the bench's count held between the request's rise and
``reg_ack``. DARK saturates only after 65,535 dark frames (5.3 million cycles),
too long for the sign-off runs, so the bench's run dark_saturation is run by
``make dark-columns-saturation`` (about five minutes), which must also fail on
a copy of the RTL in which DARK wraps.

In release 1.5 every STATUS read of every run checks TICK_SEEN too, and the
runs early, enable, registers and dark_columns hold its cases (section Release
1.5 tick-seen bit). Each of the four fails on release 1.4's RTL (``make
tick-seen-bench-before``), and sign-off's faults ``tick_seen_reverted`` and
``tick_seen_clear_wins`` must each fail the bench; the second is caught only by
the registers run's sweep of an early tick across a write of 0xA.

One parameterised sequence, ``pulse_after(trigger, pulse, cycles)``, serves the
frame latency check on ``core_clk`` and the one-cycle acknowledge check on
``reg_clk`` in the four-state simulator. The installed Verilator rejects
``sequence`` declarations, so its runs, which sign-off uses, check the same
properties with ``$past`` instead.

The bench does not reach the 32-bit wrap of T or the 26-bit strip-count
compare, never raises ``scan_en``, and checks the test-mode reset bypass on the
core side only.

Mutants that survive the runs, with the reason found for each. ``make
mutant-proofs`` proves a survivor equal to the RTL with the equivalence program,
sequentially from reset, and is seen to reject a real bug (``count_flips`` not
cleared when ENABLE falls). ``make mutant-units`` proves the others unit by
unit from a core reset with PDR (SymbiYosys and ABC), each unit beside the real
frame scheduler and control registers with every other input free, and runs
each unit against a bad input that it must reject. The units, their
abstractions (a memory model that keeps one bit of one word chosen by the
solver, ``scan_en`` low) and their arguments are given in the document Unit
proofs of the surviving mutants (in tests/).

* 21, ``count_flips`` never reset: proved equal from reset by the equivalence
  program, with the other units kept as boxes whose pins must match in every
  cycle. The proof starts after one tick of each clock under reset; before that
  tick the register is cleared anyway, because ENABLE is reset low.
* 24, ``frame_age[5]`` stuck at 1 in the column reader's early load of the
  next neighbour bit: proved at the unit level (8 s): the mutated column
  reader gives the same enables, ramp and read address as the RTL in every
  cycle, and the same lane pattern in shown frames at ages 3 to 66. That the
  lanes use the pattern only in that window is argued (a lane proof of it timed
  out after 900 s, and again after 10,000 s at PDR frame 14), not proved.
* 95, ``frame_reading & ~frame_age[0]`` stuck at 1 in the corner-turn read
  enable: it breaks the bank-read rule (section Bank reads), which is proved on
  the RTL, so it is caught by that proof. At the unit level, column reader and
  corner turn together give the same lane pattern as the RTL in shown frames
  at ages 3 to 66: PDR proved it in 5,121 s with one clock and the capture
  model (``make mutant-units-open``), after time-outs at 1,500 s (frame 37)
  and, with both clocks, at 1,800 s (frame 56). Like 24, it rests on the
  argued window in which the lanes use the pattern.
* 102, ``read_enable[7]`` inverted in one bank's enable: it breaks the bank
  enable rule, which is proved on the RTL, and is proved at the unit level
  (30 s) to give the same read data in every cycle in which a bank is captured.

Release 1.6's draw gives the same four changes as 23, 27, 96 and 103. ``make
release-mutant-proofs`` runs the proof of 21 and the unit proofs of 24 and 102
with their bad inputs on release 1.6's tree, and ``make
release-mutant-proofs-open`` the bank-level proof of 95.

In releases 1.0 and 1.1 the memory units assume that no tick is accepted in
the cycle in which LOAD rises, the case given in section Bank reads. For
release 1.2, ``make earlier-strips-units`` runs the frame-halves unit without
that assumption on release 1.2's RTL, where it proves, and on release 1.1's,
where it must fail, and runs the read rule on release 1.2's scheduler. With ``scan_en`` high the held
memory enable leaves an older read on a bank's output, so 95 and 102 could
differ; the RTL has no scan chains, so that case is argued and not tested.

Own checks beyond sign-off: the four-state reset check (``make xprop``), the
protocol models (``make model``), the floorplan and scan check on the placed
layout, and the scan shift and clock-tree checks on the layout.
