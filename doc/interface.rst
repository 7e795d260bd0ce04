==========================
Hercynite-DNR interfaces
==========================

This note gives what is seen at the ports and registers of the block, in
enough detail to verify it. The algorithm, memories and timing are in the
block specification. ``pix_clk`` runs at 841.7 ps and ``ring_clk`` at 10 ns,
asynchronous. The minimum reset lengths and the ring-cycle bounds of this
note hold at these rates only. A transfer on a valid/ready interface takes
place at a rising edge of ``pix_clk`` where both signals are high.

Pixel input
===========

==========  ===  =========================================================
Port        Dir  Meaning
==========  ===  =========================================================
in_valid    in   ``in_data`` and the flags hold a pixel
in_ready    out  the block takes the pixel at this edge
in_data     in   guide in 29:20, Y in 19:10, C in 9:0 (Cb on even columns)
in_sof      in   first pixel of a stripe
in_eol      in   last pixel of a row
in_eof      in   last pixel of a stripe, given together with ``in_eol``
==========  ===  =========================================================

The flags mark every stripe, not only the first and last stripe of a frame.
A frame of 16 stripes therefore carries 16 pairs of ``in_sof`` and
``in_eof``.

The block is idle after reset once the pixel side holds a committed
configuration (see `Configuration`_). While idle, ``in_ready`` is high and a
pixel without ``in_sof`` is discarded and counted in DROPPED. The pixel with
``in_sof`` starts a stripe. It is column 0 of row 0.

The width ``W`` is the number of pixels of row 0, up to and including the
first ``in_eol``. Every later row takes exactly ``W`` pixels, and ``in_eol``
is not checked there. ``in_eof`` is honoured only on the last pixel of a
row. It ends the stripe with ``H`` rows. ``in_sof``, ``in_eol`` and
``in_eof`` on any other pixel of a stripe are ignored. ``W`` must be even and
from 32 to 512, and ``H`` from 16 to 16383. The output of a stripe outside
these ranges is not defined.

Within a stripe ``in_ready`` is:

- high from the first pixel of a row until its last, unless the row waits
  for room in the band delay or the level-1 lines (see the specification,
  section Line latency). When ``in_valid`` has gaps, ``in_ready`` may also
  fall for single cycles within a row, so the DMA must not rely on it
  staying high;
- low for the 16 cycles after the last pixel of each row. After row 0 only,
  whose length is not known before its ``in_eol``, ``in_ready`` may stay
  high in the cycle after ``in_eol``. A pixel taken in that cycle is the
  first pixel of row 1 and is held through the flush. In either case
  ``in_ready`` is then low for at least the next 15 cycles;
- low after the last row until the last output pixel of the stripe has been
  taken (five drain rows, then the tail of the output).

``in_valid`` and the pixel need not be held while ``in_ready`` is low.

The block is idle again, with ``in_ready`` high, within 8 cycles after the
``out_eof`` transfer.

Pixel output
============

==========  ===  ============================================
Port        Dir  Meaning
==========  ===  ============================================
out_valid   out  ``out_data`` and the flags hold a pixel
out_ready   in   the tone mapper takes the pixel at this edge
out_data    out  Y in 19:10, C in 9:0
out_sof     out  first pixel of a stripe
out_eol     out  last pixel of a row
out_eof     out  last pixel of a stripe, with ``out_eol``
==========  ===  ============================================

Pixels leave in raster order, ``W`` a row and ``H`` rows a stripe, the same
count as entered. Once ``out_valid`` is high, it and the data and flags stay
unchanged until the transfer. The flags are low while ``out_valid`` is
low. ``out_valid`` does not depend on
``out_ready`` in the same cycle. ``out_ready`` may be low for any time.
Back-pressure fills the band delay and then stops the input, and no pixel
is dropped.

Register ring
=============

==============  ===  =========================================
Port            Dir  Meaning
==============  ===  =========================================
ring_in_valid   in   a frame is on ``ring_in_data``
ring_in_data    in   frame from the previous node
ring_out_valid  out  a frame is on ``ring_out_data``
ring_out_data   out  frame to the next node
==============  ===  =========================================

The ring has no back-pressure. Every frame taken at a rising edge of
``ring_clk`` leaves two rising edges later, so ``ring_out_valid`` is
``ring_in_valid`` delayed by two cycles and frames keep their order.

==========  ======================================================
Bits        Field
==========  ======================================================
31:30       kind: 0 read, 1 write, 2 read data, 3 write acknowledge
29:24       node id
23:16       register index
15:0        data
==========  ======================================================

A read or write whose node id equals ``NODE_ID`` is answered in place: a
read becomes read data carrying the register value, and a write becomes a
write acknowledge carrying the written data, with node id and index
unchanged. Every other frame, including read data and write acknowledges
with this node's id, leaves unchanged. A write to a read-only or unused index
is acknowledged, carrying the written data, and has no effect. CONTROL bits
15:2 read as zero and ignore writes. A read of an unused index returns zero.

The registers are listed in the specification, section Registers.

Configuration
=============

CONTROL and the EPS registers take their new value in the ring cycle of the
write. The pixel side uses a copy of them, which crosses by handshake
(specification, section Configuration and status crossings):

- A transfer starts after a write to CONTROL or an EPS register, after a
  ring reset, and after a pixel reset, when the pixel side asks for a fresh
  copy.
- STATUS bit 1 reads as one in every read that follows such a start, until
  the pixel side has committed a copy holding the registers' current
  values. It then reads as zero. It reads as zero at no other time. During
  a pixel reset it reads as one from at most three ring cycles after the
  synchronized reset asserts.
- A stripe uses the copy committed before the cycle in which its ``in_sof``
  is taken. A copy committed in that same cycle, or later, applies from the
  next stripe.
- With both domains out of reset, a transfer completes within 16 ring
  cycles after its start, or after the end of the transfer before it if
  one was in progress. A write during a transfer therefore starts a further
  transfer when the first one ends, so the last value written always
  arrives.

STATUS bit 0, STRIPES and DROPPED are the ring side's copy of the pixel
side's status. It is sent after each change of those values and arrives
within 16 ring cycles. A read that meets an arriving copy in the same cycle
returns the copy before it.

Sensor
======

SENSOR_CTRL drives the sensor's ``ctrl`` from a register clocked on the
falling edge of ``ring_clk``. SENSOR_READING returns a register that samples
the sensor's ``reading`` on every falling edge. A write to SENSOR_CTRL at
rising edge ``n`` reaches ``ctrl`` at the falling edge after ``n``. The
sensor samples it at edge ``n+1`` and its new reading is captured at the
falling edge after ``n+1``. A read of SENSOR_READING taken at edge ``n+2``
or later returns the reading made with the new control value, and a read
before that returns the earlier one.

Resets
======

Each reset is asserted and released through a two-flop synchronizer. The
domain's synchronized reset asserts at the second rising edge of its clock
after the pin falls, and releases at the second rising edge after the pin
rises. After that first edge, the domain's outputs (``in_ready`` and
``out_valid`` for the pixel side, ``ring_out_valid`` for the ring) are low,
and no transfer takes place, until the reset has been released. A ring frame
taken at the release edge itself is dropped. A transfer at the edge where
the synchronized reset asserts still takes place. An input pixel taken then
is lost with the stripe, and a ring frame taken then is dropped. The minimum
low times of the pins are 40 ``pix_clk`` cycles for ``pix_rst_n`` and 4
``ring_clk`` cycles for ``ring_rst_n``.

Pixel reset alone
  The stripe in progress is aborted. Pixels taken before the synchronized
  reset asserted are lost with it, and the output stops at a pixel boundary.
  After the release, ``in_ready`` stays low until a fresh configuration copy
  has been committed (which needs the ring domain out of reset). STATUS bit
  1 reads as one until then. The DMA
  restarts with a new stripe. STRIPES and DROPPED restart from zero and
  their new values cross to the ring side.

Ring reset alone
  Frames in the node are dropped. The registers return to their reset
  values, and the defaults are sent to the pixel side as a new
  configuration, which applies from the next stripe start. A stripe in
  progress finishes with the configuration it started with.

Both resets
  The block returns to its state after power-up reset.

Requests that meet
==================

=================================================  ============================================
Case                                               Outcome
=================================================  ============================================
Ring write while the pixel side starts a stripe    the stripe uses the copy committed before
                                                   its ``in_sof`` cycle
Status read while a new status copy arrives        the read returns the copy before it
SENSOR_CTRL write while a reading is made          readings made before the new control
                                                   reaches the sensor are returned until the
                                                   capture two edges after the write
``in_eof`` together with ``in_eol``                the stripe ends after that row
``in_eof`` without ``in_eol`` in row 0             ignored, the row continues
Frame for another node                             forwarded unchanged after two cycles
Back-pressure at the end of a stripe               ``in_ready`` stays low until ``out_eof`` is
                                                   taken, and no pixel is lost
Pixel reset during any of the above                the stripe is aborted, the ring side's
                                                   registers are not affected, and a fresh
                                                   configuration is requested (STATUS bit 1
                                                   reads as one until it is committed)
Ring reset during a configuration transfer         the pixel side keeps its last committed
                                                   copy, then commits the defaults
Ring reset during a status transfer                the ring side returns to zero status and
                                                   requests a fresh copy
=================================================  ============================================
