==========================
Interface of glv_datapath
==========================

This document gives what is seen at the ports and registers of ``glv_datapath``,
fully enough to verify the block from outside. Widths, the register map, the
arithmetic and the scheduling rules are those of the specification. Cycle
numbers count ``core_clk`` cycles unless ``reg_clk`` is named.

Raster stream
=============

A word is transferred in each ``core_clk`` cycle in which ``rs_valid`` and
``rs_ready`` are both high. ``rs_data`` and ``rs_last`` are sampled with it.
``rs_ready`` is a register output and never depends on ``rs_valid`` in the same
cycle. A word offered while ``rs_ready`` is low is not taken and must be held.

.. list-table:: ``rs_ready``
   :header-rows: 1

   * - condition
     - ``rs_ready``
   * - core in reset
     - low
   * - LOAD low
     - high (words are accepted and discarded)
   * - LOAD high, a strip is filling and its last block is not being shifted out
     - high
   * - LOAD high, end of a strip, last block being shifted out
     - low for at most 34 cycles
   * - LOAD high, no strip filling, a half FREE
     - high
   * - LOAD high, no strip filling and no half FREE
     - low

``rs_ready`` takes its new value at most three cycles after its condition
changes (a half returned, a write of LOAD, the core leaving reset), apart from
the end of a strip.

A strip whose last word is accepted in cycle n can be shown by a tick accepted in
cycle n+40 or later. A tick accepted in cycles n+1 to n+39 may find the strip
either full or not yet full.

A strip ends at its 2,048th word or at the word with ``rs_last`` high, whichever
comes first. FRAMING is set when the two disagree, one cycle or more after the
ending word and before the strip could be shown.

Drum tick
=========

``drum_tick`` is sampled at every ``core_clk`` edge. Each cycle in which it is
high is one tick, so a tick two cycles long is two ticks, the second one early.

.. list-table:: What a tick does
   :header-rows: 1

   * - condition in the tick's cycle
     - T
     - frame
     - status
   * - core in reset
     - unchanged
     - none
     - none
   * - ENABLE low
     - unchanged
     - none
     - TICK_SEEN (release 1.5)
   * - ENABLE high, fewer than 80 cycles after the last accepted tick
     - T+1
     - none
     - TICK_EARLY, TICK_SEEN
   * - ENABLE high, otherwise (accepted)
     - T+1
     - per the scheduling rules, for period T div 64 and column T mod 64
     - TICK_SEEN, and UNDERRUN when the last rule applies

The first tick after ENABLE rises has T = 0. It is accepted unless it comes less
than 80 cycles after the last accepted tick, before ENABLE fell.

Driver bus
==========

An accepted tick in cycle n gives ``drv_frame_start`` high in cycle n+9 and
``drv_valid`` high in cycles n+9 to n+72. In beat g (cycle n+9+g) code i
(``drv_code[10i+9:10i]``) is pixel 16g+i of the frame's column. Between frames
``drv_valid`` and ``drv_frame_start`` are low and ``drv_code`` is zero. A dark
frame has the same timing with every code zero. Because accepted ticks are at
least 80 cycles apart, frames never overlap.

A core reset in the middle of a frame ends it at once: ``drv_valid`` falls with
the reset and the rest of the frame is never sent.

Register port
=============

Transfer
--------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds all four until ``reg_ack`` is high for one ``reg_clk`` cycle. A read's
data is on ``reg_rdata`` in that cycle. ``reg_rdata`` is zero in every other
cycle. The request can be withdrawn only by ``reg_rst_n``.

An access to CONTROL, STATUS, DARK_COLUMNS or an unmapped address is
acknowledged at most eight ``reg_clk`` cycles plus eight ``core_clk`` cycles
after ``reg_req`` rises, with both sides out of reset. An access to a table also
waits for the next gap between frames (at most 72 cycles).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table access (BLEND, ramps, GAIN) while a frame is in flight
     - performed after the frame's last code, before the next accepted tick's
       frame reads any table. No frame sees a table word change.
   * - table access and a tick in the same cycle
     - the tick is handled first and the access waits for the gap after its
       frame
   * - a tick while a table access is being performed
     - the access completes first (it takes at most two cycles), then the tick
       is handled as usual. Accepted ticks at least 80 cycles apart always leave
       that time.
   * - multi-word table update with ENABLE high
     - each word is updated between two frames. Frames in between see a mix of
       old and new words. For an atomic update, clear ENABLE first.
   * - write of 1 to a STATUS bit in the cycle in which its event recurs
     - the bit stays set
   * - write of CONTROL with ENABLE rising and a tick within the write's crossing
     - the order is free: the tick is either ignored (old value) or is tick 0
       (new value)
   * - write of CONTROL clearing ENABLE while a frame is in flight
     - the frame finishes unchanged. Ticks after the cycle in which the core
       performs the write are ignored. Halves holding strips return to the
       formatter after the frame. A LOAD rise before the frame ends returns the
       FULL halves at once. The SHOWN half returns after the frame.
   * - write of CONTROL setting LOAD while a raster word is offered
     - the order is free: words before the write takes effect are discarded,
       the first word after it is word 0 of strip 0
   * - write of CONTROL clearing LOAD in the middle of a strip
     - the filling strip is abandoned and its half returns to the formatter. No
       status is set. Full strips are kept until LOAD rises again, which
       returns them unshown. A strip whose ending word was accepted in cycle n,
       and whose LOAD falls in cycles n+1 to n+39, is either abandoned or kept
       FULL. The FRAMING bit of a bad strip is set either way.
   * - write of CONTROL setting LOAD while ENABLE is high before and after it
     - LOAD is left unchanged
   * - one write of CONTROL raising ENABLE and LOAD together while halves of
       an earlier load are FULL, and a tick in the cycle after the write takes
       effect
     - the LOAD rise takes effect first (changed in release 1.2): the frame is
       dark, UNDERRUN is set and DARK counts it, every half of the earlier load
       is returned unshown, and the next frames follow the new load. Releases
       1.0 and 1.1 show strip 0 of the earlier load in that frame and may
       refill its half while the frame reads it (erratum U1). There, set LOAD
       before ENABLE.
   * - ``core_rst_n`` while a register request waits in the core
     - the request is performed once after the core leaves reset and is then
       acknowledged
   * - ``core_rst_n`` after the core performed a request, before ``reg_ack``
     - the register state is reset. Either ``reg_ack`` pulses and the request is
       not performed again (its effect is lost with the reset), or the request is
       performed again after the core leaves reset and then acknowledged once.
   * - ``reg_rst_n`` in any cycle of a transfer
     - ``reg_ack`` does not pulse for it. The core performs the request at most
       once, with exactly the address, data and write flag that were presented
       (never a mix). A request presented in the first cycle after the register
       side leaves reset is performed and acknowledged normally.
   * - both resets together
     - as a core reset followed by a register reset. No request survives.
   * - ENABLE low and ticks
     - ticks are ignored and T holds. From release 1.5 each one sets
       TICK_SEEN.
   * - write of DARK_COLUMNS in the cycle in which a field counts (release 1.1)
     - that field is 1 after the write, the other 0 unless it also counts
   * - read of DARK_COLUMNS while frames or early ticks are being counted
     - the value that the count held in the cycle in which the core performed
       the read, never a mix of two counts
   * - CONTROL write clearing ENABLE between a dark frame's tick and its first
       beat
     - the frame is sent and counted in DARK at its first beat
   * - a field at 0xFFFF and one more lost column
     - the field stays at 0xFFFF until a write or a core reset
   * - write of one to TICK_SEEN, performed by the core in a cycle in which
       ``drum_tick`` is high (release 1.5)
     - the tick wins and the bit stays set
   * - a tick with ENABLE low, or with ENABLE high whether it is accepted or
       early
     - TICK_SEEN is set in every case
   * - a tick while the core is in reset
     - TICK_SEEN is not set
   * - ``core_rst_n`` with TICK_SEEN set
     - the bit is cleared and reads 0 until the first tick after the core
       leaves reset
   * - ``reg_rst_n`` with TICK_SEEN set
     - the bit is kept
   * - read of STATUS while ticks arrive
     - bit 3 as it was in the cycle in which the core performed the read. A
       tick in that cycle or later shows at the next read.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - ports during reset
     - cleared
     - kept
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - ``rs_ready``, ``drv_valid``, ``drv_frame_start`` low, ``drv_code`` zero, no
       request acknowledged
     - CONTROL, STATUS, DARK_COLUMNS, T, strip count, half states, tile, BLEND,
       ramps
     - gain memories, the register side's request (the corner-turn contents
       are undefined)
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - ``reg_ack`` low, ``reg_rdata`` zero
     - the register side's request and acknowledge
     - everything in the core domain

The core leaves reset two ``core_clk`` edges after ``core_rst_n`` rises, and the
register side two ``reg_clk`` edges after ``reg_rst_n`` rises. A request presented
in the first ``reg_clk`` cycle after ``reg_rst_n`` rises is taken once the
register side has left reset.

Status bits
-----------

STATUS (0x001) holds four sticky bits. TICK_SEEN was added in release 1.5.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - UNDERRUN
     - an accepted tick finds strip P neither shown, full, bad nor ended (the
       last scheduling rule)
   * - 1
     - TICK_EARLY
     - a tick with ENABLE high comes less than 80 cycles after the last accepted
       tick
   * - 2
     - FRAMING
     - a strip's ``rs_last`` and its 2,048th word disagree, while LOAD is high
   * - 3
     - TICK_SEEN
     - at the end of every core cycle in which ``drum_tick`` is high and the
       core is out of reset, whatever ENABLE is and whether the tick is
       accepted, early or ignored

Every bit is sticky until a write of one to it, or a core reset. Releases 1.0
to 1.4 read 0 at bit 3 and ignore a write to it.

Dark-column count
-----------------

DARK_COLUMNS (0x002, added in release 1.1) counts lost columns in two 16-bit
fields, each saturating at 0xFFFF.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - incremented
   * - DARK
     - 15:0
     - at the end of the cycle in which ``drv_frame_start`` is high for a dark
       frame (any of the three dark scheduling rules)
   * - EARLY
     - 31:16
     - at the end of the cycle after a tick that sets TICK_EARLY

A shown frame is never counted, nor is a frame that a core reset cuts off
before its ``drv_frame_start``. Dark frames before a plate's first strip is
full, and after its last one, count like any other. A read returns the count of
one cycle between the request's rise and ``reg_ack``. A write of any value clears both fields and a
core reset clears them. A register reset keeps them. A read in the first
``reg_clk`` cycle after ``reg_rst_n`` rises returns the count held, and one
after ``core_rst_n`` rises returns 0 until the next lost column.
