========================================================
Run 22: the mended ECO built again from a clean checkout
========================================================

Run 22 builds commit 672ff8b from a clean clone with ``make signoff`` and
its default settings (``DNR_THREADS=8``, routing and the ECO at 12
threads, ``SIGNOFF_ARGS="-j 10 --record"``). The RTL, constraints and flow
of 672ff8b are those of a831bd9, which mends the ECO's stop with STA-2204:
the commits between them change only ``README.md`` and ``runs/``.
``build/`` was a link to an empty folder. Run 21's checkout and build
folder were not on this machine, so this is a new build, not run 21
resumed. The machine has 15 processors of 2.0 GHz and 48 GB, as run 21's
had.

The command did not run to the end: it was stopped at 12:15 UTC, 5 h 44
min after it began, in the ECO's fix pass, since the session could not
hold the rest (after its GDS, run 20's views, sign-off and own checks took
about 4,700 s on a faster machine). So no layout of the mended flow has
been signed off, and the last finished layout is run
20's, of commit 98d20b4 (``20-rebuild.rst``). Up to the extraction for
the ECO, every figure that runs 20 and 21 record came out the same,
except the router's peak memory; the routed database did not, and so the
ECO's figures differ.

The run
=======

Nothing ran beside the stages up to detailed routing, except a sampler of
the router's resident size. Once detailed routing was extracted, the
port-path probe and the ECO trial below ran beside the ECO on a copy of
the routed database, at 2 and 8 threads.

==================  ====================================================  ========  ========  ========
Stage               Result                                                Run 22    Run 21    Run 20
==================  ====================================================  ========  ========  ========
synthesis           not compared                                          312 s     282 s     145 s
floorplan, scan,    51.96% utilization at the start, 23,950 scan flops    327 s     279 s     \-
power grid
global place        not compared                                          1,836 s   1,744 s   1,215 s
place, stitch       16 chains, 1,280 spare cells                          539 s     438 s     \-
clock tree          2,114 clock buffers                                   1,088 s   1,052 s   621 s
global route        setup +1.13 ps at SS, hold +9.31 ps at FF, 137,091    4,987 s   5,335 s   3,164 s
                    cells, 8,030 hold buffers, no overflow
decap               85,513 cells, 22,687.7 um2, 376.6 pF at TT            27 s      32 s      \-
detailed route      0 violations after 7 iterations (0th to 6th),         6,558 s   6,760 s   2,634 s
                    router peak 45,448 MB (run 21: 45,246 MB, run 20:
                    44,848 MB)
extraction          for the ECO                                           96 s      99 s      \-
eco, first pass     routed setup +6.14 ps, hold +0.27 ps (runs 20, 21:    2,376 s   2,178 s   991 s
                    +8.57, +3.38); 94 endpoints under the margin (81);
                    54 hold buffers and 2 delay cells (47 and 2), at
                    run 19's two endpoints, now 5.87 ps and 7.50 ps;
                    173 nets routed again in 878 s (135), 0 opens, 1
                    marker left: run 21's M2 short on _015138_
eco fix pass        check 1: 2 markers confirmed (that short and one      stopped   stopped   1,848 s
                    M2 corner spacing), 4 nets to route again (run 20:
                    6), 1,046 s; stopped in their routing, whose
                    first iteration left 7 violations
==================  ====================================================  ========  ========  ========

Up to the extraction, every figure in the table that run 21's or run 20's
record gives is theirs, except the router's peak; from the ECO on they
differ (next section). The databases were not compared byte for byte
with run 21's or run 20's, which are not on this machine.

Detailed routing's peak resident size was 46,538,728 KiB (44.38 GiB),
over the 44 GiB budget by 0.38 GiB. That is the process's high-water mark
(``VmHWM``), read every 10 s until the process ended, so it covers the
whole stage. Run 21's 44.02 GiB was the largest of samples taken every
30 s from 45 minutes into the stage, so the two figures were not taken the
same way. The machine had about 2 GB free at the peak.

The routed database differs from runs 20 and 21
================================================

The figures up to detailed routing are run 21's and run 20's, but the
routed database is not theirs:

- the router's peak was 45,448 MB, against 45,246 MB in run 21 and
  44,848 MB in run 20;
- the ECO read the routed database at setup +6.14 ps (SS) and hold
  +0.27 ps (FF), against +8.57 ps and +3.38 ps in runs 19, 20 and 21,
  and found 94 endpoints under its 8.5 ps hold margin, against 81;
- the worst hold path from an input port is ``scan_in[8]`` to an ``SI``
  pin in func mode at +13.51 ps, against +15.34 ps (``in_sof``, shift)
  in run 21.

Global routing's slack, cell counts and overflow are equal to two decimals,
but its database was not compared with theirs. Why the routing differs was
not traced.

The mended ECO with port paths under its margin
===============================================

The trial ran the ECO's first pass (``flow/eco.tcl``) of 672ff8b on a
copy of run 22's routed database and its extraction, with
``DNR_ECO_HOLD_MARGIN=17``, at 8 threads, from 10:55 UTC, beside the
build's own ECO. The margin was chosen from run 21's port paths (its worst
three lay at +15.34, +16.55 and +17.75 ps) before this database was read.
On this database ``runs/21-port-paths.tcl`` at 17 ps (2 threads, 420 s;
its lines are ``runs/22-port-paths.txt``) finds three port paths under it,
all from input ports:

=========  ==================================================  ==========
Mode       Path                                                Hold at FF
=========  ==================================================  ==========
func       ``scan_in[8]`` to ``u_average.u_lines.g_slot[2]``   +13.51 ps
           ``.g_wide.u_sram.rdata[8]$_DFF_P_/SI``
shift      ``in_sof`` to ``u_input.pixel_sof$_DFF_P_/D``       +15.64 ps
shift      ``scan_in[6]`` to ``u_average.g_channel[2]``        +16.80 ps
           ``.sum_high6[13]$_DFF_P_/SI``
=========  ==================================================  ==========

It also finds 9,721 endpoints under 17 ps in func mode and 8,417 in shift
mode, 18,138 in all. That is not far fewer than the 30 ps trial's: 46,889
endpoints lay under 30 ps on run 21's database, of which the ECO's query,
at most 10,000 paths a path group, took 20,664. No path to an output port
is under 17 ps (worst +44.58 ps in func mode).

What the trial printed, in order:

- ``eco: 18141 endpoints below the hold margin by extraction over both
  modes``, with no stop: the listing that read the nets of every path,
  the three port paths among them, passed. The probe's copy of the query
  gives 18,138; the difference of three was not traced.
- The repair of hold to 17 ps in both modes, then ``eco: 82 delay cells
  added in front of endpoints that kept their extracted paths below the
  hold margin, 0 left``, and ``eco: repairs 9369 added, 0 resized, 0
  moved, 9773 reconnected, 0 removed``.
- None of the three port-path endpoints is in
  ``reports/eco_hold_cells.txt``: the delay-cell step passed over each
  because the repair had changed a net of its path. So the repair took up
  all three, and none was listed as left. Their slack after the repair
  was not extracted.
- ``eco: 24855 nets to route again, 6242 of them passing a changed cell
  and 4 without a wire``, and detailed routing of those nets began.

The trial was stopped at 12:15 UTC, 80 minutes after its start, in the
router's first iteration over those nets. So it is not shown that the ECO
runs to its end with a port path under its margin.

Not checked, and left
=====================

- ``make signoff`` of the mended flow has not run to the end: run 22
  stopped in the ECO's fix pass and did not reach its extraction, the
  final stage, the GDS, the views, sign-off or the own checks. The last
  finished layout is run 20's.
- The trial did not run to its end either (above), so it is not shown
  that the mended ECO completes with a port path under its margin, nor
  what slack the three port paths have after it.
- Why run 22's detailed routing differs from runs 20 and 21 was not
  traced.
- Detailed routing's resident size was over the 44 GiB budget by
  0.38 GiB.
- At this pace the stages to GDS take far over the 3 h budget, which runs
  19 and 20 missed too.
- As in run 21, the probe lists hold paths from ``scan_in`` ports to scan
  inputs (``SI``) in func mode; why func mode times them was not looked
  into.
- The branch that takes a delay cell back on a setup miss
  (``remove_buffers``) has still not run in a build.
