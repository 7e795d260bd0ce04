==================================================
Run 21: the mended ECO built from a clean checkout
==================================================

Run 21 builds commit a831bd9, which mends the ECO's stop with STA-2204,
from a clean clone with ``make signoff`` and its default settings
(``DNR_THREADS=8``, routing and the ECO at 12 threads, ``SIGNOFF_ARGS="-j
10 --record"``). ``build/`` was a link to an empty folder. The machine has
15 processors of 2.0 GHz and 48 GB, and its stages took 1.4 to 2.6 times
as long as run 20's (global placement 1.4, global routing 1.7, detailed
routing 2.6). The command did not run to the end: it was stopped when
the session ended, about 5 h 35 min after it began, in the ECO's fix
pass. So no layout of the mended flow has been signed off, and the last finished layout is run 20's, of
commit 98d20b4 (``20-rebuild.rst``).

The stop and its mend
=====================

A clean build of commit 98d20b4 on other machines stopped in the ECO's
first pass with::

    [ERROR STA-2204] get_property NULL is not an object.
    Error: eco.tcl, 642 STA-2204

For each pin of a hold path under the ECO's hold margin, the
hold-endpoint loop took the pin's net with ``get_nets -quiet
-of_objects`` and asked its name. For the pin of a top-level port
OpenSTA gives the string ``NULL`` there, not an empty list, and
``get_full_name NULL`` stops the session. So the ECO stops on any hold
path that starts at an input port or ends at an output port under the
margin (8.5 ps at FF). Runs 19 and 20 had no such path among their 81
endpoints under the margin, so their builds passed.

Before run 21, on run 20's routed database, on another machine of this
kind (commit message of a831bd9):

- the ECO of 98d20b4 with ``DNR_ECO_HOLD_MARGIN=30`` (4 threads), which
  puts port paths under the margin, stopped with exactly the two lines
  above;
- the ECO of 98d20b4 at 8 threads gave run 20's reports and ``eco.odb``
  byte for byte (3,012 s), so the ECO's thread count does not change its
  result.

Commit a831bd9 moves the ECO's reads of tool objects into
``flow/eco_cells.tcl``, which passes over port pins and ``NULL`` nets and
lists a slew driver or a delay-cell pin that it can't use as left. ``make
eco-cells-test`` (part of ``make test``) gives these procedures 12 cases
on a small placed design. With 98d20b4's lines in their place, 8 of the
12 fail, both port-path cases among them with the STA-2204 message; with
a831bd9, 12 of 12 pass. CI passed at a831bd9 (2,103 s).

The run
=======

``.ci/run`` of the next commit (2c71dcb, README only) ran at 4 threads in
a clean clone with an empty ``HOME`` beside run 21's global placement,
placement, stitch and clock tree, and passed in 3,510 s. Once
detailed routing was extracted, the port-path probe and the ECO trial
below ran beside the ECO, at 2 and 4 threads.

==================  ==========================================================  ========  ========
Stage               Result                                                      Run 21    Run 20
==================  ==========================================================  ========  ========
synthesis           not compared                                                282 s     145 s
floorplan, scan,    51.96% utilization at the start, 23,950 scan flops          279 s     \-
power grid
global place        not compared                                                1,744 s   1,215 s
place, stitch       16 chains                                                   438 s     \-
clock tree          2,114 clock buffers                                         1,052 s   621 s
global route        setup +1.13 ps at SS, hold +9.31 ps at FF, 137,091 cells,   5,335 s   3,164 s
                    8,030 hold buffers, no overflow
decap               85,513 cells, 22,687.7 um2, 376.6 pF at TT                  32 s      \-
detailed route      0 violations after the 7th stubborn-tiles iteration,        6,760 s   2,634 s
                    router peak 45,246 MB (run 20: 44,848 MB)
eco, first pass     routed setup +8.57 ps, hold +3.38 ps; 81 endpoints under    2,178 s   991 s
                    the margin, 47 hold buffers and 2 delay cells (run 19's
                    endpoints and slacks), 135 nets routed again with 0
                    opens, 1 marker (an M2 short) left to the fix pass
eco fix pass        first check: the M2 short, 6 nets to route again (run     stopped   1,848 s
                    20: 6); stopped while routing them
==================  ==========================================================  ========  ========

Every figure in the table that run 20's or run 19's record gives is
theirs; the databases were not compared, since run 20's are not on this
machine. Run 20's record gives no time for the stages marked ``\-``; its
stitch took 188 s.

Detailed routing's resident size, sampled every 30 s from 45 minutes into
the stage (pin access and the first iteration were not sampled, and the
router's own peak was 43,818 MB by then), peaked at 46,157,912 KiB (44.02
GiB) in the router's 1st optimization iteration (its second). That is over
the 44 GiB budget by 0.02 GiB; runs 19 and 20 were under it (43.56 GiB in
run 19).

Port paths on the routed database
=================================

``runs/21-port-paths.tcl`` lists the hold endpoints at FF, in both modes,
whose path starts at an input port or ends at an output port, on run 21's
routed database with its extraction, against a 30 ps margin:

================  ==============  ==============  ==============  ==============
Input port        func paths      func worst      shift paths     shift worst
================  ==============  ==============  ==============  ==============
``ring_in_data``  21              +17.75 ps       21              +18.14 ps
``scan_in``       7               +18.69 ps       5               +16.55 ps
``in_sof``        1               +19.68 ps       1               +15.34 ps
``in_eol``        1               +27.35 ps       1               +23.01 ps
``in_eof``        1               +29.58 ps       1               +25.24 ps
``out_ready``     5               +26.99 ps       7               +22.64 ps
================  ==============  ==============  ==============  ==============

That is 36 of 25,318 endpoints under 30 ps in func mode and 36 of 21,571
in shift mode (2 threads, 448 s). The ECO's own query takes at most 10,000
paths a path group; the probe's copy of it lists 10,375 endpoints in func
mode with 21 port paths, and 10,290 in shift mode with 23. No path to an
output port is under it: the worst ends at ``ring_out_data[21]``, +46.50
ps in func mode and +46.11 ps in shift mode. The worst port path, +15.34
ps (``in_sof`` to ``u_input.pixel_sof``, shift), lies 6.84 ps above the
ECO's 8.5 ps margin, so run 21's own ECO meets no port path, as in runs 19
and 20; a routing that moves one of these paths by that much would. The
probe's lines are ``runs/21-port-paths.txt``.

The mended ECO on the input that stopped
========================================

The input that stopped 98d20b4's ECO was run 20's routed database with
``DNR_ECO_HOLD_MARGIN=30``. Run 21's routed database comes from the same
stage inputs, and every figure above equals run 20's; it was not compared
with run 20's database, which is not on this machine. The trial ran the
ECO's first pass (``flow/eco.tcl``) of a831bd9 on a copy of run 21's routed
database and its extraction, with ``DNR_ECO_HOLD_MARGIN=30``, at 4
threads:

- It listed 20,664 endpoints below 30 ps over both modes and read the
  nets of each path, port paths among them (the probe's copy of its query
  finds 44), and went on: ``eco: 20664 endpoints below the hold margin by
  extraction over both modes``. That listing is where the ECO of 98d20b4
  stopped with STA-2204 on run 20's database. The probe's copy of the
  query lists 20,665; the difference of one endpoint was not traced.
- It then began the repair of hold to 30 ps on those endpoints, which had
  not ended when the session ended, 63 minutes after its start, and it
  was stopped there. So it is not shown that the ECO runs to its end at
  this margin, nor which of the 44 port-path endpoints its repair mends
  and which its delay-cell step lists as left.

Not checked, and left
=====================

- ``make signoff`` of the mended flow has not run to the end: run 21 did
  not finish the ECO's fix pass, nor reach its extraction, the final
  stage, the GDS, the views, sign-off or the own checks. The last
  finished layout is run 20's.
- The margin-30 trial was stopped in its repair, as above.
- Detailed routing's resident size was over the 44 GiB budget by
  0.02 GiB, and it was sampled only from 45 minutes in.
- At run 21's pace the stages to GDS take far over the 3 h budget, which
  runs 19 and 20 missed too.
- Run 21's databases were not compared with run 20's byte for byte.
- The probe lists hold paths from ``scan_in`` ports to scan inputs
  (``SI``) in func mode too; why func mode times them was not looked
  into.
- The branch that takes a delay cell back on a setup miss
  (``remove_buffers``) has still not run in a build.
