===========================================
Run 16: the first layout of the 1.1 flow
===========================================

Run 16 took the flow of release 1.1 (hold margin, spare cells, decap,
early and late timing models) from an empty build folder through detailed
routing and two ECO passes, on the RTL of commit 540eb54. It is a
measurement of that flow, not a release: its stages took far longer than
the 3 h budget, so the flow changes before the release's layout is built,
and nothing of its layout is committed.

The run
=======

``build/`` was a link to an empty folder in a fresh clone, at
``DNR_THREADS=8`` (detailed routing at 12). ``make cts`` ran at commit
76c6e58, then ``make build/dnr/final.gds views`` at commit 5628d7c in the
same folder. 5628d7c changes global routing's hold margin and the ECO's
number of passes, which the stages up to the tree do not read, so make
kept those stages.

During the stages before global routing, and during its pin access,
probes of detailed routing's memory (eight and twelve threads, at a lower
priority) and hold probes (four threads) ran beside the build, and a CI
run (four threads) beside global routing. Nothing ran beside detailed
routing or the ECO.

==================  ==========================================================  ========  ========
Stage               Result                                                      Run 16    Run 14
==================  ==========================================================  ========  ========
synthesis           as in run 14                                                178 s     143 s
floorplan           as in run 14                                                20 s      15 s
scan                as in run 14                                                19 s      14 s
power grid          as in run 14                                                155 s     114 s
global place        with 80 spare groups (1,280 cells)                          1,315 s   957 s
place               137,373 standard cells with the spares                      144 s     107 s
stitch              16 chains, spares skipped                                   200 s     148 s
clock tree          setup +3.76 ps, hold +9.06 ps at FF, 5,100 hold buffers     750 s     595 s
global route        hold to 12 ps: 2,512 hold buffers (run 14: 299 at 5 ps)     3,212 s   1,212 s
decap               85,754 cells, 22,761 um2, 377.8 pF at TT                    19 s      \-
detailed route      0 markers; router peak 44,806 MB                            3,164 s   2,638 s
eco, first pass     75 hold buffers, 225 nets, hold +5.09 ps after extraction   4,734 s   1,062 s
eco, second pass    4 hold buffers, 15 nets, hold +5.87 ps after extraction     3,364 s   768 s
eco, third pass     no cell changed, 2 nets; stopped in its fix pass            \-        \-
==================  ==========================================================  ========  ========

The ECO rows add the pass, its fix pass and its extraction's slack.

Hold
====

Detailed routing's extraction gave hold +0.74 ps at FF and setup +10.39 ps
at SS, with 80 functional endpoints under the ECO's 8.5 ps margin, where
run 14's routed database had -6.54 ps and 439 endpoints. Global routing's
12 ps margin thus left the ECO 80 endpoints, fewer than the 213 that the
margin's derivation expected (``doc/plan.rst``, Hold margin).

The first ECO pass added 75 hold buffers and routed 225 nets again. Its
extraction gave hold +5.09 ps at FF, setup +10.55 ps at SS, under the
6 ps goal, so a second pass ran. It added 4 hold buffers and left hold at
+5.87 ps, again under the goal, so a third pass started.

The worst endpoint after both passes was ``u_average.line_read``, reached
from ``co_flush`` through the net ``_000373_`` alone. Each pass's repair
took that net apart and rebuilt it with its pins unchanged (the second
pass lists it as a net without a wire; in the first, the fix pass, which
checks only nets routed again, found a marker on it), so its wire was
routed again, and the repair's estimate of it came from its global route:
in a replay of the functional hold repair on a copy of run 14's routed
database that estimate was 10.7 fF against 7.45 fF extracted, which put 6.7 ps of hold on the path that the extraction did
not find. The ECO's estimate therefore judged the endpoint repaired in
every pass, and its extraction did not. In both passes the fix pass also
found the same corner-spacing marker on M4 between ``_000373_`` and
``u_average.tap_source[10]`` at (188.243, 71.256) and routed the pair
again. The margins do not reach this endpoint; the ECO's estimate of the
nets that its repair rebuilds does.

The third pass showed it alone. Its repair found two endpoints under
8.5 ps, ``u_average.line_read`` first at +5.87 ps, and ended at +8.54 ps
having added, resized and moved nothing: it had only taken apart and
rebuilt two nets, ``_000373_`` among them, whose estimate from their
global routes then read the endpoint as repaired. The pass routed those
two nets again, and its fix pass found the same corner-spacing marker a
third time and routed the pair again with 1,793 neighbours left ordinary;
the run was stopped there. After this run the flow went back to at most
two ECO passes. The next flow keeps such a net's
extracted parasitics, or its wire, where its pins are unchanged.

Time
====

The stages through the ECO's second pass took 17,331 s, against the 3 h
budget (10,800 s) for all stages to GDS, where run 14 took 7,875 s. The
excess came from four places:

- Global routing took 3,212 s against 1,212 s. Its setup repair, before
  any hold repair, stayed at -16.7 ps for about 25 minutes before it ended
  at +5.0 ps (run 14: at -4.0 ps at the same point), and the hold repair
  at 12 ps found 2,571 endpoints. The log has no time stamps, so the split
  between the two is not known.
- The ECO's first pass took 4,734 s. Its route of 225 nets ran 45
  iterations on 5 markers (1,155 s), which the fix pass then repaired. The
  fix pass took 2,772 s: a check of 68 windows (577 s), a route of 6 nets
  whose router spent 5 minutes on pin access of the whole design (910 s),
  and a check of 108 windows (885 s).
- The second pass took 3,364 s for 4 hold buffers and 15 nets: its route
  took 112 s, but its fix pass took 2,442 s, with a route of 2 nets
  (716 s) and checks of 89 and 98 windows (740 s and 805 s).
- Detailed routing took 3,164 s against 2,638 s, with 85,754 decap cells
  and 2,600 more hold buffers.

Memory
======

The router's own figure was a peak of 44,806 MB (iteration 1), against
43,534 MB in run 14. Sampled every 30 s, the router process peaked at
43.57 GiB resident (45,683,428 KiB) and the machine at 45,430 MiB in use;
one reading of ``free`` showed 3,451 MiB available. That is under the
44 GiB budget by 0.4 GiB.

Probes of the router on a copy of run 14's global-route database with the
decap stage's cells, stopped in its first iteration, read the router's own
figure at each tenth of that iteration, beside run 14's own detailed
routing:

==============================  ===========  ===========  ===========
Probe                           10%          20%          30%
==============================  ===========  ===========  ===========
run 14's own routing            17,823 MB    30,405 MB    30,559 MB
decap, 12 threads               18,558 MB    31,635 MB    31,823 MB
decap, 8 threads                17,820 MB    31,076 MB    30,979 MB
decap, 12 threads, jemalloc     17,715 MB    \-           \-
decap, 12 threads, glibc mmap   18,522 MB    \-           \-
==============================  ===========  ===========  ===========

The decap cells add about 1.2 GB at the same point. Eight threads instead
of twelve save about 0.6 GB, and neither another allocator (jemalloc) nor
glibc's mmap and trim thresholds at 128 KiB change the figure, so the
memory is data that the router keeps, which grows in the first iteration
from 3.4 GB to about 40 GB. Its cause inside the router was not found;
the decap cells and the extra hold buffers add a few percent to it.

Not checked, and left
=====================

- The third ECO pass, the final stage, the GDS, the views, sign-off and
  the own checks did not run to their end on this layout: the run was
  stopped in its third ECO pass, so that the work could land. Nothing of
  its layout or views is committed, and no figure here is sign-off's.
- The slack figures are the ECO's own extraction (``flow/eco_slack.tcl``),
  which on run 14 gave sign-off's worst setup and hold to the 0.01 ps it
  prints (+14.36 ps and +0.61 ps).
- The split of global routing's 3,212 s between its setup and hold
  repairs is not known, and whether the probes beside its pin access
  slowed it was not measured.
