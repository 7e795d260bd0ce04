=====================================
Run 19: release 1.2
=====================================

Run 19 is the layout of release 1.2. It takes the RTL of commit a6d246a,
in which the output unit qualifies its registered ``H - 1`` with a copy of
``height_known`` of the same age (block specification, Pixel input; the
fault gave wrong pixels on the last row of the previous stripe when a
stripe was about ten rows taller than the one before it), through the flow
of release 1.1 from an empty build folder in one command. Its release
sign-off passed with every own check, and its views are committed.

The run
=======

``build/`` was a link to an empty folder in a fresh clone at commit
62ff2f9, and ``make gds views`` ran once at ``DNR_THREADS=8`` (detailed
routing and the ECO at 12). The commits after a6d246a up to 62ff2f9 change
the documents, the bench and its cases, which no stage of the flow reads.
A CI run (four threads) ran beside the stages from synthesis to the start
of the clock tree (03:22 to 04:09). Nothing
ran beside detailed routing.

==================  ==========================================================  ========  ========
Stage               Result                                                      Run 19    Run 17
==================  ==========================================================  ========  ========
synthesis           as in run 17, with the output unit's change                 177 s     168 s
floorplan           as in run 17                                                20 s      17 s
scan                23,950 scan flops, as in run 17                             20 s      17 s
power grid          as in run 17                                                184 s     138 s
global place        with 80 spare groups (1,280 cells)                          1,543 s   1,287 s
place               as in run 17                                                162 s     179 s
stitch              16 chains: 0, 3, 7 and 11 of 1,574 flops, 11 of 1,575,      215 s     258 s
                    chain 15 of 329
clock tree          2,114 clock buffers in all                                  637 s     883 s
global route        no overflow; setup +1.13 ps at SS, hold +9.31 ps at FF;     3,941 s   3,734 s
                    8,030 hold buffers in all
decap               85,513 cells, 22,687.7 um2, 376.6 pF at TT                  21 s      21 s
detailed route      0 markers; router peak 45,121 MB                            5,029 s   3,703 s
extraction          one nominal extraction for both corners                     72 s      60 s
eco                 47 hold buffers and 2 delay cells, 135 nets routed again    1,708 s   1,328 s
eco fix pass        5 markers (4 M2 end-of-line and corner spacing, 1 M2        2,546 s   1,955 s
                    short) repaired in one round
eco slack           new extraction: setup +8.58 ps, hold +6.96 ps               417 s     364 s
final               fill, cell count, picture                                   89 s      82 s
gds                 KLayout stream                                              25 s      33 s
==================  ==========================================================  ========  ========

The stages to GDS took 16,806 s against the 3 h budget (10,800 s); the CI
run beside the stages to global placement slowed those, and detailed
routing took 1,326 s longer than run 17's with the same settings, for a
cause not traced. The views' two SDC sessions took 152 s and 137 s; the
Liberty sessions were not timed.

The ECO
=======

- Contact with the power grid: no routed net touched the grid.
- Slew: no pin over its limit by the routed extraction, so no driver was
  resized. The ``scan_out[15]`` output buffer (BUFx2) again sits at the
  north edge, at (150.6, 237.9) um, 237.9 um from its port at the south
  edge.
- Hold: detailed routing's extraction gave setup +8.57 ps at SS and hold
  +3.38 ps at FF. 81 endpoints were under the 8.5 ps margin over both
  modes (run 17: 138); the repair added 47 hold buffers, and two endpoints
  that kept their extracted paths got an HB1 delay cell each
  (``reports/eco_hold_cells.txt``: ``u_coef.g_channel[1].u_divider.
  divisor[6][8]`` at +5.25 ps with 567 ps of setup, ``u_coef.g_channel[1].
  sp[16][9]`` at +7.98 ps with 675 ps). 135 nets were routed again, with
  one marker left to the fix pass.
- Fix pass: its first check (135 nets in 67 windows, 747 s) found 9 new
  markers on the checked nets and confirmed 5 over their own boxes; four
  others were not found again over their own box and were left out as
  tile-edge markers. It routed six nets again with 0 markers, and its
  second check (315 nets in 84 windows, 964 s) found nothing new.
- After the ECO, by a new extraction: setup +8.58 ps at SS, hold +6.96 ps
  at FF over both modes, no pin over its slew limit, so one pass.

Cells
=====

The final stage counted 137,138 cells without taps, fill and decap: 8,077
hold buffers with the ECO's 2 delay cells, 2,114 clock buffers, 926 SLVT
cells and 1,280 spare-group cells; 10,905 taps, 85,513 decap cells and
312,061 fill cells besides. Release 1.1 (run 18) had 7,690 hold buffers.
The flop count is run 17's: the netlist has no flop named after the
output unit's new register, and the band unit's ``u_band.limit_known``
registers the same flag, so synthesis merged the two. That was read from
the netlist's names only; sign-off's equivalence check compares the
netlist with the RTL.

Hand-off views
==============

The views were written from the final database and copied into
``handoff/`` (commit bd6914e). The LEF's outline and every pin but 28 are
release 1.1's: 14 ``scan_in`` and 14 ``scan_out`` pins moved along the
south edge by 0.1 to 20.0 um, since each pair sits at its chain's ends
and the chains were stitched on the new placement; the scan pins now span
x 21.22 to 316.32 um.

Global routing gave the same slack and counts as an earlier start of the
same build, which was cut off in detailed routing when its machine was
replaced: setup +1.13 ps at SS and hold +9.31 ps at FF in func mode,
137,091 cells, 8,030 hold buffers, 2,114 clock buffers and no overflow.

Release sign-off
================

``make signoff SIGNOFF_ARGS="-j 10 --release"`` ran once in the same build
folder at commit bd6914e with ``DNR_THREADS=8 DNR_ROUTE_THREADS=12``, so
make rebuilt nothing, and took 5,989 s (``make views-repeat``, the release
sign-off and the own checks); its routing check alone took 3,051 s.
Before it, ``signoff run --only bench --record`` renewed the bench's
figures in ``runs/signoff.csv`` (commit 0bff93a); the layout figures there
stayed run 18's until run 20's record run (``20-rebuild.rst``) wrote this
layout's figures.

- Sign-off: ``SIGNOFF PASS`` in both modes, 31 passed; frozen, antenna and
  levels had nothing to judge; the pending list was empty. rebuilt 9 of 9,
  faults 16 of 16, record 19 of 19 (setup 8.584 ps against 10.543, hold
  6.963 ps against 7.366, cell area 20,809 um2 against 20,786, power
  181.73 mW), goals 4 of 4 (hold 0.006963 ns against at least 0.006,
  1,090.6 Mpixel/s). Setup +8.58 ps at SS (func), +287.7 ps (shift); hold
  +6.96 ps at FF in both modes, ``u_coarse.u_average.part_centre[29]`` to
  ``column_centre[29]``; bench 16 of 16, gatesim 24 of 24 (the ``heights``
  run on both netlists), coverage 99.9% lines and 99.5% branches, mutants
  26 of 30 and 17 of 20.
- routing: 0 violations, 0 shorts, 0 of 137,935 signal nets open; lvs 7 of
  7; drc: no judged marker in 170 of 850 windows; ir: VDD 1.70% (11.9 mV),
  VSS 1.21% (8.46 mV); clocks: pix_clk port skew 21.7 ps at SS, clock-pin
  slew 38.7 ps at TT; electrical: worst slew 303.1 ps at SS (at most
  320 ps); power 181.7 mW at TT.
- check-layout: utilization 51.96% at the start and 56.74% final; SLVT 926
  of 146,763 cells (0.63%); no instance within 6 um of the sensor.
- check-gaps: lowest square 7.64% free.
- check-sensor-ir: VDD 1.112 mV (0.159%) and VSS 2.171 mV (0.310%).
- check-sensor-timing: worst 1.297 ns (reading setup at SS); hold at least
  4.699 ns.
- check-scan-shift: 16 chains, 23,950 flops of 23,950, the 160 spare flops
  left out.
- check-xstate: 22 control outputs known over 500 pix_clk cycles.
- bumps-check: VDD 35 bumps (253 points), VSS 36 (285 points).
- check-views: 388 arcs a model at SS, TT and FF; worst kindness and
  pessimism +0.002 ps at most.
- check-spares: passed.

Not checked, and left
=====================

- A second build from an empty folder ran later, at commit 98d20b4, as
  run 20 (``20-rebuild.rst``), and repeated this run.
- The stages to GDS took 16,806 s against the 3 h budget; detailed routing
  took 5,029 s against run 17's 3,703 s, for a cause not traced.
- Detailed routing peaked at 43.56 GiB resident, 0.44 GiB under the 44 GiB
  budget.
- The ``scan_out[15]`` output buffer stays 237.9 um from its port.
- The insertion delays in the integration notes are the mean of
  sign-off's clock arrivals at the flop clock pins; release 1.1's table
  came from a reading that was not recorded, so the two do not compare.
- The ECO's ``remove_buffers`` branch has still not run: both delay cells
  kept over 560 ps of setup.
