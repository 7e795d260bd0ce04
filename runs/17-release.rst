=====================================
Run 17: release 1.1's layout
=====================================

Run 17 took the RTL of commit 540eb54 from an empty build folder to a
routed, filled and streamed layout with the flow of release 1.1 (hold
margin, spare cells, decap, early and late timing models), and wrote its
views. It was to be the layout of release 1.1, but its record run of
sign-off failed on a short made by detailed routing and on one output
slew (below), so it is not released and its views are not committed.

The run
=======

``build/`` was a link to an empty folder in a fresh clone, at
``DNR_THREADS=8`` (detailed routing and the ECO at 12). ``make
detail-route`` ran at commit 2846ccb, then ``make build/dnr/final.gds
views`` at commit a12e4fd in the same folder. Between the two commits only
the ECO's scripts, its thread count and the documents changed, which no
stage before the ECO reads, so make kept those stages.

Beside the stages before detailed routing ran a trial of the ECO on run
16's routed database (six threads, to 09:05) and a CI run (four threads,
stopped at 09:09 before detailed routing began, and run again beside the
ECO). Nothing ran beside detailed routing.

==================  ==========================================================  ========  ========
Stage               Result                                                      Run 17    Run 16
==================  ==========================================================  ========  ========
synthesis           as in run 16                                                168 s     178 s
floorplan           as in run 16                                                17 s      20 s
scan                as in run 16                                                17 s      19 s
power grid          as in run 16                                                138 s     155 s
global place        with 80 spare groups (1,280 cells)                          1,287 s   1,315 s
place               as in run 16                                                179 s     144 s
stitch              16 chains, spares skipped                                   258 s     200 s
clock tree          as in run 16                                                883 s     750 s
global route        as in run 16: 7,612 hold buffers in all                     3,734 s   3,212 s
decap               85,754 cells, as in run 16                                  21 s      19 s
detailed route      0 markers; router peak 44,975 MB                            3,703 s   3,164 s
extraction          one nominal extraction for both corners                     60 s      57 s
eco                 75 hold buffers and 3 delay cells, 233 nets routed again    1,328 s   1,718 s
eco fix pass        2 shorts on M2 repaired in one round                        1,955 s   2,772 s
eco slack           new extraction: setup +10.55 ps, hold +7.37 ps              364 s     244 s
final               fill, cell count, picture                                   82 s      \-
gds                 KLayout stream                                              33 s      \-
==================  ==========================================================  ========  ========

The stages to GDS took 14,227 s.

Same inputs, same layout
========================

Runs 16 and 17 read the same inputs at the same thread counts up to the
ECO. Their databases were equal byte for byte through the tree stage
(synthesis netlist, floorplan, scan, power grid, global place, place,
stitch, tree). Global routing's script differs between the two runs in
its comments only, so its stamp differs; both runs' global-route logs are
equal except for the router's time figures and give the same counts. The
global-route and routed database files differ in size by 4 and 12 bytes
and hold the same text strings, but the DEF that OpenROAD writes from each
is equal byte for byte between the runs (global route 43,176,076 bytes,
routed 153,795,634 bytes), and the extraction of the routed database is
equal line for line except for its date. So the two runs gave one layout;
what the differing bytes of the database files hold was not found.

Hold
====

Detailed routing's extraction gave hold +0.74 ps at FF and setup
+10.39 ps at SS, as in run 16. The ECO found 138 endpoints under its
8.5 ps margin by extraction over both modes. Its repair added 75 hold
buffers. Three endpoints kept their extracted paths through the repair
and got an HB1 delay cell each (``reports/eco_hold_cells.txt``):

================================================================  ========  ========
Endpoint (mode in which it was found)                             Before    Setup
================================================================  ========  ========
``u_band.reduce_pix[19]`` SI (func)                               +5.46 ps  +620 ps
``u_average.line_read`` D (func)                                  +6.21 ps  +600 ps
``u_coarse.u_average.u_lines.g_slot[1].g_wide.u_sram.rdata[119]`` +8.23 ps  +529 ps
SI (func)
================================================================  ========  ========

``u_average.line_read`` is the endpoint that run 16's two passes left at
+5.87 ps. The ECO routed 233 nets again; the router stopped at its tenth
iteration with two markers, and the fix pass found and repaired two
shorts on M2, whose second check over 407 nets found nothing new. The
extraction after the ECO gave, by the ECO's own timing:

=====  =====  ===========  ==========
Mode   Corner Setup        Hold
=====  =====  ===========  ==========
func   SS     +10.55 ps    +20.16 ps
func   FF     +191.02 ps   +7.37 ps
shift  SS     +260.81 ps   +27.59 ps
shift  FF     +469.35 ps   +7.37 ps
=====  =====  ===========  ==========

The worst hold endpoint is ``u_band.tap_below[0]`` D, +7.37 ps in both
modes, so the ECO ran one pass. The trial on run 16's routed database at
six threads gave the same figures.

Hold buffers: 7,687 by name (the tree's, global routing's and the ECO's),
against 5,409 in run 14, so 2,278 more, and the ECO's 3 delay cells, which
the final stage's count leaves out of its hold buffers because their
names start with ``eco_hold``.

Cells
=====

The final stage counted 136,829 cells without taps, fill and decap, with
1,280 spare-group cells among them (80 groups), 2,094 clock buffers and
958 SLVT cells; 10,905 taps, 85,754 decap cells and 310,423 fill cells
besides.

Memory
======

The router's own figure was a peak of 44,975 MB (run 16: 44,806 MB).
Sampled every 30 s, the router process peaked at 45,595,244 KiB
(43.48 GiB) resident, the machine at 45,399 MiB in use, under the 44 GiB
budget by 0.5 GiB.

Time
====

The stages to GDS took 14,227 s against the 3 h budget (10,800 s); run 14
took 7,875 s. Global routing (3,734 s) and detailed routing (3,703 s)
took 522 s and 539 s longer than in run 16 on the same inputs. The ECO
took 3,647 s in one pass, against 8,098 s for run 16's two: its router
stopped at ten iterations and ran at 12 threads (520 s for 233 nets,
against 1,155 s for 225), its fix pass took 1,955 s (two window checks of
597 s and 775 s, one route of 381 s), and no second pass was needed. The
budget is missed by 3,427 s; global routing's hold repair, the fix pass's
window checks and detailed routing are the largest parts.

Record run
==========

After the views and ``make handoff`` (both copies), ``signoff run
signoff/dnr.toml -j 10 --record --out build/signoff/record`` ran alone on
the machine for 3,430 s. It ended ``SIGNOFF FAIL``: 25 checks passed;
routing, lvs, electrical, goals and faults failed; frozen, antenna,
levels and record had nothing to judge. Its 15 figures went to
``runs/signoff.csv`` (committed with this record): setup +10.545 ps, hold
+7.367 ps, cell area 20,786 um2, wire length 856,420 um, power 181.79 mW,
1,111 Mpixel/s.

- routing and lvs: one short on M4 between ``VSS`` and ``net12651`` at
  (132.248, 42.648) um, 1 nm by 2 nm, with an end-of-line keep-out marker
  at the same place. ``net12651`` is a placement buffer's net to 31 gate
  inputs, which neither the ECO nor its fix pass routed. The router's own
  check over a 10 um box there finds the same two markers on the routed
  database before the ECO, where detailed routing had reported no marker;
  so did run 16's, which is the same layout. The cause in the router was
  not looked for, and nothing in the flow repairs a marker outside the
  ECO's nets.
- electrical: the slew at ``scan_out_buffer_15/Y`` is 352.8 ps at SS in
  both modes against 320 ps. The buffer is a BUFx2 at (146.88, 234.09) um
  by the north edge, and its port ``scan_out[15]`` is on M5 at the south
  edge, as in run 14 (whose slew there passed); the repairs before routing
  judged the net's slew from estimates, and nothing after routing repairs
  slew.
- goals: the goal on hold passed (+7.367 ps); the check failed only
  because ``signoff/pending`` still listed ``dnr:goals``. That row is
  removed, and the list now holds rows for routing, lvs, electrical and
  faults with the figures above.
- faults: 7 of 10. ``views_order`` failed without its fault because its
  command (``make views-compare``) reads the copies that ``make
  views-repeat`` writes, which a direct ``signoff run`` does not run;
  ``slvt_share``'s build stopped on a spare cell (``[ERROR ODB-0368]
  Attempt to change master of dont_touch instance spare_062_xor2_0``); and
  ``cell_in_keepout`` moved ``clkload162`` into the keep-out, but
  check-layout still found no instance within 6 um of the sensor. Six
  faults are planted only at a release. After the record run the
  ``slvt_share`` fault was changed to leave dont_touch cells alone, and a
  faults-only run on run 17's build (``--only faults``) passed it, 8 of
  10; ``cell_in_keepout`` failed there again, and lifting the moved cell's
  placement status did not change that, so its cause is not found.

Of the own checks, check-layout (utilization 51.94% at the start, 56.71%
final; SLVT 958 of 146,454 cells; 1,120 spare cells and 160 spare tie
cells, 85,754 decap cells and 310,423 fill cells counted apart),
check-gaps (no 20 um square under 5% free in gaps of at least 8 sites,
lowest 7.55%), check-spares and check-views passed after the record run.
check-views compared 388 arcs of each model with flat timing of the final
database; no model is more than 0.002 ps kinder or 0.003 ps more
pessimistic. check-scan-shift, check-xstate, bumps-check,
check-sensor-ir and check-sensor-timing had not ended when this record was
written.

Not checked, and left
=====================

- The release sign-off has not run on this layout, and will not: the
  short and the slew above need a new layout or an ECO first.
- The final stage's count of hold buffers leaves out the ECO's delay cells.
- The ECO's branch that takes a delay cell back when setup at its pin
  falls under the margin (``remove_buffers``) has not run in any trial or
  run: all three cells kept over 500 ps of setup. The setup read there is
  the repair's estimate, with the new cell's nets not yet estimated.
- Why global and detailed routing took about 17% longer than in run 16 on
  the same inputs was not looked into; CI ran beside global routing in
  both runs, and the ECO trial beside run 17's.
