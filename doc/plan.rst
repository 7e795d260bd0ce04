=================================
Hercynite-DNR block specification
=================================

Hercynite-DNR is the cross-spectral guided denoiser of a low-light dual-sensor
camera SoC. It filters the colour image with the aligned near-infrared (NIR)
image as the guide, using a guided filter on each level of a two-level
Laplacian pyramid. The stripe-fetch DMA delivers stripes of at most 512 pixels
per line, with 32 pixels of overlap between stripes, one pixel per cycle. The
block returns YCbCr 4:2:2 to the tone mapper at the same rate.

The block is built flat in ASAP7 at 1.188 GHz (841.7 ps), with about 50,000
standard cells, 21 SRAM macros and one black-box thermal and voltage sensor.
This document is the specification. The reference model in ``model/`` follows
it bit for bit, and the RTL follows the model.

Throughput
==========

One pixel per cycle is 1.188 Gpixel/s. 8K30 needs 1.06 Gpixel/s after stripe
overlap, so stalls may take at most 10.7% of the cycles of a stripe. The block
spends 16 cycles after each line with ``in_ready`` low (the row flush, see
`Row tokens`_), which is 3.0% of a 512-pixel line and leaves 1.152 Gpixel/s.

The target applies to a whole stripe of an 8K frame, 512 x 4,320 pixels,
counted from the cycle in which its ``in_sof`` is taken to the first cycle
after its ``out_eof`` transfer with ``in_ready`` high, because the next stripe
can start only then. At full rate with ``out_ready`` high, every row takes
528 cycles up to row 12. With two lanes, every odd row from row 13 on then
waits 57 cycles for room before its first pixel, so the mean row period is
556.5 cycles and an 8K stripe runs at about 1,090 Mpixel/s. With three lanes
every row takes 528 cycles (about 1,149 Mpixel/s). Both lane counts meet the
8K30 rate.

Algorithm
=========

Stripe geometry
---------------

A stripe is ``W`` columns by ``H`` rows. ``W`` is even and from 32 to 512, and
``H`` is from 16 to 16383. The DMA must keep to these ranges, and the block
gives no defined output for a stripe outside them. Column 0 carries Cb, so
chroma is Cb on even columns and Cr on odd columns.

Level 1 has ``H1 = ceil(H/2)`` rows and ``W1 = W/2`` columns. Level-1 row
``k`` is centred on level-0 row ``2k`` and level-1 column ``m`` on level-0
column ``2m``. Level 1 keeps the 4:2:2 interleave: its chroma is Cb on even
``m`` and Cr on odd ``m``.

Every index that falls outside an array is mirrored about the edge sample
without repeating it::

    mir(i, n) = -i             if i < 0
              = 2(n - 1) - i   if i > n - 1
              = i              otherwise

Mirroring keeps the parity of a column, so a chroma tap always lands on its
own component. Level-1 indices are mirrored with ``H1`` and ``W1``, level-0
indices with ``H`` and ``W``.

Rounding
--------

All divisions round to nearest with ties upward::

    rnd(n, d) = floor((n + floor(d/2)) / d)

for any signed integer ``n`` and positive ``d``. Where ``d`` is odd no tie can
occur. ``clamp`` limits a value to 0 to 1023.

Pyramid
-------

- ``G0`` is the input: guide ``I0``, luma ``Y0`` and chroma ``C0``.
- ``G1 = reduce(G0)``.
- ``Q0 = GF0(I0, G0)`` and ``Q1 = GF1(I1, G1)``, the guided filters of the two
  levels, each clamped to 0 to 1023.
- ``R = reduce(Q0)`` and ``E = Q1 - R``, the level-1 correction, signed.
- The output is ``clamp(Q0 + expand(E))``.

With both filters in bypass, ``Q0 = G0``, ``Q1 = G1`` and ``R = G1``, so
``E = 0`` and the output equals the input exactly. Note that the correction
is taken against the reduced level-0 result, not against ``G1``. Subtracting
``G1`` would put the level-1 noise back with the opposite sign (a single
bright pixel of +100 on a flat field comes out 20 codes dark).

Reduce
------

Luma and guide use ``[1 2 1]`` in both directions::

    S = sum(dy in -1..1, dx in -1..1) wv(dy) * wh(dx) * X[mir(2k+dy, H)][mir(2m+dx, W)]
    X1[k][m] = rnd(S, 16)            wv = wh = (1, 2, 1)

Chroma uses ``[1 2 1]`` vertically. Horizontally, an even ``m`` (Cb) uses
``(1, 2, 1)`` at ``dx = -2, 0, 2`` and the result is ``rnd(S, 16)``. An odd
``m`` (Cr) has no sample at ``2m``, so it uses ``(1, 3, 3, 1)`` at
``dx = -3, -1, 1, 3`` and the result is ``rnd(S, 32)``. Both kernels are
centred on column ``2m``, so a horizontal ramp in any channel reduces to
exactly the level-0 value at ``2m`` away from the edges.

The same reduce makes ``G1`` from ``G0`` (guide, luma, chroma) and ``R`` from
``Q0`` (luma, chroma).

Guided filter
-------------

Each level filters luma and chroma separately with the guide. For each pixel
a window of ``N`` samples is taken:

============  ==================================  ====================  ====
Level         Luma window                          Chroma window        N
============  ==================================  ====================  ====
0, luma       rows y-2..y+2, columns x-2..x+2      \                    25
0, chroma     \                                    rows y-2..y+2,       25
                                                   columns x-4..x+4
                                                   in steps of 2
1, luma       rows k-2..k+2, columns m-2..m+2      \                    25
1, chroma     \                                    rows k-2..k+2,       15
                                                   columns m-2, m, m+2
============  ==================================  ====================  ====

A chroma window takes only its own component and the guide at the same
positions. The level-1 chroma window is three samples wide so that the
whole level-1 path reaches at most 14 level-0 columns from its centre, which
the 16 columns of overlap on each side of a stripe cover.

Over a window, with guide ``I`` and channel ``P`` (all 10-bit)::

    SI = sum I    SII = sum I*I    SP = sum P    SIP = sum I*P
    var = N*SII - SI*SI                     0 <= var < 2^30
    cov = N*SIP - SI*SP                     |cov| < 2^30
    den = var + N*N*eps                     eps: 16-bit register per level and channel

The slope ``a`` is a 14-bit signed number with 11 fraction bits::

    if den == 0:   a = 0
    else:          q = min(floor(|cov| * 2048 / den), 8191)
                   a = -q if cov < 0 else q

``den`` is zero only when the guide is flat and ``eps`` is zero, and then
``cov`` is zero too. The offset ``b`` is a 17-bit signed number with 3
fraction bits::

    b = rnd(SP*2048 - a*SI, N*256)          |b| < 2^16

The coefficients are then averaged over a window of the same shape and
size, centred on the output pixel, and applied to the centre guide sample::

    SA = sum a     SB = sum b               over the window, N terms
    Q  = clamp(rnd(SA*I + SB*256, N*2048))

In bypass (a register bit per level), ``Q`` is the centre sample of ``P``
itself and the coefficients are not used.

Expand
------

``expand(E)`` interpolates the level-1 correction back to level 0 with the
transposed reduce weights. For each level-0 position a set of level-1 rows
and columns with integer weights is taken:

=============================  =================================  =====
Case                           Level-1 indices and weights         Norm
=============================  =================================  =====
row ``y`` even                 ``y/2``: 2                          2
row ``y`` odd                  ``(y-1)/2``: 1, ``(y+1)/2``: 1      2
luma, ``x`` even               ``x/2``: 2                          2
luma, ``x`` odd                ``(x-1)/2``: 1, ``(x+1)/2``: 1      2
Cb, ``x mod 4 = 0``            ``x/2``: 2                          2
Cb, ``x mod 4 = 2``            ``(x-2)/2``: 1, ``(x+2)/2``: 1      2
Cr, ``x mod 4 = 1``            ``(x+1)/2``: 3, ``(x-3)/2``: 1      4
Cr, ``x mod 4 = 3``            ``(x-1)/2``: 3, ``(x+3)/2``: 1      4
=============================  =================================  =====

The level-1 indices are mirrored with ``H1`` and ``W1``. The correction is
``X = rnd(sum wv*wh*E, normV*normH)`` and the output is
``clamp(Q0[y][x] + X)``. The luma output uses the luma rows of the table, and
the chroma output uses the Cb or Cr row for its column.

Word formats
------------

=================== ======  ====================================
Quantity            Bits    Format
=================== ======  ====================================
I, Y, C (any level) 10      unsigned
SI, SP              15      unsigned
SII, SIP            25      unsigned
var, den            30      unsigned
cov                 31      signed
a                   14      signed, 11 fraction bits, \|a| <= 8191
b                   17      signed, 3 fraction bits
SA                  19      signed
SB                  21      signed
Q0, Q1, R           10      unsigned, clamped
E                   11      signed
=================== ======  ====================================

Units
=====

The level-0 path is a feed-forward pipeline of row tokens with no internal
stall. The level-1 path runs decoupled from it through the level-1 input
lines, and the output runs at the pace of ``out_ready``. One stripe is in the
block at a time: the next ``in_sof`` is taken only after the last pixel of
the previous stripe has left.

======================  ==========================================  ====================
Unit                    Function                                     Rate
======================  ==========================================  ====================
Input (dnr_input)       ``in_`` handshake, stripe and row            1 pixel/cycle
                        sequencing, row tokens, level-0 input
                        lines, 5-row column window
Reduce (dnr_reduce)     3-row reduce, used for G1 and for R          0.5 pixel/cycle
Level-0 moments         vertical sums, horizontal running sums       1 window/cycle
(dnr_l0_moments)
Level-0 coefficients    var, cov, den, two restoring dividers with   1 window/cycle
(dnr_l0_coef)           one quotient bit per stage, b
Level-0 averaging       coefficient lines, 5-row window, sums,       1 pixel/cycle
(dnr_l0_average)        blend to Q0
Band delay (dnr_band)   8 rows of Q0 with R beside them              1 pixel/cycle
Coarse engine           level-1 input lines, level-1 moments,        COARSE_LANES/8
(dnr_coarse)            COARSE_LANES lanes, level-1 averaging and    window/cycle
                        blend, expand lines
Output (dnr_output)     E = Q1 - R, expand, recombine, clamp,        1 pixel/cycle
                        ``out_`` handshake
Ring (dnr_ring)         ring node, registers, sensor interface,      ring_clk
                        configuration and status crossings
======================  ==========================================  ====================

``COARSE_LANES`` is 2 or 3. A lane holds the whole coefficient datapath for
one window (var and cov products, two iterative radix-4 dividers, b) and
accepts a new window every 8 cycles, loading while it finishes the last.
Level 1 needs 0.25 window per cycle at full input rate, so two lanes are
fully busy and three give 50% headroom.

Row tokens
----------

The input unit turns each input row ``t`` into ``W + 16`` tokens: ``W`` data
tokens, one for each accepted pixel, and 16 flush tokens, one a cycle with
``in_ready`` low. A stage that looks ``r`` columns ahead produces column
``x`` when its input token ``x + r`` arrives. Past the right edge it takes
the mirrored columns from its own history, which the flush tokens give it
the cycles for. The stages of a level-0 row look ahead by 4 (moments), 4
(averaging) and 3 plus 2 (reduce of Q0 and the band word), 13 in all, so 16
flush tokens cover every stage.

Tokens carry the row number, the column and a flag for data or flush. A
stage that must mirror a row past the bottom edge does so from its own line
buffer. After the last input row the input unit sends five drain rows of
tokens (``t = H .. H+4``) with ``in_ready`` low. The moments stage uses the
first two, the averaging stage the next two, and the reduce of Q0 the fifth
when ``H`` is odd.

Stage timing in row tokens:

==========================================  ===================
Event                                       Input token row
==========================================  ===================
Input row t written to the input lines      t
Level-0 moments and coefficients, row t-2   t
Q0 row t-4 written to the band delay        t
G1 row k written to the level-1 lines       2k + 1
R row k written beside Q0 row 2k+1          2k + 5
==========================================  ===================

Memories
========

The single-port SRAMs are the kit's fakeram_256x64 (16.72 x 42 um) and
fakeram_256x128 (16.72 x 84 um). Every SRAM sits behind a wrapper
(``sram_256x64``, ``sram_256x128``). Read data is registered straight out of
the macro by a register on its own clock gate, with no logic in between,
because the macro's clock-to-output of 218 ps carries a 10% derate (the kit
gives only a typical view). SRAM clock pins are not gated. ``ce_in`` idles a
macro. A read and a write never fall in the same cycle on one macro.

==========================  ========  =====  ============================ ==========  ===============
Group                       Macro     Count  Contents                     Pixels per  Rows per macro
                                                                          word
==========================  ========  =====  ============================ ==========  ===============
Level-0 input lines         256x64    4      I0, Y, C (30 bits)           2           1 of W
Level-1 input lines         256x64    3      I1, Y1, C1 (30 bits)         2           2 of W1
Expand lines                256x64    2      Q1 Y and C (20 bits)         2           2 of W1
Level-0 coefficient lines   256x128   4      aY, bY, aC, bC (62 bits)     2           1 of W
Level-1 coefficient lines   256x128   4      aY, bY, aC, bC (62 bits)     2           1 of W1
Band delay                  256x128   4      Q0 (20 bits) and R (20 bits) 4 Q0, 2 R   2 of W
==========================  ========  =====  ============================ ==========  ===============

Word layouts, lowest bits first:

- Input lines: pixel ``{I[9:0], Y[9:0], C[9:0]}`` with C in bits 9:0, two
  pixels a word with the even column in bits 29:0.
- Coefficient lines: pixel ``{aY, bY, aC, bC}`` with bC in bits 16:0, aC in
  30:17, bY in 47:31 and aY in 61:48, two pixels a word with the even column
  in bits 61:0.
- Expand lines: pixel ``{Y[9:0], C[9:0]}``, two a word.
- Band delay: Q0 of columns 4w to 4w+3 in bits 79:0 (20 bits each, lowest
  column first), and in the words of odd rows ``2k+1`` the R of level-1
  columns 2w and 2w+1 in bits 119:80. Bits 127:120 are written as zero.

Line buffers and access schedule
--------------------------------

The level-0 input lines and both sets of coefficient lines are 5-row windows
of four stored rows and one live row. Row ``t`` lives in slot ``t mod 4``.
At an even column the unit reads the word of all four slots. At the next odd
column it writes the live word into the slot of row ``t - 4``, whose word was
read one column earlier. Reads and writes alternate without conflict at one
pixel per cycle.

The level-1 input lines hold six level-1 rows, row ``k`` in slot ``k mod 6``,
two slots to a macro (address bit 7 selects the slot). The writer has
priority. The coarse engine reads the five rows of a window column pair and
waits a cycle on a collision.

The expand lines hold four Q1 rows, row ``j`` in slot ``j mod 4``, two slots
to a macro. The coarse engine writes, with priority, and the output reads.

The band delay holds eight level-0 rows, row ``r`` in slot ``r mod 8``, two
slots to a macro. The level-0 side writes one word every four columns and,
during odd rows, reads rows ``2k-1`` and ``2k`` for the reduce of Q0. It has
priority. The output reads Q0 of its row and R of the rows it needs and waits
on a collision.

Line latency
============

Times are in input row-token times (528 cycles at full rate) from the start
of input row ``y``. The output row is measured at ``W = 512``, at full rate
with ``out_ready`` high.

============================================  ================  ==============
Event                                         2 lanes           3 lanes
============================================  ================  ==============
G1 row k complete                             2k+1 (end)        same
Coarse lanes finish coefficient row j         2j+5 to 2j+6.9    2j+5 to 2j+6.3
Q1 row j complete (needs coefficient j+2)     2j+10.9           2j+10.3
Output row y complete (its last pixel taken)  y+12.1 to y+12.7  y+11.5
Time row y is held in the band delay          8.1 to 8.7        7.5
============================================  ================  ==============

With two lanes the output row takes 12.1 row times at row 1 and rises to
12.7 by row 11, after which the odd-row waits (see `Throughput`_) hold it.

The band delay holds eight rows. The input unit starts input row ``t`` only
when the band delay can take Q0 row ``t-4`` and, for odd ``t``, the level-1
lines can take G1 row ``(t-1)/2``. The coarse engine starts level-1 centre
row ``j`` only when the expand lines have room for Q1 row ``j-2``. Each of
these waits depends only on rows that have already entered, so the block
cannot deadlock, and output back-pressure stalls the input without dropping
data.

Clocks, resets and modes
========================

============= ==========  =========================  ========================
Clock         Port        Period                     Uncertainty setup / hold
============= ==========  =========================  ========================
Pixel         pix_clk     841.7 ps                   25 ps / 10 ps
Register ring ring_clk    10 ns, asynchronous        300 ps / 10 ps
Scan shift    both        10 ns                      300 ps / 10 ps
============= ==========  =========================  ========================

Resets
------

``pix_rst_n`` and ``ring_rst_n`` are active low. Each passes through a
two-flop synchronizer in its own domain for both assertion and release, and
every flop of the domain takes the synchronized reset synchronously, because
ASAP7's scan flops have no asynchronous reset. The ports ``in_ready``,
``out_valid`` and ``ring_out_valid`` are gated by the synchronized reset, so
they change only at a clock edge and are timed as ordinary port paths.
Every clock gate is held open while its domain's synchronized reset is
asserted. ``test_mode`` bypasses both synchronizers.

==============  ==================================  ================================
Reset           Minimum low time                    Why
==============  ==================================  ================================
pix_rst_n       40 pix_clk cycles (33.7 ns)         three ring_clk periods, so that
                                                    the ring side always samples the
                                                    pixel side's reset
ring_rst_n      4 ring_clk cycles (40 ns)           synchronizer, gate cycle and the
                                                    pixel side's view of it
==============  ==================================  ================================

The synchronized reset asserts at the second rising edge after the pin
falls and releases at the second rising edge after the pin rises. A reset of
the pixel domain alone aborts the stripe in progress: everything in the
pixel pipeline is discarded, transfers accepted before the synchronized
reset asserted are lost with it, and the DMA restarts with a stripe that
begins with ``in_sof``. A reset of the ring domain alone returns the
registers to their defaults, drops any frame in the node and sends the
defaults to the pixel side as a new configuration.

Configuration and status crossings
----------------------------------

Configuration (``CONTROL`` and the four ``EPS`` registers) crosses from
ring_clk to pix_clk, and status crosses back, by the same four-phase
handshake (``cdc_handshake``):

- The source copies its registers into a held set, raises ``req``, waits
  for the synchronized ``ack``, lowers ``req`` and waits for ``ack`` to
  fall. It starts a transfer after any register write, on leaving its own
  reset, and while the destination's ``pull`` is high.
- The destination takes the held set into a staging copy when the
  synchronized ``req`` rises and answers with ``ack``. It commits the
  staging copy one cycle after it sees ``req`` fall, unless it saw the
  source's reset during the transfer, since a source reset also lowers
  ``req`` and may have changed the held set while it was sampled. The extra
  cycle is there because the synchronizers of ``req`` and of the source's
  reset can resolve one cycle apart.
- Out of its own reset the source takes ``ack`` as high until it sees it
  low, so it never starts while the destination still holds a transfer
  open.
- A destination leaving its own reset holds ``pull`` high until it commits a
  copy. The pixel side takes no ``in_sof`` while its ``pull`` is high, so a
  stripe never runs on values that a ring read would not return.

The pixel side samples its committed configuration at each ``in_sof``, so a
write lands at the next stripe start after its transfer completes. The held
set is bounded by a ``set_max_delay`` of one period of the receiving clock
so that it settles before the synchronized ``req``. Because ``pull``,
``req`` and ``ack`` are levels held until answered, no transfer is lost
however short a reset of either side is, as long as it meets its minimum
length.

Modes, scan and clock gating
----------------------------

The modes are func (``scan_en = 0``, ``test_mode = 0``) and shift
(``scan_en = 1``, ``test_mode = 1``). Scan is full, with 16 chains, none of
which mixes clocks or ends on a synchronizer's first stage. Flops are swapped
to SDFH (rising edge) and SDFL (falling edge) scan flops after synthesis. The
falling-edge flops of the sensor interface go first in the ring clock's
chain.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with SE tied to
``scan_en``: one for the read-data register of each SRAM, one per coarse
lane, and one for the ring-side registers.

Ports
=====

=========  ======  =====================================================  ==============================
Interface  Edge    Ports                                                  Budget (func)
=========  ======  =====================================================  ==============================
Pixel in   west    pix_clk, pix_rst_n, in_valid, in_ready, in_data[29:0]  input and output delay 340 ps,
                   (guide 29:20, Y 19:10, C 9:0), in_sof, in_eol, in_eof  load 5 fF
Pixel out  east    out_valid, out_ready, out_data[19:0] (Y 19:10,         input and output delay 420 ps,
                   C 9:0), out_sof, out_eol, out_eof                      load 15 fF
Ring       north   ring_clk, ring_rst_n, ring_in_valid,                   input and output delay 4.5 ns,
                   ring_in_data[31:0], ring_out_valid,                    load 10 fF
                   ring_out_data[31:0]
Test       south   scan_en, test_mode, scan_in[15:0], scan_out[15:0]      40% of the period, load 10 fF
=========  ======  =====================================================  ==============================

Every input is driven by BUFx4_ASAP7_75t_L in the constraints. Port budgets
count from the mean clock arrival at the registers. ``in_sof`` and
``in_eof`` mark the first and last pixel of every stripe, and ``out_sof``
and ``out_eof`` likewise. The details of each handshake are in the interface
specification.

Registers
=========

A ring frame is 32 bits: kind in 31:30 (0 read, 1 write, 2 read data, 3 write
acknowledge), node id in 29:24, register index in 23:16 and data in 15:0. The
node id is the parameter ``NODE_ID`` (default 6'h11).

=====  ==============  ======  =======  ==============================================
Index  Name            Access  Reset    Fields
=====  ==============  ======  =======  ==============================================
0x00   ID              R       0xD4E1   block identifier
0x01   CONTROL         RW      0x0000   bit 0 level-0 bypass, bit 1 level-1 bypass
0x02   EPS0_Y          RW      0x0100   eps of level-0 luma
0x03   EPS0_C          RW      0x0100   eps of level-0 chroma
0x04   EPS1_Y          RW      0x0100   eps of level-1 luma
0x05   EPS1_C          RW      0x0100   eps of level-1 chroma
0x06   STATUS          R       0x0002   bit 0 stripe in progress (one from the in_sof
                                        transfer to the out_eof transfer), bit 1
                                        configuration transfer pending (see the
                                        interface specification)
0x07   STRIPES         R       0x0000   stripes completed since the pixel reset,
                                        counted at each out_eof transfer, wraps
0x08   DROPPED         R       0x0000   pixels discarded while waiting for in_sof,
                                        saturates at 0xFFFF
0x09   SENSOR_CTRL     RW      0x0000   drives the sensor's ctrl[15:0]
0x0A   SENSOR_READING  R       0x0000   the sensor's last reading
=====  ==============  ======  =======  ==============================================

Other indices read as zero and ignore writes. STATUS bit 0, STRIPES and
DROPPED are the ring side's copy of the pixel side's status, which crosses
after each change. STATUS bit 1 is kept on the ring side. It is set by a
write to CONTROL or an EPS register, by a ring reset and by the pixel side's
request for a fresh copy after a pixel reset, and cleared when the pixel side
has committed the current values. A frame leaves the node two
ring_clk cycles after it arrives.

Sensor
======

``thermal_sensor`` is a 24 x 24 um black box with pins clk, ctrl[15:0],
reading[15:0], VDD and VSS, all on the ring clock. Its outputs are valid
3.0 ns after the rising clock edge, and its inputs need 1.2 ns setup and
0.3 ns hold. It draws 0.4 mW.

``ctrl`` is launched and ``reading`` is captured on the falling edge of
ring_clk. That leaves 3.8 ns for ctrl setup and 2 ns for reading, and about
5 ns of hold margin both ways, so hold does not rest on the fixer or on an
output hold that the sensor does not promise.

The views are the project's own: a LEF (signal pins on M6 and M7,
obstruction on M1 to M5 over the whole body), a Liberty view for each corner
(3.0 ns clk to reading at slow and typical, 0 ns at fast, no power groups)
and a behavioural model. The model returns ``reading = {ctrl[3:0],
level[ctrl[3:0]]}`` while ``ctrl[15]`` is set and zero otherwise, where
``level`` is a table of 12-bit values that a bench sets.

Power grid
==========

The grid is built by ``flow/pdn.tcl`` on one domain with VDD and VSS.

=============  ==========================================  ====================
Layer          Shapes                                      Purpose
=============  ==========================================  ====================
M1, M2         18 nm rails along every row                 standard cells
M5             0.12 um straps, a VDD and VSS pair every    rails up to the mesh,
               4.32 um                                     SRAM pins on M4
M6, M7         via pads of the M5-to-M8 stacks only        \
M7             the sensor's own supply straps              sensor
M8, M9         1.6 um straps, 10.8 um pitch, both nets     mesh and block pins
=============  ==========================================  ====================

==========  ===========================================  ==============
Vias        Array                                        Cut pitch
==========  ===========================================  ==============
M2 to M5    stack at every rail and M5 crossing          kit default
M4 to M5    every SRAM supply pin under an M5 strap      kit default
M5 to M8    stack at every M5 and M8 crossing, 7 rows    78 nm
M8 to M9    full crossing, 14 by 14                      114 nm
M7 to M8    sensor straps under M8                       160 nm
==========  ===========================================  ==============

M8 and M9 carry power only. The sensor's M7 supply straps are reached from
M8 directly above, and no strap below M6 enters its keep-out. Via arrays
between wide straps get an explicit cut pitch, because pdngen's default
arrays break the cut spacing of the deck.

The M5 pitch is set by the rails. A rail has about 28 ohm per um (M1 and M2
in parallel), and a row that starts at a macro's halo is fed from one side
only. At 8.64 um such a rail could run up to 8.6 um to its first strap, and
the worst drop of run 10 sat at a clock buffer on one of them. At 4.32 um no
rail runs more than one pitch to a strap, and every SRAM column has three
or four pairs over its M4 pins.

The M5 to M8 stack has no M6 or M7 straps of its own. Its M6 pad is as tall
as the via array, and across a whole M8 strap that would be 1.6 um, where
the deck allows 640 nm of vertical M6 width. The array is therefore held to
seven rows at a 78 nm pitch, which gives pads 0.522 um tall (not a multiple
of the 64 nm M6 width, which the deck also forbids) and three V5, V6 and V7
arrays of seven cuts. The pads break M6 tracks only inside the M8 straps,
and the grid takes these shares of the signal layers' tracks:

=====  ========================  ================================
Layer  Track length taken        Tracks interrupted at least once
=====  ========================  ================================
M5     9.8%                      10.0%
M6     0.16%                     13.0%
M7     0.30%                     7.1%
=====  ========================  ================================

A track counts as taken where a minimum-width wire on it would break the
spacing to a grid shape.

The static drop is judged with the SoC's bumps as the sources. We assume
each rail's bumps on a 50 um square grid, the VDD and VSS grids offset by
25 um, each bump modelled as points spread over a 16 um pad on the M9 straps
under it, and one VDD and one VSS bump within 10 um of the sensor's supply
pins, so that the sensor's 1% limit rests on a short via stack. The load is
each SRAM's Liberty power plus the locked ``macro_mw`` (about 3.3 mW for a
256x64 and 5.0 mW for a 256x128, 90 mW in all), the sensor's 0.4 mW and the
cells at the workload's activity. The integration notes give the bump map
that the SoC must keep to.

With this grid on the placement of run 10 (181.5 mW), the drop is an
estimate, since the SRAM power is Liberty's typical figure:

=====  =========  ====================================  ===============
Rail   Worst      Where                                 Sensor pins
=====  =========  ====================================  ===============
VDD    1.70%      SRAMs of the level-0 input lines      0.16%
VSS    1.30%      a clock buffer beside the band delay  0.30%
=====  =========  ====================================  ===============

Sizes and margins
=================

Size
----

The plan put the block at about 50,000 cells. The first synthesis came out
near 140,000, and the planned size is corrected to that. The level-0 engine
handles one window a cycle with exact arithmetic, which takes about 56,000
cells on its own: fifteen 10x10 products and eight running sums in the
moments, eight wide products and two 13-stage dividers in the coefficients,
and the averaging sums and blend. Each coarse lane was 13,660 cells against
a budget of about 4,000 (runs/01-lane-count.rst). The lane count is two,
the smaller of the two counts that keep an 8K stripe above 1,060 Mpixel/s.
Two lanes give 1,090.6 Mpixel/s by the bench's workload run on the RTL of
commit a6d246a.

================================  ==========  =====================
Figure                            Value       Source
================================  ==========  =====================
Synthesized cells, two lanes      143,338     run 03, flat
Synthesized cell area             19,391 um2  run 03
Macro area, 21 SRAMs and sensor   23,750 um2  LEF sizes
Core at 52% utilization           83,964 um2  derived
================================  ==========  =====================

Outline
-------

The core holds the synthesized standard-cell area plus all macro area at
52% utilization, and is 1.4 times as wide as it is high. The core height is
rounded to a multiple of 2.16 um and the core edge stands 2.16 um inside the
die, so that a macro flush with the north edge keeps its M4 pins on track
(the M4 pitch is 48 nm and the row height 270 nm). The width is rounded to
the 54 nm site.

The RTL was frozen at commit 0872902, and the outline with it. Later
changes are to the flow, the constraints and the checks, with one exception.
Sign-off's rtl check found two registers of the level-0 averaging unlike the
RTL in run 10, because synthesis had merged carry-save bits that are copies
of another bit. Commit 540eb54 registers only the bits that carry data. It
changes no function and removes eight flops, and the starting utilization
moves from 52.00% to 51.94%.
The outline is the one derived from the synthesis of runs 05 to 07 (17,384 um2 of cells and 23,750 um2 of macros):

=================  ======================
Item               Size
=================  ======================
Core               332.91 x 237.60 um
Die                337.23 x 241.92 um
Die area           81,583 um2
=================  ======================

The floorplan stage stops if a synthesis moves the starting utilization off
52% by more than half a point.

Hold margin
-----------

Hold must keep at least 6 ps at SS and FF in both modes by sign-off's own
slack, after the 10 ps uncertainty, because a flat timing of the chip has
read hold inside a block 4 to 6 ps worse than the block alone. Sign-off
holds it as a goal on ``hold_slack_ns``.

The tree and global-routing stages repair hold on estimated wires, and the
routed wires are faster. Run 14's final database had 516 functional
endpoints below 9 ps at FF and 993 below 10 ps, after the tree's 10 ps,
global routing's 5 ps and the ECO's 2 ps margins. Every one of them had at
least 20 ps of setup slack at SS (all but two at least 50 ps), so buffers on
them cost no setup.

Global routing's estimate of FF hold against the routed extraction was
measured endpoint by endpoint on run 14's databases: global routing run
again on its database, against detailed routing's database with its
extraction, over the 2,759 functional endpoints under 12 ps once routed.
The estimate was kinder by a median 0.9 ps, 4.9 ps at the 90th percentile
and 21 ps at the 99th. The widest gaps (up to 29 ps) are SRAM data inputs
at the end of long shared nets, which the estimate makes slow. Adding to
each endpoint's routed slack what a repair to a given margin would add to
its estimate, the comparison leaves 435 endpoints under 8.5 ps at global
routing's 5 ps margin (439 were counted) and 213 at a 12 ps margin (134 on
flops, 79 on SRAM inputs). Global routing therefore repairs hold to 12 ps, and the ECO repairs
what routing leaves.

The ECO's estimate of a net it rebuilds comes from global routes as well.
In a trial of the ECO at 8.5 ps on a copy of run 14's routed database, the
first pass repaired the 439 functional endpoints under 8.5 ps, and its
extraction still found 18 under 8.5 ps and the worst at +1.35 ps. A
replay of the functional hold repair on the same database read
``u_average.line_read`` at 13.1 ps after the repair, where the trial's
extraction read 1.35 ps: the net from ``co_flush`` was rebuilt and estimated at 10.7 fF
against 7.45 fF routed, and a clock leaf net that passed a new cell was
routed again and reached ``co_flush`` 3.9 ps sooner. A later pass repairs
from the extraction of the pass before, so the ECO runs a second pass
while hold after extraction is under the goal.

Run 16, the first layout of this flow, bore out the global-route margin:
its routed extraction held +0.74 ps at FF with 80 functional endpoints
under 8.5 ps, where run 14's held -6.54 ps with 439. Two ECO passes left
+5.87 ps, on ``u_average.line_read``. Each pass's repair rebuilt its net
from ``co_flush`` with the pins unchanged, as the hold repair does when it
takes back a buffer that it tried (it does so when the driver's slew rises
by more than a fifth or setup falls below its margin), and then judged the
rebuilt net from its global route. A third pass's repair raised that
endpoint from +5.87 ps to +8.54 ps by that estimate while changing no
cell (``runs/16-layout.rst``, Hold).

The ECO therefore records, before its repair, every endpoint under its
hold margin by extraction in either mode, with the pins of each net of its
data path. The nets are read at the cells' pins: a port's pin has no net of
its own in OpenSTA, so a path that starts or ends at a port counts the
port's net at the cell pin beside it. After the repair, an endpoint whose data-path nets all kept
their pins still has its extracted slack, whatever the repair's estimate
says, and gets an HB1 delay cell in front of its pin (about 10 ps at FF),
kept only if setup at that pin stays above the ECO's setup margin. Where
the resizer refuses the cell (a dont_touch net or cell, or a pin without a
net), the endpoint is listed as left with its slack, and the pass's
extraction judges it. A trial
of one ECO pass on run 16's routed database, at commit bda8661 with six
threads, recorded 138 endpoints; the repair added 75 hold buffers and the
ECO 3 delay cells, one of them in front of ``u_average.line_read``. Its
extraction gave hold +7.37 ps at FF in both modes (``u_band.tap_below[0]``)
and setup +10.55 ps at SS, so no second pass would have run. In run 14 the
ECO's last extraction and sign-off's gave the same hold, +0.61 ps.

=======================  ==========  ==============================================
Margin                   Value       Derivation
=======================  ==========  ==============================================
Sign-off goal            6.0 ps      flat chip timing reads up to 6 ps worse
ECO hold margin          8.5 ps      goal, 1.4 ps gap of run 14's small second
                                     pass, 1.1 ps for its spread
ECO delay cells          HB1         endpoints whose data paths the repair left,
                                     judged by their extraction
ECO passes               up to 2     a third changed no cell in run 16 (above)
ECO setup margin         5.0 ps      setup at SS aims at +5 ps
Tree hold margin         10 ps       at 20 ps, 20,411 buffers and setup -72.6 ps
Global-route margin      12 ps       leaves half the endpoints to the ECO that
                                     5 ps left (run 14's estimate and extraction)
=======================  ==========  ==============================================

Floorplan
=========

The floorplan follows the data flow from west to east: the level-0 input
lines and the input logic at the west edge, the level-1 input lines and the
coarse engine next, the level-0 coefficient lines on both sides of the
sensor, then the level-1 coefficient lines, the band delay and the expand
lines, with the output logic at the east edge. The scripts in ``flow/`` find
every macro by its master and its unit's instance name and place it from the
numbers below, which they derive again from each synthesis.

Sensor
------

The sensor's centre is fixed at 38% of the die width and 58% of its height.
Its origin is put on the 64 nm grid of M6 and M7, where its pins lie, which
moves the centre by less than 64 nm. The keep-out is the sensor plus 6 um
on every side, 36 x 36 um, widened to the next multiple of 0.108 um in x
(where the 54 nm sites and the 36 nm M1 and M3 tracks meet) and to the next
row edge in y. It carries a hard placement blockage and routing obstructions
on M1 to M5. The rows under it, and the rows that touch its south and north
edges, stop four sites (0.216 um) short of its west and east edges, so that
no rail, pin or wire end of a row cell comes within a layer's spacing of the
obstruction. With the rows cut 50 nm short, run 10 left one M2 spacing
marker between a wire end and the obstruction.

Columns
-------

The SRAMs stand in nine columns of 16.72 um. A column holds two 256x128 or
up to four 256x64. The first half of a column's macros stacks up from the
south edge and the rest down from the north edge, so every column is flush
with both edges and leaves a corridor at mid-height. Macros stacked on the
same side stand 2.16 um apart, which keeps their M4 pins on track, because
an abutted macro's lowest pin breaks the M4 spacing to the obstruction of
the one below. For the two-high
columns that corridor runs from 86.16 um to 155.76 um, across the whole
block. The sensor's keep-out fills the top of the corridor between columns
3 and 4, and the buses from the level-0 engine to the coefficient and band
columns pass south of it.

=======  =========================  ======  ===========  ====================
Column   Macros                     x (um)  Orientation  Pins face
=======  =========================  ======  ===========  ====================
1        level-0 input lines, 4     2.16    MY           input channel
2        level-1 input lines, 3     44.26   MY           coarse channel
3        level-0 coefficients, 2    86.36   MY           sensor channel
4        level-0 coefficients, 2    153.14  R0           sensor channel
5        level-1 coefficients, 2    169.86  MY           level-1 channel
6        level-1 coefficients, 2    213.75  R0           level-1 channel
7        band delay, 2              230.47  MY           output channel
8        band delay, 2              274.35  R0           output channel
9        expand lines, 2            318.35  R0           recombine channel
=======  =========================  ======  ===========  ====================

The positions are those of the frozen outline (run 07). Columns 4 and 5,
and 6 and 7, stand back to back. The level-0 coefficient
columns stand 7 um from the keep-out, so the dividers south of the sensor and
the averaging beside it lie between their lines. The space west of column 3
is shared equally by the input and coarse channels, and the space east of
column 4 by the level-1, output and recombine channels. Column 9 is flush
with the east edge and takes what is left. Every macro is flush with a core
edge or at least 14 um from it.

Pins
----

Each interface's pins are on its edge, on M4 (west and east) and M5 (north
and south), and none stands over a macro that is flush with that edge. The
pixel input with pix_clk and pix_rst_n enters at the west edge through the
corridor of column 1, and the pixel output leaves at the east edge through
the corridor of column 9. The register ring with ring_clk and ring_rst_n is on
the north edge, and the scan and test ports are on the south edge.

Implementation
==============

The flow in ``flow/`` has one script per stage, each reading the checkpoint
of the stage before and writing its own: synthesis, floorplan, scan swap,
power grid, global placement, placement, scan stitching, clock tree, global
route, decap, detailed route, ECO, final database and GDS. Placement works at the
slow corner alone. From the clock tree on, every stage reads the slow (SS)
and fast (FF) corners, so that hold is repaired where it is tightest.

Spare cells
-----------

The base layers carry groups of spare cells, so that a later fix can be
made in metal alone. The groups are made right after global placement
(``flow/spares.tcl``), and every instance and net of a group is named
``spare_``. Each group holds these LVT cells:

=============  =====  ==========================================
Cell           Count  Pins
=============  =====  ==========================================
INVx1          4      input tied low, output open
NAND2x1        2      inputs tied low, output open
NOR2x1         2      inputs tied low, output open
AOI22x1        1      inputs tied low, output open
OAI22x1        1      inputs tied low, output open
XOR2x1         1      inputs tied low, output open
BUFx2          1      input tied low, output open
SDFHx1         2      D, SI and SE tied low, CLK on ``pix_clk``, QN open
TIELOx1        2      one for the gates, one for the flops
=============  =====  ==========================================

The kit has no MUX2, so the group takes an XOR2. SDFHx1 is the scan flop
of the design. The grid has a pitch of 30 um and is centred on the core,
which gives 11 by 8 points. A point that falls on an SRAM or the sensor's
keep-out moves to the nearest spot within 15 um where rows run unbroken
under a 4 x 2.16 um box. The middles of the back-to-back columns (4 and 5,
6 and 7) have no such spot, so their 8 points get no group. Every channel
between SRAM columns and each side of the keep-out must hold a group, and
the script adds one at the middle of a region that the grid left empty.
On run 14's placement the grid alone filled all ten regions with 80
groups: 1,120 spare cells and 160 tie cells, 0.89% of the 125,690
synthesized cells (1.02% with the ties).

On a square grid of pitch p every point lies within p/2 of a grid point in
x and in y. We allow another p/4 for groups moved off their points by the
search and by legalization. Every point of the core rows must therefore
lie within 0.75 p = 22.5 um, in x and in y, of a spare NAND2 and of a
spare flop. A group missing from open rows leaves points about p from the
next one, so the rule finds it. ``make check-spares`` measures the rule on
the final database and checks the ties, the open outputs, the dont_touch
flags and the clocks of the spare flops.

- The gates, the tie cells and the two tie nets of each group are
  dont_touch. The spare flops are not, because the tree builder stops on a
  dont_touch sink (ODB-0370). Their clock pins join ``pix_clk`` before the
  tree is built, so each is clocked from a nearby leaf like any other
  register. On the trial from run 14's placement the tree put the 160 spare
  flops on 78 leaf buffers, 3 of which drive spares alone, and their clock
  arrived at SS between 471 and 518 ps, within the 197 to 527 ps of the
  other flops.
- No timing path starts or ends at a spare, because every input is a
  constant and every output is open, so no repair resizes or removes one.
  Sign-off's structure check lists nothing for them, and the
  configuration needs no ``[[allow]]`` entry.
- The groups are legalized with the other cells at global placement and in
  ``flow/place.tcl``, which then fixes them (FIRM). The later stages
  legalize around them. ``check-spares`` compares every spare cell of the
  final database with the placed one.
- Stitching skips the prefix, so the spare flops are on no chain. The scan
  shift simulation and the floorplan check count them apart, and
  ``check-layout`` counts spare cells, their tie cells and decap cells on
  lines of their own.

Scan chains
-----------

Chains are stitched after placement, by location. The pixel-clock flops
(23,629 in run 10) are sorted by x into 15 strips of equal count, chains 0
to 14 from west to east. Each chain runs north through the west half of its
strip and back south through the east half, so both of its ends lie at the
south edge. The 329 ring-clock flops form chain 15, the 32 falling-edge flops
of the sensor interface (16 for ctrl, 16 for reading) first, each group in a
serpentine of 10 um rows.

In functional mode ``scan_out`` shows the last flop of its chain, so that
flop must be known once the resets end. A chain therefore ends on a flop
that meets every one of these conditions:

- It has a reset of its own, so its value is set at the first edge of the
  reset.
- Every flop that its data input and its clock gate read is set during the
  reset, either by a reset of its own or by flops that are.
- It is not a synchronizer's first stage, and it is not constant without a
  reset, which would make ``scan_out`` a constant output.

The reset values are found by case analysis in functional mode with the
synchronized reset asserted, one round for each edge of the minimum reset
less the clock gate's cycle (39 pixel and 3 ring cycles). Synthesized names
are no guide, because Yosys also names a flop ``$_SDFF`` when a data
condition forces it to zero. Where the last flop fails, the flop of the same
chain that passes with the least added wire (its link from the last flop and
its run down to the south edge) is moved to the end, so the chain keeps its
length. The chains then end on valid bits and state registers. We choose the
chain ends rather than gate ``scan_out`` with ``test_mode``, because such a
gate would hold every ``scan_out`` constant in functional mode and serve no
function there.

The rule follows the data input back by one register only. Further back,
the pixel-clock control logic depends on the column and row counters of the
input unit, which have no reset and are loaded at the first ``in_sof``. A
full closure over the data inputs left only the configuration handshake and
a few constant bits on the pixel clock in run 10, too few for 15 chains. That
these ends stay known after the reset therefore rests on the control logic
ignoring the counters until they are loaded, which the four-state simulation
of the netlist checks.

The scan pins move along the south edge to the ends of their chains, onto
free M5 tracks outside the macros that stand on that edge. Each chain starts
on an input buffer beside its pin and ends on an output buffer beside its
last flop, which drives the run to the pin, so that the run does not load
the last flop's functional net. SDFH and SDFL have only QN, so every stage
inverts: a chain of odd length returns its input inverted.
``flow/stitch.tcl`` writes the order to
``build/dnr/reports/scan_chains.tsv``, which the scan shift simulation
reads.

Clock trees
-----------

Both trees are built with BUFx4, BUFx8 and BUFx12 under a BUFx24 root, in
leaf clusters of at most 20 sinks within 25 um, with clock wires estimated
on M5 (the platform's default clock estimate is 2.7 times M5's resistance).
The SRAM clock pins are not left to the tree builder, which would give them
a tree of their own far from their registers. They are taken off before the
tree is built. Each SRAM then gets a BUFx12 beside its clock pin, driven from
the net that clocks its read-capture gate, so that the macro is clocked with
the registers that take its read data and its 25 fF pin does not slow a
leaf's edge.

The tree builder puts the 23 pixel-clock gates on a tree of their own that
parts from the register tree at the clock port, so a path between a gated
and a free flop shares almost none of its clock path and pays the 5% derate
on both. Each gate is therefore moved onto the register tree, fed by a
BUFx4 at the tree buffer whose arrival, plus the gate's own branch, comes
closest to the free flops' mean arrival, and the gates' old tree is
removed. BUFx6f cells are added ahead of a gate until its flops lie within
10 ps of the free flops' mean. ``reports/cts_gates.txt`` lists the result.
On run 10's stitched database this took the hold shortfall below 10 ps at
FF from 88.8 ns to 47.7 ns over all endpoints, and global routing's hold
buffers from 8,001 to 5,279. Run 11 was built before this change.

After the tree the constraints are read again with ``::clock_tree_built``
set, so that the port budgets count from the registers' real mean clock
arrival. Setup is then repaired at the slow corner and hold at both corners,
first in functional mode and then in scan shift, whose QN to SI paths exist
only there, and functional setup once more, because the repair in scan shift
cannot see it. The HB delay cells are allowed in hold repair only.

Routing
-------

Signals and clocks are routed on M2 to M7. M1 holds only the cell pins and
rails, and M8 and M9 carry power. The sensor's obstructions keep M1 to M5
clear over the sensor and its halo, so the buses that cross it use M6 and M7.
Global routing must end with no overflow, or the stage stops before detailed
routing. Timing and electrical repair run again on the global routes. Decap
cells then go into the free sites (see Decap below) before detailed routing. The
kit's technology LEF has no antenna rules, so antenna repair finds nothing,
and the step stays in the flow so that a LEF with rules is obeyed.

The ECO stage reads parasitics extracted from the routed database in a
session of its own, because extraction drops the router's patches. It first
swaps LVT cells of failing paths for their SLVT twins, which changes no
wire. Where setup or hold still misses in either mode, it repairs timing,
removes the wires of every net of a cell that was added, resized or moved,
and routes them again. Every other net is held as special wiring while the
router runs, so that no untouched tile is routed again. The router reads a
special wire as a centre line and extends it by half its width at each end,
so each held box is drawn that much shorter, or held wires would reach past
their via enclosures and hide corner spacing from the router.

Two more findings of the routed database send nets into that reroute, even
where timing needs no repair. Detailed routing can leave a short against the
power grid without a marker: in run 17 a patch that the router added at a
via of ``net12651`` on M4 touched a VSS via of the grid over 1 nm, and only
sign-off's routing check found it. So every signal and clock net whose
wires, vias or patches overlap or touch a shape of a power or ground net on
the same layer is routed again; the patches are read from a DEF of the same
database, since the database's path iterator does not give them. The scan
takes about 70 s, and finds ``net12651`` on run 17's routed database and
nothing else. And the repairs before routing judge slew from estimates: in
run 17 the BUFx2 that drives ``scan_out[15]``, 234 um from its port, read
352.8 ps at SS by extraction against the 320 ps limit. The driver of every
net with a pin over its slew limit by extraction therefore takes the
smallest equivalent cell of its threshold voltage whose slew at every pin
of the net, on the same extracted wire, is at most 80% of the limit (on run
17's routed database a BUFx3, 233.7 ps, in run 18). The cell is
placed again and its nets routed again with the rest. For a pin at a
port, the driver is found among the pins connected to the port. A driver
that is not a kit cell (an SRAM, the sensor, or a cell without a Liberty
view), and a net that a port drives, are not resized, and the pin is
listed as left with its slew for sign-off to judge. ``make eco-cells-test``
(in ``make test``) gives the procedures that read the paths' nets, find
the drivers and put in the delay cells (``flow/eco_cells.tcl``) a small
design with each of these cases. After the fix pass,
the ECO's last step lists the pins still over their limit by its own
extraction and stops the flow if any net touches the power grid.

A fix pass then runs the router's own check, in 20 um windows, over every
net that the ECO routed. The check works in tiles of 7 x 7 gcells and reads
the shapes within 4 um of each tile, and a tile can report a false marker
where that margin takes in a via but not the wire that joins it to its net
(run 14's record, The markers on _013150_). Each new marker on the
ECO's nets is therefore checked again over its own box, where only the tiles
that hold it run, and a marker that this second check does not find is
listed and left out. The nets of each marker found again, one net or two,
are routed again with the nets within 0.3 um left ordinary, and the windows
are checked again, for at most three rounds; a net routed again for the
second or third time leaves the nets within 1.2 um or 4.8 um ordinary.
Markers found before any round of the pass form a baseline that the pass
leaves alone. The slack after the ECO comes from a new extraction of the
final wires. The repair times a net that it changes from that net's global
route, and the wire that the router then draws can be faster, so where that
extraction still misses setup, or leaves hold under the goal, in either
mode, another pass repairs again from it, with its own fix pass and
extraction, for at most two passes.
The final stage fills what the decap cells and the ECO left of every row with
plain fill cells and writes the database, DEF and netlist, and KLayout streams the GDS from the DEF with the
kit's cell layouts. The SRAMs and the sensor have no layout in the kit and
stay empty cells in the GDS.

Decap
-----

Decap cells are placed after global routing by a stage of their own
(``flow/decap.tcl``), so that detailed routing sees them and no cell is added
beside finished wires. The stage needs no timing and no routes, and runs in
under a minute, so its settings can be tried again on the saved global
routes.

We use the kit's LVT cells DECAPx10, DECAPx6 and DECAPx4 (22, 14 and 10
sites), and each free run takes the largest cell that fits, then the next.
The two smaller cells would add a third more instances for 8% more
capacitance, and they would add them to the router's load, so runs under
10 sites are left to the final fill. The cells are placed in this order:

- the free sites beside each SRAM, within one M5 strap pitch (4.32 um) of
  its west and east edges, where its M4 supply pins end;
- the free sites around each clock-tree leaf buffer (a buffer that drives a
  register, a clock gate or an SRAM clock pin), within 2.16 um of it in its
  own row and the rows above and below, which share its rails;
- every other free run, evenly. ``DNR_DECAP_SHARE`` (1 by default) is the
  share of these sites that is filled.

Decap must leave room for the ECO's hold buffers and resized cells, which
are legalized into free sites with every other cell locked. The rule is:
in every 20 um square of the core rows, at least 5% of the sites are free
in gaps of at least 8 sites. The squares form a fixed grid from the core's
lower left corner, a site belongs to the square that holds its centre, a
gap is a run of free sites in one row, and a site is free when it is empty
or holds fill. Eight sites take any HB hold cell (4 to 7 sites). The
stage keeps 7% of each square, in slots of 12 sites spread over the
square's rows and across its width, and takes them away from the SRAMs and
leaf buffers where the square allows. The ECO may thus fill 2% of any
square before the rule breaks. ``make check-gaps`` holds the final database
to the rule.

Every decap cell is named ``decap_N`` and locked. The ECO's legalization
leaves locked cells in place, the final fill places around them, and
``remove_fillers`` skips locked spacer cells, so they stay through every
later stage.

The kit has no Liberty view of decap cells, so sign-off's power does not
count their leakage. ``flow/decap_cells.py`` simulates each cell with
ngspice and the kit's BSIM-CMG models: the capacitance between the rails
at 1.188 GHz on the extracted netlist, and the leakage on the schematic
netlist, because the extracted netlist's milliohm resistors leave currents
below a picoampere unresolved. Its table ``flow/decap_cells.tsv`` gives
the three corners; at TT:

==========  =====  ===========  ===========
Cell        Sites  Capacitance  Leakage
==========  =====  ===========  ===========
DECAPx10    22     5.42 fF      22.5 pW
DECAPx6     14     3.28 fF      13.4 pW
DECAPx4     10     2.22 fF      9.0 pW
==========  =====  ===========  ===========

On a copy of run 14's global-route database the stage gave these figures
(``build/dnr/reports/decap.txt``). The final stage was then run on that
database in place of the ECO's, and the rest of the table comes from trials
on these two databases. Detailed routing and the ECO have not been run
with decap.

===================================  ===============================
Figure                               Value
===================================  ===============================
Decap cells                          87,166 (53,266 x10, 19,555 x6,
                                     14,345 x4)
Beside SRAMs, leaf buffers, other    30,078, 8,720, 48,368
Area                                 23,169 um2, 44.4% of the rows
Capacitance at TT (SS)               384.6 pF (334.3 pF)
Leakage at TT                        1.6 nW
Instances before and after           144,141 and 231,307
ECO reserve                          7.04% of the sites, 7.00% in
                                     the lowest square
Free in gaps of 8 sites              lowest square 7.27%
                                     (``check-gaps``)
Final fill                           309,690 cells (1,102,692 in
                                     run 14); every decap cell kept
Pin access (``pin_access``)          467,655 pins, none without an
                                     access point, as in run 14
ECO-like legalization: 200 HB4xp67   0.75 um mean, 3.19 um largest
and 8 upsized buffers, rest locked   move (0.43 and 1.35 um without
                                     decap); no decap cell moved
``remove_fillers``                   removes the fill, keeps every
                                     decap cell
Sign-off ``placement``, ``grid``,    pass; the deck on 170 of 850
``drc`` on the unrouted final        windows
===================================  ===============================

The decap cells have no signal pins, so they add no net, guide or access
point to detailed routing, only their M1 shapes: 7 a cell, 610,000 in all,
against 3.12 million M1 and 5.74 million V1 shapes in the router's region
query of run 14. Over its 5,185 tiles of 7 by 7 routing cells that is about
120 shapes more for the 1,700 that a tile holds. Run 14's router held
about 26 MB for each finished tile, 1,024 tiles to a batch, and peaked at
42.2 GB, and most of a tile's memory is its routing grid and wires, which
decap does not change. We therefore expect a few hundred megabytes more at
the peak, under the 44 GB budget, but this is not measured. The first
build with decap must read the router's peak, and ``DNR_DECAP_SHARE``
lowers the count away from the SRAMs and leaf buffers (0.5 gave 62,454
cells on the same database) if it is over.
