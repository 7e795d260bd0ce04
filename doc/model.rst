===============
Reference model
===============

The reference model in ``model/dnr_model.py`` computes the output of one
stripe bit for bit from the Algorithm section of the block specification. It
is plain Python 3.11 with numpy, and every quantity is an exact int64. The
largest product, ``|cov| * 2048``, stays below 2^41, so nothing can overflow.
The RTL unit benches call the functions below directly and compare their own
results with the model's.

======================  =======================================================
Function                Result
======================  =======================================================
``reduce``              One plane reduced to ``ceil(H/2) x W/2``, with the Cb
                        kernel on even and the Cr kernel on odd level-1 columns
                        when ``chroma`` is set
``moments``             SI, SII, SP and SIP of a guide and a channel for one
                        window shape (``LUMA_COLUMNS``, ``CHROMA0_COLUMNS``,
                        ``CHROMA1_COLUMNS``)
``coefficients``        var, cov, den, a and b from the moments, N and eps
``coefficient_sums``    SA and SB over the same window shape
``average_blend``       Q from a and b, or the channel itself in bypass
``guided_filter``       All of the above for Y and C of one level
``expand``              The correction X at level 0 from a level-1 plane
``process_stripe``      Output words ``{Y, C}`` and a dict of every
                        intermediate array
======================  =======================================================

``process_stripe`` takes an H x W array of 30-bit words ``{I, Y, C}`` or the
three 10-bit planes, and a configuration with ``bypass0``, ``bypass1``,
``eps0_y``, ``eps0_c``, ``eps1_y`` and ``eps1_c``
(``config_from_registers`` builds it from the register values). The
intermediate dict holds ``G0`` and ``G1`` (planes ``I``, ``Y``, ``C``),
``level0`` and ``level1`` (for ``Y`` and ``C``: SI, SII, SP, SIP, var, cov,
den, a, b, SA, SB, N and Q), and ``Q0``, ``Q1``, ``R``, ``E``, ``X`` and
``out`` (planes ``Y`` and ``C``).

Tests
=====

We run the tests from the repository root with
``python3 -m pytest -q model``. They check the model against a pixel-by-pixel
transcription of the specification on small stripes, and they hold the
properties that the design review relies on:

- a horizontal ramp in every channel reduces to the level-0 value at column
  ``2m`` (R1),
- both bypass bits return the input exactly for W of 32, 34 and 512 and H of
  16 and 17,
- one pixel of 500 on a flat field of 400 comes out between 400 and 404 (S1),
- a changed input moves no output more than 14 columns away (S4),
- every quantity fits its width in the word formats table on extreme images,
  a saturates at 8191 with the sign of cov, den = 0 gives a = 0, and Q is
  clamped where the blend overshoots,
- a stripe symmetric about column W/2 gives an output symmetric about the same
  column wherever the 14-column reach stays inside the stripe, and a stripe of
  17 rows symmetric about row 8 gives a fully symmetric output,
- the case files in ``tests/cases/`` match what the generator writes now.

The column symmetry cannot hold up to the right edge, because level 0
mirrors about column W-1 and level 1 about level-0 column W-2.

Bench cases
===========

``python3 model/gen_cases.py`` writes the bench's cases into ``tests/cases/``
from fixed seeds, and ``--check`` compares the files there with a fresh run
instead. Each case NAME has three ``$readmemh`` files, each starting with a
``//`` line, one hex value a line:

- ``NAME.meta.hex``: W, H, CONTROL, EPS0_Y, EPS0_C, EPS1_Y and EPS1_C,
- ``NAME.in.hex``: H*W input words ``{I, Y, C}`` in row-major order,
- ``NAME.out.hex``: H*W output words ``{Y, C}`` in row-major order.

The camera images are smooth gradients, edges and texture with noise, a
guide that follows the luma, and a lamp and a shadow that clip the colour.

=============  ========  =======  ==============================  ===========================================
Case           W x H     CONTROL  EPS0_Y, EPS0_C, EPS1_Y, EPS1_C  Purpose
=============  ========  =======  ==============================  ===========================================
workload       512 x 40  0        0x0100 each                     Full-width camera stripe at full rate for
                                                                  the throughput figure and power activity
gaps           64 x 20   0        0x0040, 0x0200, 0x0400, 0x0010  Camera image with a different eps in each
                                                                  register, for runs with handshake gaps
narrow         32 x 16   0        0x0100 each                     Narrowest stripe
odd            34 x 17   0        0x0100 each                     Odd W1 and odd H
ramp           96 x 16   0        0x0100 each                     Horizontal ramps in every channel, which
                                                                  show a level-1 phase error (R1)
pass           128 x 18  3        0x0100 each                     Both levels in bypass, output equals input
pass_short     64 x 20   3        0x0100 each                     Both levels in bypass, the first stripe of
                                                                  each pair in the heights run
pass_tall      64 x 33   3        0x0100 each                     Both levels in bypass. The heights run
                                                                  sends its first 28 to 33 rows as stripes
bypass0        64 x 16   1        0x0100 each                     Level 0 in bypass
bypass1        64 x 16   2        0x0100 each                     Level 1 in bypass
noise          64 x 16   0        0x0100 each                     Guide 300, Y 400 with 500 at row 8,
                                                                  column 32, chroma 512. That pixel comes
                                                                  out at 402 (S1)
extremes       64 x 16   0        0 each                          0/1023 checkerboards and random 0/1023.
                                                                  Level 1 meets den = 0, a saturated a and
                                                                  a clamped Q
small_eps      64 x 16   0        0x0001 each                     Random image whose guide spans eight codes
                                                                  in the left half, so a saturates at both
                                                                  levels
reset_default  32 x 16   0        0x0100 each                     Random image, run after a ring reset
reset_written  32 x 16   0        0x0800, 0x0020, 0x0002, 0x1000  Same image with written eps values
flat_patch     96 x 40   0        0 each                          Camera image with two patches of flat
                                                                  guide, where every level-1 window has
                                                                  den = 0 and Q1 sits on a rounding tie
eps_bits0      96 x 24   0        0x001F, 0x0FE0, 0xF000, 0x001F  Camera image with eps bits 4:0, 11:5 and
                                                                  15:12 rotated over the registers
eps_bits1      96 x 24   0        0x0FE0, 0xF000, 0x001F, 0x0FE0  Same image, next rotation
eps_bits2      96 x 24   0        0xF000, 0x001F, 0x0FE0, 0xF000  Same image, last rotation
=============  ========  =======  ==============================  ===========================================

No case saturates a at level 0 with a 0/1023 guide, because a two-valued
guide bounds the slope at 1 (a = 2048). The small_eps case covers level-0
saturation instead.

A slope on a window with den = 0 cancels in the blend, because the centre
guide sample equals the window's mean, and it shows only through the
rounding of b. In flat_patch the level-1 guide is 192 or 704 inside a patch,
and small periodic bumps in Y and C give every level-1 luma window inside a
patch an SP of 11 mod 25 and every chroma window one of 7 mod 15. Every b
there is then 4 mod 8, so Q1 is an exact tie that rounds up. A slope of 8191
in place of 0 moves b by three quarters of a code and Q1 down by one. In the
model, that slope on every other level-1 window of one channel moves 159 to
349 output pixels of the case.

The three eps_bits cases set every bit of every eps register in a value
small enough for that bit to matter. In the model, clearing any one of those
bits moves at least 19 output pixels of its case.
