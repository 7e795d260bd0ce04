==============================================================
Run 13: a second release run, and hold missed after the ECO
==============================================================

Run 13 took the RTL of commit 540eb54 from an empty build folder through
``make signoff SIGNOFF_ARGS="-j 10 --release"`` in a clean clone at
``DNR_THREADS=8`` (detailed routing at 12). It was started at commit
1bf58c8, which held run 12b's hand-off views and an empty pending list.

Make was called five times in the same build folder:

- The first call ran every stage through detailed routing, and the ECO's
  fix pass found four end-of-line markers on M4 of ``_013150_`` at
  (218.84, 151.60) um in each of its checks, though each round routed the
  net again. It was stopped in its third round, since the fourth check
  could only repeat the third.
- Commit 10a617e widened the ring of ordinary neighbours for a net whose
  marker came back. On a copy of the ECO database the widest ring (4.8 um,
  446 neighbours) drew the same shape again, so the second call, which had
  run the ECO again from the routed database, was stopped in its second
  round.
- Commit a580aef lists a marker that names one net alone and leaves it to
  sign-off (see ECO). The third call ran the ECO stage again from the
  routed database, through the final stage, the GDS and most of the views.
  It was stopped when the ECO's slack after extraction showed hold at FF
  below zero (see Hold after the ECO).
- The fourth call wrote the remaining views and the hand-off copies, and
  was stopped as its sign-off began, so that the run's own views could be
  committed to ``handoff/`` (commit ae0f151) before sign-off's rebuilt check
  compared them. Run 13 did not repeat run 12's layout (see Repeatability),
  so run 12b's views could not stand.
- The fifth call found every stage current and ran the release sign-off and
  the own checks.

Stages
======

==================  ==========================================================  ========
Stage               Result                                                      Time
==================  ==========================================================  ========
synthesis           125,690 cells, as in run 12                                 140 s
floorplan           51.94% starting utilization                                 15 s
scan                every flop swapped to SDFH or SDFL                          15 s
power grid          as in run 12                                                127 s
global place        timing-driven, with repair                                  1,037 s
place               legalized; the placement equals run 12's                    113 s
stitch              16 chains                                                   152 s
clock tree          setup +4.81 ps (SS), hold +8.72 ps (FF), 5,071 hold          624 s
                    buffers
global route        no overflow; setup +2.87 ps (SS), hold +0.75 ps (FF),       1,244 s
                    5,370 hold buffers
detailed route      0 markers, 41.8 GB peak (resident size of the router)       2,702 s
extraction          one nominal extraction for both corners                     41 s
eco                 no swap needed, 36 hold buffers, 97 nets rerouted with      683 s
                    no marker
eco fix pass        1 check; 4 markers of one net listed, none to repair        198 s
eco slack           new extraction: setup +14.36 ps, hold -0.43 ps              193 s
final               133,250 cells, 10,905 taps, 2,068 clock buffers, 5,406      80 s
                    hold buffers
gds                 streamed by KLayout with the kit's cell GDS                 22 s
views               LEF, SPEF, SDC of each mode, Liberty at SS, TT and FF       460 s
==================  ==========================================================  ========

The stages before detailed routing took 3,468 s (run 12: 3,390 s). The
times of the ECO rows are those of the third call.

Repeatability
=============

Run 13 repeated run 12 exactly up to the stitched database: placement DEF
and the log of every stage through stitching are equal, and the stitched
databases hold the same instances at the same places and orientations. The
tree stage then mirrored 42,445 instances where run 12 mirrored 42,446. Its
database differs from run 12's in one orientation (``_138812_``, a NAND2 at
(211.90, 7.56) um, R0 against MY) and in nothing else that was compared
(places, masters, orientations and every net's pins). Global routing,
detailed routing and the ECO then differ a little: the routed database met
setup by 14.36 ps and missed hold by 6.54 ps (run 12: +16.63 and -7.14).
Three runs of the same mirroring command on run 12's stitched database gave
equal results, so the cause was not found. Until it is, a rebuild gives
another layout, and the committed views are those of the run that made
them.

ECO
===

The ECO swapped no cell (setup met), added 36 hold buffers and routed the
97 nets of the changed cells with 135,083 nets held, in 226 s with no
marker. The fix pass's first check found the same four markers on M4 of
``_013150_`` (three Lef58EolKeepOut and one Lef58SpacingEndOfLine, in a box
of 32 x 24 nm at (218.837, 151.584) um) that the first call had found three
times. Each names only ``_013150_``: the net's short M4 segment between two
VIA34 at (218.817, 151.596) and (218.889, 151.596) um, checked against
itself. The router reported none of them when it drew the net, with 17, 82
and 446 neighbours left ordinary. The router's full run leaves the same
kinds of one-net marker in the windows around the ECO's nets: 218 of the
other 264 markers of the third call's check name one net (240 of 295 over
the first call's three checks). Run 12's sign-off judged
none of its baseline markers in its routing check. The pass now lists such
markers in ``reports/eco_fix_left.txt`` and leaves them to sign-off, which
judges them (see Sign-off).

Hold after the ECO
==================

After a new extraction of the final wires the ECO read setup +14.36 ps at
SS and hold -0.43 ps at FF in functional mode, at
``u_average.g_channel[2].history_low[6][3]/SI``. Its data path is one wire,
net ``_022823_``, from ``u_average.u_lines.g_slot[2].g_wide.u_sram.rdata[12]``
to the SI pin; on the routed database it had -0.62 ps. The repair changed
that net (it is one of the two that the repair left without a wire), and
the resizer, which times a changed net from its global route, put the
endpoint at +2.17 ps after the repair, above the 2 ps margin. The router
then drew the net again, and extraction gave -0.43 ps. This was reproduced
on the routed database with the ECO's hold repair alone. The ECO's margin
does not cover the error of the resizer's estimate on a net it changes,
which was 2.6 ps here.

Commit 786e35a, made after run 13's layout, adds a second ECO pass: where
the extraction of the ECO's wires still misses setup or hold, the ECO runs
again from that database and extraction, with its own fix pass and
extraction. The second pass was run on a copy of run 13's ECO database, by
hand with the rule's commands at 4 threads, not through make: it added 3
hold buffers, routed 9 nets with 135,174 held in 78 s with no marker, its
fix pass found nothing to repair, and the new extraction gave setup
+14.36 ps at SS and hold +0.61 ps at FF (worst at
``u_coarse.u_moments.slot_pixel[0][3]/D``), in 891 s. Run 13's layout has
no second pass, and its sign-off judges the first.

Memory
======

Detailed routing peaked at 41.8 GB resident (43.5 GB in use on the
machine), sampled every 30 s. Nothing else ran beside it. During the
release sign-off the machine had at most 32.7 GB in use (at 04:38), sampled
the same way, which counts the jobs that ran beside it (see Sign-off).

Sign-off
========

``make signoff SIGNOFF_ARGS="-j 10 --release"`` ran the release sign-off on
run 13's final layout. Verdict: SIGNOFF FAIL. 30 checks passed, frozen,
antenna and levels had nothing to judge, and slack failed on one endpoint
in each mode::

    hold/func/FF   -0.43 ps  u_average.u_lines.g_slot[2].g_wide.u_sram.rdata[12]
                             to u_average.g_channel[2].history_low[6][3] SI,
                             1 of 50,109 endpoints
    hold/shift/FF  -0.43 ps  the same path, 1 of 50,111 endpoints

Routing passed: no rule violation, no open of 135,180 signal nets, no
short, no net above M7. The four one-net markers that the fix pass left on
``_013150_`` were not among sign-off's findings. drc passed with no judged
marker in 170 of the die's 850 windows, lvs traced the GDS to the cells'
pins, rebuilt found the committed views equal to run 13's, faults failed
their checks 12 of 12 (the release faults included), and the record check
held the figures within its bounds of run 11's. Worst paths, from sign-off's
extraction::

    func   SS  setup  +14.36 ps  u_coarse.u_average.wait_weight[3][2] to part_sum[1][14]
    func   FF  hold   -0.43 ps   as above
    shift  SS  setup  +265.7 ps  ring_rst_n to sensor_ctrl[14]
    shift  FF  hold   -0.43 ps   as above
    func   SS  output setup +77.8 ps (u_pix_reset.stage2 to out_sof),
           FF output hold +46.6 ps (ring_out_data[20])

pix_clk port skew at SS was 30.4 ps (at most 42.1) and the clock-pin slew
at TT 33.3 ps (at most 60). The drop maps' worst points were VDD 11.9 mV
(1.71%) at the SRAM u_input.u_lines.g_slot[0].g_narrow.u_sram (10.52,
23.33) um and VSS 7.55 mV (1.08%) at the SRAM u_output.g_expand[1].u_sram
(326.71, 218.54) um, as in run 12. Power was 181.0 mW on the workload at
TT, 91.3 mW of it in the macros.

The own checks passed: check-layout (SLVT 938 of 144,155 cells, 0.65%),
check-sensor-ir (VDD pin 1.105 mV, 0.158%; VSS pin 2.107 mV, 0.301%),
check-sensor-timing (worst 1.315 ns, reading setup at SS), check-scan-shift
(16 chains, 23,950 flops), check-xstate (22 control outputs over 500
cycles), bumps-check, and check-views (the models' port arcs within 1 ps at
the inputs and 10 ps at the outputs of flat timing at SS, TT and FF, worst
+2.71 ps at ``out_data[14]``, and the LEF equal to the database). The fifth
call of ``make signoff`` took 5,276 s for the release sign-off and the own
checks. Beside it ran, at 4 threads each, the second ECO pass on a copy of
the ECO database, the CI run of commit 786e35a, two timing probes of the
hold miss and the port-slack probes of the integration notes.


Slack on the second pass's layout
---------------------------------

The final stage was run by hand (``flow/final.tcl``, 4 threads) on the
copy that the second ECO pass had written, and ``signoff run
signoff/dnr.toml --only slack`` judged it from a checkout of commit 786e35a
(verdict SIGNOFF PARTIAL, as for any ``--only`` run). Slack passed 36 of
36 items in 1,239 s: setup +14.36 ps at SS, hold +0.61 ps at FF in both
modes (``u_coarse.rd_data[33]`` to ``u_coarse.u_moments.slot_pixel[0][3]``),
output hold +46.6 ps at FF. No other check was run on that layout, and it
has no GDS or views.

Not checked, and left
=====================

- ``make signoff`` ran in five calls (see above).
- No record run was made: the release sign-off alone took the time left,
  and two sign-offs together ran out of memory in run 12. runs/signoff.csv
  still holds run 11's figures.
- Hold at FF missed by 0.43 ps after the ECO (see Hold after the ECO). The
  second ECO pass has been judged only by sign-off's slack check, on a
  layout made partly by hand, and has not run through make.
- Hold at FF is only +0.61 ps on the second pass's layout; the ECO repairs
  to 2 ps by its own estimate.
- The tree stage's mirroring is not repeatable (see Repeatability).
- The fix pass leaves one-net markers to sign-off; its windows cover the
  nets that the ECO routed, not the whole die.
