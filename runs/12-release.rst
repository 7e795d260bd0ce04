=======================================================
Run 12: setup met before the ECO, and a release run
=======================================================

Run 12 took the RTL of commit 540eb54 from an empty build folder through
``make signoff`` in a clean clone at ``DNR_THREADS=8`` (detailed routing at
12). It is the first run whose routed database met setup before the ECO,
and the first whose ECO changed wires with no corner-spacing marker.

The run was started at commit 6d33243 and needed four more calls of make in
the same build folder. Only the final stage ran twice on the same inputs,
after the stop named below.

- The tree stage stopped with EST-0104 (see Clock tree). Commit a9ec6b8
  fixed it, and make went on from the stitched database.
- The ECO fix of commit 4723300 was pulled once detailed routing had ended,
  and make went on from the routed database.
- A monitoring script of ours stopped make during the final stage. The final
  stage was run again from the ECO database, and the views and the hand-off
  copies were written (``make build/dnr/final.gds views`` and ``make
  handoff``).
- The hand-off views were committed (commit 9b3b773), and ``make signoff
  SIGNOFF_ARGS="-j 7 --release"`` ran the release sign-off and the own
  checks. ``signoff run signoff/dnr.toml --record`` ran beside it in a folder
  of its own, since sign-off refuses ``--record`` together with
  ``--release``. The two runs together ran out of memory during their
  routing checks, and the kernel stopped the record run, so run 12 wrote no
  record.
- The release sign-off failed on routing (see Sign-off). The fix of commit
  197ab4e was taken through the ECO stage again in a copy of the build
  folder (run 12b below), from the same routed database.

Stages
======

==================  ==========================================================  ========
Stage               Result                                                      Time
==================  ==========================================================  ========
synthesis           125,690 cells, as in run 11                                 146 s
floorplan           51.94% starting utilization                                 15 s
scan                every flop swapped to SDFH or SDFL                          15 s
power grid          as in run 11                                                118 s
global place        timing-driven, with repair                                  976 s
place               legalized                                                   110 s
stitch              16 chains, each ending on a flop that the resets set        147 s
clock tree          setup +4.81 ps (SS), hold +8.72 ps (FF), 5,071 hold          569 s
                    buffers
global route        no overflow; setup +2.87 ps (SS), hold +0.75 ps (FF),       1,294 s
                    5,370 hold buffers
detailed route      0 markers, 853,325 um of wire, 43.1 GB peak                 2,822 s
extraction          one nominal extraction for both corners                     44 s
eco                 no swap needed, 39 hold buffers, 101 nets rerouted with     740 s
                    no marker
eco fix pass        1 round, 1 net routed again                                 708 s
eco slack           new extraction of the final wires                           201 s
final               133,253 cells, 10,905 taps, 2,068 clock buffers, 5,409      83 s
                    hold buffers
gds                 streamed by KLayout with the kit's cell GDS                 23 s
views               LEF, SPEF, SDC of each mode, Liberty at SS, TT and FF       494 s
==================  ==========================================================  ========

The stages before detailed routing took 3,390 s, against 5,202 s in run 11.
The slack figures of the tree and global routing are the stages' own, on
placement and global-route parasitics, over both modes.

Clock tree
==========

Commit 20691c9 moves the clock gates onto the register tree and gives an
early gate BUFx6f delay cells ahead of its clock pin. In run 12 the first
such insertion (``insert_buffer``) left the estimator inconsistent, and the
next ``estimate_parasitics -placement`` stopped with EST-0104. Commit
a9ec6b8 adds those cells in the database, as the taps already were. Of the
23 clock gates of pix_clk, 20 moved onto the register tree and 3 stayed on
their own, with no register-tree buffer within reach. After five passes
each moved gate's flops lay between 8.3 ps before and 9.4 ps after the free
flops' mean arrival (``reports/cts_gates.txt``).

Global routing met both checks. Setup at SS was +2.87 ps and hold at FF
+0.75 ps, against -93.17 ps of setup in run 11, and the repairs used 5,370
hold buffers against 7,722. With the functional setup repair that now ends
the repairs, the ``out_ready`` paths kept 40.9 ps of setup slack at SS in
sign-off (run 11: 9.1 ps). Whether hold cells still sit on them was not
read.

ECO
===

The routed database met setup at SS by 16.63 ps, so no cell was swapped to
SLVT. Hold missed by 7.14 ps at FF in both modes. The repair added 39 hold
buffers, and the router took 254 s for the 101 nets of the changed cells
(21 of them passing a changed cell, 2 left without a wire by the repair)
while the other 135,082 nets were held, with no marker and no open pin.

Run 11's corner-spacing markers came from the held wiring itself. The router
reads a special wire as a centre line and extends it by half its width at
each end, and the ECO had drawn the held boxes at full length. On M2 the
held wires thus reached 9 nm past their via enclosures, and the router saw an
18 nm side-by-side gap where the layout has an 18 nm diagonal one. Commit
4723300 draws each held box shorter by half its width. On run 11's ECO
database the router's own check found the 7 markers with the nets ordinary,
lost them with the nets held the old way, and found them again with the
boxes shortened.

The fix pass checked the 101 nets in 25 windows of 20 um. It found 4 markers
of end-of-line spacing on M4 on one net (``_013150_`` at (218.84, 151.60)
um), routed that net again with its 18 neighbours ordinary in 148 s, and the
second check found nothing new. The ECO's slack after a new extraction was
setup +16.63 ps at SS and hold +1.41 ps at FF.

The same scripts on run 11's routed database, at 4 threads, made run 11's
repairs again (135 swaps, 4 resizes, 2 hold buffers), routed the 15 nets in
146 s with no marker, and the fix pass found no marker on them.

Memory
======

Detailed routing peaked at 43.1 GB at 12 threads. The router holds a batch
of up to 1,024 finished tiles, a constant of the router (``BATCHSIZE`` in
its configuration) that no command or option changes, and a finished tile
keeps its rule checker until the batch ends, about 26 MB each on this block.
The thread count adds about 0.16 GB a thread (measured at 10% of the first
pass at 4, 8 and 12 threads), so 8 threads would save about 0.65 GB. The
peak below 36 GB that we aimed at is not reached. Nothing else ran beside
detailed routing.

Sign-off
========

``make signoff SIGNOFF_ARGS="-j 7 --release"`` ran the release sign-off on
run 12's final layout. Verdict: SIGNOFF FAIL. 30 checks passed, frozen,
antenna and levels had nothing to judge, and routing failed on 4 markers
(``router_violations`` 4)::

    Lef58EolKeepOut/M3 (3) and Lef58SpacingEndOfLine/M3 (1):
        net13910 and u_coarse.u_average.line_stored[15] at (191.92, 46.01) um

``u_coarse.u_average.line_stored[15]`` is one of the nets that the ECO
rerouted (it passed a new hold buffer), and ``net13910`` was held. The fix
pass had found all four markers in its first check, but it read the ECO's
list of nets as Tcl lists, which drop the escapes of bracketed names, so the
net was not matched and the markers went to the baseline. Commit 197ab4e
reads the list as text. The router itself had reported no marker.

Every other check passed, drc included (no judged marker in 170 of 850
windows), and the record check held the figures within 2% of run 11's.
Worst paths, from sign-off's extraction::

    func   SS  setup  +16.63 ps  u_coarse.u_average.wait_weight[3][2] to part_sum[1][14]
    func   FF  hold   +1.41 ps   u_coarse.rd_data[40] to u_coarse.u_moments.slot_pixel[0][10]
    shift  SS  setup  +264.2 ps  ring_rst_n to sensor_ctrl[14]
    shift  FF  hold   +1.41 ps   as in func
    func   SS  output setup +78.0 ps (u_pix_reset.stage2 to out_sof),
           FF output hold +46.3 ps (ring_out_data[20])

pix_clk port skew at SS was 30.7 ps (at most 42.1, run 11 39.5) and the
clock-pin slew at TT 33.1 ps (at most 60). The drop maps' worst points were
VDD 11.9 mV (1.71%) at the SRAM u_input.u_lines.g_slot[0] (10.52, 23.33) um
and VSS 7.55 mV (1.08%) at the SRAM u_output.g_expand[1] (326.71, 218.54)
um, as in run 11. Power was 181.0 mW on the workload at TT, 91.3 mW of it in
the macros. Faults: 12 of 12, the five release faults included.

The own checks passed: check-layout (SLVT 938 of 144,158 cells, 0.65%),
check-sensor-ir (VDD pin 1.105 mV, 0.158%; VSS pin 2.107 mV, 0.301%),
check-sensor-timing (worst 1.314 ns, reading setup at SS), check-scan-shift
(16 chains, 23,950 flops) and check-xstate (22 control outputs over 500
cycles), bumps-check, and check-views (the
models' port arcs within 1 ps at the inputs and 10 ps at the outputs of flat
timing at SS, TT and FF, and the LEF equal to the database). ``make
signoff`` took 5,845 s for the release sign-off and the own checks.

Run 12b
=======

Commit 197ab4e was taken through the ECO stage again in a copy of run 12's
build folder, from the same routed database. The ECO made the same repairs
and routed the same 101 nets with no marker. The fix pass's first check now
found 8 markers on its nets: the 4 on ``line_stored[15]`` and 4 end-of-line
markers on M4 of ``_013150_`` at (218.84, 151.60) um, which run 12's pass
had cleared in one round. The first round routed the three nets again with
their 508 neighbours ordinary (520 s, no router marker). The second check found 6
markers: the 4 on ``_013150_`` again, at the same place, and 2 on M2 at
(211.46, 106.25) um on the neighbour ``net9810`` (an end-of-line keep-out
to ``net9640`` and a minimum width). The second round routed ``net9640``, ``net9810`` and ``_013150_`` with 784
neighbours ordinary (617 s), and the third check found only the 4 markers on
``_013150_``. The third round routed ``_013150_`` with its 18 neighbours
(146 s, as in run 12's pass), and the fourth check, over 1,337 nets in 76
windows, found nothing to repair. The pass took all three of its rounds.
After a new extraction the ECO read setup +16.63 ps at SS and hold +1.03 ps
at FF. The final stage, the GDS and the views of run 12b were being written
when the session's time ran out, and run 12b has no sign-off.

The router's own check in the fix pass flags these end-of-line markers while
the router, routing the same nets, reports none, so the two disagree on
end-of-line rules next to held wiring, and the pass converges only by
rerouting until the router happens to draw a clean shape. The cause was not
found. Sign-off on run 12 judged only the ``line_stored[15]`` markers, and
it was not run on run 12b.

Views
=====

Sizes and checksums of run 12's views, written by ``make views`` and ``make
handoff`` from its final database. The text views are committed in
``handoff/``; the others are build outputs. The GDS header carries the time
it was written, so a rebuilt GDS has another checksum.

==================  ============  ================================================================
View                Bytes         sha256
==================  ============  ================================================================
dnr.lef             33,978        8ef2d4dae1710f634e7611ecba8e854b24ec6e0a2fe70f5614f204581fc25d99
dnr_slow.lib        134,374       99eee7a2c1bb18549a30b5f00642b4fbf3627cdc75bb62ae36a6804813aa7acb
dnr_typical.lib     134,228       d3283714e5cb44c1fcc7b02e60d7455600ec5aebf5e0d732ef516e0a03749c63
dnr_fast.lib        134,090       43914ca6c1f3b756bfa38889d91d9452172d55a8f3594980a330d75420f7aa5d
dnr_func.sdc        99,183        f89f07596558a88b2cf51537bcf49fa18325271c03fc65ee804f2483a053a7ed
dnr_shift.sdc       103,941       f08a29d1fc79310f522b75f9dcc23df5eff23ca9e7c1ca91d01c78a840e27b38
final.gds           243,563,130   809f43590201e7b118419a8423c9593b8c79e8533f7e63d696cf569deb2e87a1
dnr.v               17,294,415    783fd5d7ffb6b50f40be64b8ca844650c550f68adaa292bec8f40a454a4f2591
dnr.spef            225,666,121   97da1ee923d774df1b0ed4abe0eb61e913d1caf98203930bc06d39953bcedbe1
==================  ============  ================================================================

Before and after
================

===================  ===========================  ===========================
Item                 Run 11                       Run 12
===================  ===========================  ===========================
setup SS, routed     -65.39 ps                    +16.63 ps
hold FF, routed      -0.30 ps                     -7.14 ps
setup SS, final      +9.03 ps                     +16.63 ps
hold FF, final       +2.37 ps                     +1.41 ps
hold buffers         7,724                        5,409
pix_clk port skew    39.5 ps                      30.7 ps
drc                  5 corner spacing             pass
routing              7 corner spacing             4 end-of-line (M3), one net
stages to global     5,202 s                      3,390 s
route
detailed route       3,113 s, 43.7 GB             2,822 s, 43.1 GB
===================  ===========================  ===========================

Not checked, and left
=====================

- ``make signoff`` ran in five calls, not as one command (see above). The
  stages took 8,505 s to the views and the release sign-off with the own
  checks 5,845 s, about 3 h 59 min together, while a second sign-off ran
  beside it. The first release call, which sign-off refused because it
  asked for ``--record`` too, went on to its own checks, and those ran
  beside the release sign-off for a while.
- The record run and the release run ran side by side. The release's record
  check compares the run with ``runs/signoff.csv`` as it stood when that
  check ran, which may already have held run 12's own figures.
- Sign-off's deck ran on 170 of the die's 850 windows.
- The fix pass checks the windows around the nets that the ECO routed, not
  the whole die. Markers found there before its first round (276 in run 12,
  of the router's own check, none on a routed net) are left to sign-off.
