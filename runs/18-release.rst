=====================================
Run 18: release 1.1
=====================================

Run 18 is the layout of release 1.1. It is run 17's layout through
detailed routing, taken on from there by the ECO of commit fb6ce0b, which
repairs the two findings that failed run 17's record run: a short between
a patch of ``net12651`` and a VSS via of the grid, and the slew at the
``scan_out[15]`` output buffer. Its record run and its release sign-off
passed, and its views are committed.

The run
=======

Run 17's build folder (begun empty at commit 2846ccb, ``make
detail-route``, and taken to GDS at a12e4fd) was copied, and ``make
build/dnr/final.gds views`` ran in a fresh clone at commit fb6ce0b with
``DNR_THREADS=8`` (the ECO at 12), as in run 17. The stages before the ECO
read none of the files that changed, so make kept them by their content
stamps; the ECO's inputs changed (``flow/eco.tcl``, the new
``flow/eco_checks.tcl`` and ``flow/power_contacts.py``, and
``flow/eco_slack.tcl``), so extraction, the ECO, its fix pass, its slack
step, the final stage, the stream and the views ran again. Runs 16 and 17
showed that the flow repeats its routed layout from the same inputs at the
same thread counts (``17-release.rst``, Same inputs, same layout), so this
is the layout that an empty build folder gives at commit fb6ce0b; a build
from an empty folder at this commit was not run. A CI run (four threads)
ran beside the ECO.

==================  ==========================================================  ========  ========
Stage               Result                                                      Run 18    Run 17
==================  ==========================================================  ========  ========
synthesis to        run 17's stages, kept                                       10,405 s  10,405 s
detailed route
extraction          one nominal extraction for both corners                     45 s      60 s
eco                 1 net off the power grid, 1 driver resized for slew, 75     1,085 s   1,328 s
                    hold buffers and 3 delay cells, 236 nets routed again
eco fix pass        2 shorts on M2 repaired in one round                        1,555 s   1,955 s
eco slack           new extraction: setup +10.54 ps, hold +7.37 ps; no pin      282 s     364 s
                    over its slew limit, no net touching the power grid
final               fill, cell count, picture                                   64 s      82 s
gds                 KLayout stream                                              18 s      33 s
==================  ==========================================================  ========  ========

The stages to GDS, counted with run 17's times for the stages that were
kept, took 13,454 s against the 3 h budget (10,800 s).

The ECO
=======

- Contact with the power grid: ``flow/power_contacts.py`` checked 137,416
  routed nets and 212,008 router patches of the routed database in about
  70 s and found one net, ``net12651``, whose M4 patch (132.218, 42.624)
  to (132.249, 42.648) um touches a VSS via of the grid, the short that
  run 17's routing and lvs checks found. The ECO routed the net again. On
  the database after the fix pass the same scan found no net touching
  the grid (137,494 nets, 212,069 patches).
- Slew: by the routed extraction one pin was over its limit,
  ``scan_out_buffer_15/Y`` at 352.8 ps against 320 ps. Its BUFx2 became a
  BUFx3, 233.7 ps on the same wire (``reports/eco_slew.txt``); after the
  ECO no pin was over its limit by the ECO's extraction.
- Hold: as in run 17, 138 endpoints under the 8.5 ps margin, 75 hold
  buffers and 3 delay cells (the same endpoints), 236 nets routed again
  (run 17: 233), two markers left to the fix pass, which repaired two M2
  shorts in one round. Its slack step gave, by the ECO's extraction:
  setup +10.54 ps at SS, hold +7.37 ps at FF in both modes
  (``u_band.tap_below[0]``), so one pass.
- The router's peak in the ECO was 24,471 MB.

Cells
=====

The final stage counted 136,829 cells without taps, fill and decap: 7,690
hold buffers, the ECO's 3 delay cells among them (counted apart as
``eco_delay_cells``), 2,094 clock buffers, 958 SLVT cells and 1,280
spare-group cells (80 groups, 1,120 cells and 160 ties); 10,905 taps,
85,754 decap cells and 310,423 fill cells besides. Run 14 had 5,409 hold
buffers, so release 1.1 has 2,281 more.

Record run
==========

After the views, ``make handoff`` (both copies) and ``make
views-repeat``, ``signoff run signoff/dnr.toml -j 10 --record --out
build/signoff/record`` ran for 2,043 s and ended ``SIGNOFF PASS``: 30
checks passed; frozen, antenna, levels and record had nothing to judge. It
wrote its 15 figures to ``runs/signoff.csv`` (committed): setup +10.543 ps
(SS, func), hold +7.366 ps (FF, both modes, ``u_band.stage[3][12]`` to
``u_band.tap_below[0]``), cell area 20,785.7 um2, wire length 856,420 um,
power 181.79 mW at TT, 1,111 Mpixel/s.

- routing: 0 violations, 0 shorts, 0 of 137,634 signal nets open.
- lvs: 7 of 7 items, 0 shorts, 0 of 137,636 nets open.
- electrical: 13 of 13 items; worst slew at SS 275.4 ps at
  ``place13054/A``, at FF 271.8 ps at ``_212651_/B`` (at most 320 ps).
- goals: 4 of 4, hold 0.007366 ns against at least 0.006.
- faults: 10 of 10, ``cell_in_keepout``, ``slvt_share`` and
  ``views_order`` among them (below).
- drc: no judged marker; ir: VDD 1.71%, VSS 1.08%; clocks: pix_clk port
  skew 38.4 ps at SS.

Against run 17's record run, the figures moved by the last digit only
(setup 10.545 to 10.543 ps, hold 7.367 to 7.366 ps, cell area 20,785.6 to
20,785.7 um2, wire length 856,416 to 856,420 um).

The faults
==========

- ``cell_in_keepout`` failed in run 17 because check-layout's keep-out
  test read only the fill cells: the cell-count section before it had
  reused the name of the list of all instances as its loop variable, so
  the list held the fill cells by the time the keep-out was tested. On a
  copy of run 17's final database with the fault's cell moved, the check
  reported nothing before the fix and ``FAIL  sensor keep-out ... 1
  instances within 6 um of the sensor: clkload162`` after it; on run 17's
  own final database it passes. The count section came with commit
  c55e9ef, after release 1.0.1, so from then until commit fb6ce0b the
  check did not test the keep-out for logic cells; release 1.0's runs
  were checked before it.
- ``slvt_share`` passes since commit 6d2e5bf, which leaves the dont_touch
  spare cells alone.
- ``views_order`` passes when ``make views-repeat`` has written its copies
  before a direct ``signoff run``, as here; ``make signoff`` runs it.

Release sign-off
================

After the record figures were committed (commit 604f80b), ``make signoff
SIGNOFF_ARGS="-j 10 --release"`` ran once in the same build folder at
commit 604f80b with ``DNR_THREADS=8 DNR_ROUTE_THREADS=12``, so make
rebuilt nothing, and took 3,340 s (``make views-repeat``, the release
sign-off and the own checks). CI (``.ci/run`` in a clean clone, empty
HOME, four threads) ran beside it at the same commit and passed in
1,865 s.

- Sign-off: ``SIGNOFF PASS`` in both modes, 31 passed; frozen, antenna and
  levels had nothing to judge; the pending list was empty. rebuilt 9 of 9
  (the committed views equal those written again), faults 16 of 16 (the
  six release faults among them: ``unknown_out_valid``,
  ``sensor_slow_reading``, ``views_pin``, ``views_early_output``,
  ``views_late_kind`` and ``scan_chain_cut``), record 17 of 17 against
  ``runs/signoff.csv``. Every figure equals the record run's, save the RTL
  simulation's time.
- check-layout: utilization 51.94% at the start and 56.71% final; SLVT 958
  of 146,454 cells (0.65%); no instance within 6 um of the sensor; no
  signal net on M1 to M5 over it.
- check-gaps: no 20 um square under 5% free in gaps of at least 8 sites,
  lowest 7.55%.
- check-sensor-ir: VDD 1.110 mV (0.159%) and VSS 2.113 mV (0.302%) at the
  sensor's pins against 7.0 mV.
- check-sensor-timing: worst 1.312 ns (reading setup at SS); ctrl hold at
  least 4.712 ns.
- check-scan-shift: 16 chains, 23,950 flops of 23,950, the 160 spare flops
  left out; chains of 1,573 to 1,576 flops and one of 329, as in run 14.
- check-xstate: 22 control outputs known over 500 pix_clk cycles after
  reset.
- bumps-check: VDD 35 bumps (253 points), VSS 36 (285 points), equal to
  the committed bump sources.
- check-views: 388 arcs a model at SS, TT and FF; worst kindness +0.002 ps
  (SS) and worst pessimism +0.002 ps in every model.
- check-spares: 80 groups (960 gates, 160 flops, 160 ties, all LVT), the
  160 flops clocked from ``pix_clk`` 12 buffers deep with a leaf buffer at
  most 17.7 um away, a group in each of the 10 channels and sides of the
  sensor, worst reach 17.56 um to a spare NAND2 and 16.80 um to a spare
  flop against 22.5 um, and no spare moved since placement.

Not checked, and left
=====================

- A build of this commit from an empty build folder was not run; the
  layout rests on run 17's stages through detailed routing and on the
  repeatability shown by runs 16 and 17.
- The stages to GDS took 13,454 s against the 3 h budget, so that budget
  is still missed; global routing (3,734 s) and detailed routing (3,703 s)
  are the largest parts. After the release, the global-routing script
  with a time mark after each command ran on run 18's tree database at 8
  threads, alone but for a CI run at four: 2,547 s in all, of which pin
  access 280 s, the first global route 19 s, repair_design and its
  incremental route 197 s, and the repair of both modes (``repair_modes 5
  12 20``: setup over 781 endpoints with 302 buffers, hold over 2,571
  functional endpoints with 3 buffers, one shift-mode hold buffer and a
  last setup round) 1,900 s. How that 1,900 s divides between the setup
  and the hold repairs was not measured.
- The ``scan_out[15]`` output buffer stays where placement put it, 234 um
  from its port; the resize repairs the slew, not the placement.
- The power-grid scan looks for shapes that overlap or touch only; a
  signal shape closer to the grid than the layer's spacing is left to the
  router and to sign-off's routing check. Shorts between two signal nets
  outside the ECO's nets are not looked for in the flow either.
- While the ECO routes, the nets that it holds as special wiring are drawn
  without their router patches, since the database's path iterator does
  not give them; the fix pass's window checks, which read the patches,
  found two M2 shorts in this run and in run 17, which it repaired.
- The ECO's branch that takes a delay cell back when setup at its pin
  falls under the margin (``remove_buffers``) has still not run: all three
  cells kept over 500 ps of setup.
