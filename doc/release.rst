========
Releases
========

Release 1.2
===========

Release 1.2 is commit bd6914e and run 19 (``runs/19-release.rst``): the RTL
of commit a6d246a with the pins, outline and flow of release 1.1.

The change
----------

The output unit loads ``H - 1`` into a register one cycle after the input
unit sets the stripe's height, but qualified it with ``height_known`` as
it came from the input unit, which rises in the cycle of the new height.
The input unit clears ``height_known`` at ``in_sof`` and keeps the previous
stripe's height until ``in_eof``, so in the first cycle after a stripe's
``in_eof`` the output unit took the previous stripe's last row for this
stripe's last row. If its fetch stood on that row then, it fetched one
band-delay word before the rows below it were written, and wrote 4 to 8
wrong pixels on that row; ``out_eof`` could also rise in mid-stripe. It
needs a stripe about ten rows taller than the one before it, in any mode
(block specification, Pixel input, which lets each stripe set its own
height). Commit a6d246a registers ``height_known`` beside ``H - 1`` and
uses that copy in both places. The other units were read for the same
pattern: the band unit and the level-1 moments register the flag with
the height, and the level-0 average uses the height as it comes.

The bench run ``heights`` (``+test=heights +seed=11``) sends a 64 x 20
stripe and then 64-pixel stripes of 28 to 33 rows, each straight after a
20-row stripe, in bypass at full rate, and compares every pixel with the
input (``doc/verification.rst``). On the output unit of release 1.1 it
fails with four wrong pixels, row 19, columns 0 to 3 of the 30-row stripe;
on commit a6d246a it passes.

Verdict
-------

``make signoff SIGNOFF_ARGS="-j 10 --release"`` ran once, in the build
folder of run 19 at commit bd6914e, at ``DNR_THREADS=8`` (detailed routing
and the ECO at 12), so that make rebuilt nothing. It ended in **SIGNOFF
PASS** in both modes: 31 checks passed, frozen, antenna and levels had
nothing to judge, and the pending list was empty. The rebuilt check found
the committed views equal to those written again (9 of 9), the faults
check failed all 16 faults, and the record check found the figures within
its bounds of ``runs/signoff.csv`` (19 of 19), which then held run 18's
layout figures and the bench figures of the workload's 8K rate. Every own check
passed: layout, gaps, sensor pin drop, sensor timing, scan shift through
all 16 chains, four-state reset, bump map, views and spares. The command
took 5,989 s with nothing to rebuild.

==================  ============================================================
Figure              Run 19
==================  ============================================================
Setup at SS         +8.58 ps (func), +287.7 ps (shift)
Hold at FF          +6.96 ps in both modes (goal at least +6 ps); +10.28 ps at SS
Bench               16 of 16 on RTL, ``heights`` among them; gate level 24 of 24
Routing             0 violations, 0 opens of 137,935 nets, 0 shorts
DRC                 no judged marker in 170 of 850 windows
Static IR           VDD 1.70%, VSS 1.21%; sensor pins 0.159% and 0.310%
Power               181.7 mW on the workload at TT
Cells               137,138 without taps, fill and decap: 8,077 hold buffers,
                    1,280 spare-group cells; 85,513 decap cells, 376.6 pF
Timing models       388 arcs a model; at most +0.002 ps kinder and +0.002 ps
                    more pessimistic than flat timing (check-views)
==================  ============================================================

Hand-off
--------

The text views are committed in ``handoff/`` at commit bd6914e, each under
a line that names its generator. The layout, netlist and parasitics are
build outputs of ``make signoff``; their sizes and checksums are those of
run 19.

======================  ==============================  ============  ================================================================
View                    Where                           Bytes         sha256
======================  ==============================  ============  ================================================================
dnr.lef                 ``handoff/``                    33,970        54835eab0732873a615a169ce858c017a0e11a97c267266c85cde86c7152cd7e
dnr_slow_early.lib      ``handoff/``                    134,323       c43ff32eb9f8eab3cf6943b7487a9a06a02c7bce176b35ce6c5387f79154fe72
dnr_slow_late.lib       ``handoff/``                    134,327       c55e365d38ca481ea100f9709eeff3817c65212b435773bcbc5350c4348a45c2
dnr_typical_early.lib   ``handoff/``                    134,216       8d6f3c7294fd42f42428a62ae7f4b3422307cf3a87075f5db3755eef9e4eed54
dnr_typical_late.lib    ``handoff/``                    134,215       c2931e4d8d771d6b954372c1804e5c21616e1e6bad491efa3fecdc2957af7c54
dnr_fast_early.lib      ``handoff/``                    134,089       3865a4b35f5edad5a19c82d7a43189c5fe1c0e5244bccf311a03192325d81881
dnr_fast_late.lib       ``handoff/``                    134,088       c2851087329e3dc692af0dc69afb9b3dc229fbc47214dd91bc04901fd42a1a7c
dnr_func.sdc            ``handoff/``                    99,120        4a2631616d47cfb5244328056355cf6c71f11a6bfec6104f20d410d68a7ed803
dnr_shift.sdc           ``handoff/``                    104,040       befbd7e2ac6fa8c9ea393c4afbb5854d4542b3ee41703c1e4cd191069477b23e
final.gds               ``build/dnr/``                  195,206,206   28d995e309a666bc9c195ba1b1bf0ef819eb7b57d2a123fccad3b78efb51d0d6
dnr.v                   ``build/dnr/views/``            17,640,381    d0610059cf7e0985b21f2b7f5a8210dcb057f819813e0570973746a48553ef36
dnr.spef                ``build/dnr/views/``            210,752,432   81e17a2fa4500aa5603b020b04f72be5656aae3b3b765645dea0c098fb19c319
======================  ==============================  ============  ================================================================

The LEF's outline and every pin but 28 are release 1.1's. Fourteen
``scan_in`` and fourteen ``scan_out`` pins moved along the south edge, by
0.1 to 20.0 um, because each pair sits at its chain's ends and the chains
were stitched again on the new placement; the scan pins span x 21.22 to
316.32 um. ``doc/integration.rst`` gives the ports and the models'
margins.

Open
----

No check failed and none is waived. Left as they are:

- The stages to GDS took 16,806 s (run 19) against the 3 h budget.
- Detailed routing peaked at 43.56 GiB resident (run 19), 0.44 GiB under
  the 44 GiB budget.
- A second build from an empty folder (run 20) gave the same hand-off
  views and ``dnr.v``. Its SPEF and GDS hold the time they were written,
  so their checksums differ from those above, and they were not compared
  otherwise.
- Sign-off's deck runs on part of the die's windows, and the SRAMs and
  the sensor are black boxes in it.
- The SRAM paths at SS and FF, and the power, are estimates: the kit gives
  the SRAMs a typical timing view only, the activity comes from a
  simulation without cell delays, and the kit has no Liberty for decap.
- Releases 1.1 and 1.0.1 carry the output unit's fault; a system that
  keeps the stripe height from stripe to stripe does not meet it.

Release 1.1
===========

Release 1.1 is commit 604f80b and run 18 (``runs/18-release.rst``): the RTL
of commit 540eb54 with the pins and outline of release 1.0, through the
flow of release 1.1, which adds a hold margin for a flat chip timing,
early and late timing models that carry the derates, spare-cell groups and
decap. It closes the hand-off review of release 1.0 (``doc/design_review.rst``,
Release 1.1 review, U1 to U5).

Its layout is run 17's through detailed routing, built from an empty build
folder (``make detail-route`` at commit 2846ccb; ``runs/17-release.rst``),
taken on by the ECO, final stage, stream and views of commit fb6ce0b in a
copy of that build folder, whose earlier stages make kept by their content
stamps. The ECO of fb6ce0b routes again the net that touched VSS in run 17
and resizes the ``scan_out[15]`` output buffer for slew, the two findings
that failed run 17's record run. The views were committed in commit
95aa1f4, and the figures of the record run (``signoff run
signoff/dnr.toml -j 10 --record``, SIGNOFF PASS, 2,043 s) in 604f80b.

Verdict
-------

``make signoff SIGNOFF_ARGS="-j 10 --release"`` ran once, in the build
folder of run 18 at commit 604f80b, at ``DNR_THREADS=8`` (detailed routing
and the ECO at 12), so that make rebuilt nothing. It ended in **SIGNOFF
PASS** in both modes: 31 checks passed, frozen, antenna and levels had
nothing to judge, and the pending list was empty. The rebuilt check found
the committed views equal to those written again (9 of 9), the faults
check failed all 16 faults, the six release faults among them, and the
record check found the figures equal to ``runs/signoff.csv`` (17 of 17).
Every own check passed: layout, gaps, sensor pin drop, sensor timing, scan
shift through all 16 chains, four-state reset, bump map, views and spares.
The command took 3,340 s with nothing to rebuild: ``make views-repeat``,
the release sign-off and the own checks.

==================  ============================================================
Figure              Run 18
==================  ============================================================
Setup at SS         +10.54 ps (func), +259.9 ps (shift)
Hold at FF          +7.37 ps in both modes (goal at least +6 ps); +20.2 ps at SS
Routing             0 violations, 0 opens of 137,634 nets, 0 shorts
DRC                 no judged marker in 170 of 850 windows
Static IR           VDD 1.71%, VSS 1.08%; sensor pins 0.159% and 0.302%
Power               181.8 mW on the workload at TT
Cells               136,829 without taps, fill and decap: 7,690 hold buffers,
                    1,280 spare-group cells; 85,754 decap cells, 377.8 pF
Timing models       388 arcs a model; at most +0.002 ps kinder and +0.002 ps
                    more pessimistic than flat timing (check-views)
==================  ============================================================

Hand-off
--------

The text views are committed in ``handoff/`` at commit 95aa1f4, each under
a line that names its generator. The layout, netlist and parasitics are
build outputs of ``make signoff``; their sizes and checksums are those of
run 18.

======================  ==============================  ============  ================================================================
View                    Where                           Bytes         sha256
======================  ==============================  ============  ================================================================
dnr.lef                 ``handoff/``                    33,978        8ef2d4dae1710f634e7611ecba8e854b24ec6e0a2fe70f5614f204581fc25d99
dnr_slow_early.lib      ``handoff/``                    134,361       67fb2e8659254108e972813e21d1b3b883be6b7c0238f00024274edc3011588b
dnr_slow_late.lib       ``handoff/``                    134,367       0d86864a6870f1ed5a1f88c0898c711704c8b051a76a9d3d6e2a270de96264f1
dnr_typical_early.lib   ``handoff/``                    134,228       8c38a7f8e5ba51493de6b5181f316c8731e8c0b5db8877cfb002a82b9c3c434c
dnr_typical_late.lib    ``handoff/``                    134,227       5c8beb147dfa7d9b4b04d7b0abbac6dae4155f6f5e5fabaa976f67a70a3dc0eb
dnr_fast_early.lib      ``handoff/``                    134,090       d5b1b3ff3c2658f9a54409d4e08add726d809effa29ccc1ba719a942dc13bf86
dnr_fast_late.lib       ``handoff/``                    134,089       68235629bd609b727d7d0bc39ff50d2dfd2bbb2cba1dfd8f8cd364a8efc921b6
dnr_func.sdc            ``handoff/``                    99,522        143c91e12521f958f3bc2dbc3dd475d1f3770bf0d21edba81502651a9009428f
dnr_shift.sdc           ``handoff/``                    97,902        76157ea408c89b8abe6434909fd675ee0b398501414a343d2b72eac81c69c8e0
final.gds               ``build/dnr/``                  195,460,614   4d93ca42d03874c0059b0471807b27e6e275711f9bd9ad98021dc463deb6cad8
dnr.v                   ``build/dnr/views/``            17,610,730    f3955e13ecbdc561a36ff8eb20c890d380aab9ab7a8f92b61ec59ab889749d47
dnr.spef                ``build/dnr/views/``            210,619,773   33e7df6fe6eeec70c9485e3a0826f6a2e7a6ba6035b776d2125c534b48e9c093
======================  ==============================  ============  ================================================================

The LEF is byte for byte release 1.0's, since the pins and outline are
kept. ``doc/integration.rst`` says how a top reads the early and late
models and gives their margins.

Rebuilding
----------

``make signoff SIGNOFF_ARGS="-j 10 --release"`` in a clean clone of commit
604f80b, with ``build/`` empty, builds the layout from the RTL and runs the
release sign-off and the own checks in one command. That was not run for
release 1.1: its layout rests on run 17's stages through detailed routing
and on runs 16 and 17 having given one routed layout from the same inputs
at the same thread counts (equal DEF and extraction; their database files
differ by a few bytes that were not traced). So a rebuild is judged by
sign-off's rebuilt check, and the checksums name run 18's files only.

Open
----

No check failed and none is waived. Left as they are:

- The stages to GDS took 13,454 s (runs 17 and 18) against the 3 h budget.
- Detailed routing peaked at 43.48 GiB resident (run 17), 0.5 GiB under
  the 44 GiB budget.
- Sign-off's deck ran on 170 of the die's 850 windows, and the SRAMs and
  the sensor are black boxes in it.
- The SRAM paths at SS and FF, and the power, are estimates: the kit gives
  the SRAMs a typical timing view only, the activity comes from a
  simulation without cell delays, and the kit has no Liberty for decap.

Release 1.0.1
=============

Release 1.0.1 is commit 978ffd5 and run 15 (``runs/15-release.rst``), the
same RTL, constraints and layout as release 1.0 with the hand-off SDCs
written in a stable order. Release 1.0 as committed failed sign-off's
rebuilt check from a clean checkout. The layout repeated, but write_sdc
ordered the derate lines of the SRAM and sensor cells by their addresses
in memory, so both SDCs came out with the same lines in another order.
The fixed writer gives each derate once per cell name, sorted
(``[get_lib_cells {*/fakeram_256x64}]``), and only the two SDCs changed.

Verdict
-------

Run 15 ran ``make signoff SIGNOFF_ARGS="-j 10 --release"`` once, as one
command, in a fresh clone of commit 978ffd5 with an empty build folder, at
``DNR_THREADS=8`` (detailed routing at 12). It ended in **SIGNOFF PASS** in
both modes: 31 checks passed, frozen, antenna and levels had nothing to
judge, and the pending list was empty. The rebuilt check found the
committed views equal to those written again (6 of 6). Every own check
passed. The command took 14,248 s: 9,014 s through the views, 4,375 s for
the release sign-off and 859 s for the own checks. Detailed routing peaked
at 43,187 MB by the router's own figure. Every figure that sign-off
records equals run 14's (``runs/signoff.csv``), so the figures of release
1.0 below stand for 1.0.1.

Hand-off
--------

The text views are committed in ``handoff/`` at commit 978ffd5. The
layout, netlist and parasitics are build outputs of ``make signoff``;
their sizes and checksums are those of run 15.

==================  ==============================  ============  ================================================================
View                Where                           Bytes         sha256
==================  ==============================  ============  ================================================================
dnr.lef             ``handoff/``                    33,978        8ef2d4dae1710f634e7611ecba8e854b24ec6e0a2fe70f5614f204581fc25d99
dnr_slow.lib        ``handoff/``                    134,375       663e0570bc31e6f5c3d02206590ad36d4552caba83927527fe8e69a265b11950
dnr_typical.lib     ``handoff/``                    134,228       c4d2c87ecc74fa9e060e38524d39394ef4e10d1d1e17313cd731164ed1822376
dnr_fast.lib        ``handoff/``                    134,090       e6b4618fc9cf6f2f58faed8bd274c8447b1f3bd141a0776b6b6df6fe39e6c536
dnr_func.sdc        ``handoff/``                    99,468        1bef8fc304c276c426967ec404313732f01967851d4c8d5a09b35e0549745a0e
dnr_shift.sdc       ``handoff/``                    100,692       9aa8c3f35f6138b88063ab00322b1c0b93d286ac457c3b38207d3176fb20644f
final.gds           ``build/dnr/``                  243,451,656   898a609a071b4fcca9e3b6747b06f31f8df1b5b5586c1c1b0287ddc27054a604
dnr.v               ``build/dnr/views/``            17,294,415    46441e7a13c12b3d8fb16d0972c2734a8ba339e124abc50daf41b9a202a88bf3
dnr.spef            ``build/dnr/views/``            225,580,256   6c4b90eda8fb3f9dd6f7554ec2bcffe87645bb1c3e60a704dbd3e5beb61d74a9
==================  ==============================  ============  ================================================================

The LEF, the three Liberty models and the netlist are byte for byte those
of 1.0. The SPEF differs from 1.0's only in its ``*DATE`` line, and the GDS
in the time in its header.

Rebuilding
----------

``make signoff SIGNOFF_ARGS="-j 10 --release"`` in a clean clone of commit
978ffd5, with ``build/`` empty, rebuilds release 1.0.1 in one command. Run
15 did so and repeated run 14's layout exactly (instance dumps after the
tree stage, after global routing and of the final database compared equal).

Release 1.0
===========

Release 1.0 is the layout of run 14 (``runs/14-release.rst``): the RTL of
commit 540eb54 through the flow of commit 93718fb, built from an empty build
folder, with the hand-off views committed in commit 669b31c.

Verdict
-------

``make signoff SIGNOFF_ARGS="-j 10 --release"`` on run 14's final layout
ended in **SIGNOFF PASS**: 31 checks passed in both modes, and frozen,
antenna and levels had nothing to judge. The pending list was empty. The
project's own checks (layout, sensor pin drop, sensor timing, scan shift,
four-state reset, bump map, views) passed on the same layout. The run's
make took about 13,890 s in three calls (``runs/14-release.rst``): 8,443 s
through the views, and 5,278 s for the release sign-off and own checks. Sign-off
refuses ``--record`` in a release run, so ``signoff run signoff/dnr.toml
--record`` ran on the same build folder after its verdict; it also ended in
SIGNOFF PASS (3,802 s) and wrote the figures to ``runs/signoff.csv``.

==================  ============================================================
Figure              Run 14
==================  ============================================================
Setup at SS         +14.36 ps (func), +265.7 ps (shift)
Hold at FF          +0.61 ps in both modes
Routing             0 violations, 0 opens of 135,183 nets, 0 shorts
DRC                 no judged marker in 170 of 850 windows
Static IR           VDD 1.71%, VSS 1.08%; sensor pins 0.158% and 0.301%
Power               181.0 mW on the workload at TT
==================  ============================================================

Hand-off
--------

The text views are committed in ``handoff/``, each under a line that names
its generator, and sign-off's rebuilt check compares them with the views
that ``make views`` and ``make handoff`` write from the final database. The
layout, netlist and parasitics are build outputs of ``make signoff``. Sizes
and checksums are those of run 14.

==================  ==============================  ============  ================================================================
View                Where                           Bytes         sha256
==================  ==============================  ============  ================================================================
dnr.lef             ``handoff/``                    33,978        8ef2d4dae1710f634e7611ecba8e854b24ec6e0a2fe70f5614f204581fc25d99
dnr_slow.lib        ``handoff/``                    134,375       663e0570bc31e6f5c3d02206590ad36d4552caba83927527fe8e69a265b11950
dnr_typical.lib     ``handoff/``                    134,228       c4d2c87ecc74fa9e060e38524d39394ef4e10d1d1e17313cd731164ed1822376
dnr_fast.lib        ``handoff/``                    134,090       e6b4618fc9cf6f2f58faed8bd274c8447b1f3bd141a0776b6b6df6fe39e6c536
dnr_func.sdc        ``handoff/``                    100,113       9d054ddb04037bcbe870da2916a316aad11a0b228a2837797635a3ceccf7ec16
dnr_shift.sdc       ``handoff/``                    101,337       5529477d0383fe9107e0e1cb97b342ec12164ab3ba828e62acc462fcf51ff7e0
final.gds           ``build/dnr/``                  243,451,656   81b6ce4c7e1951119cb51bf247e59afa58089e41c4c23d97f793a2405dd86731
dnr.v               ``build/dnr/views/``            17,294,415    46441e7a13c12b3d8fb16d0972c2734a8ba339e124abc50daf41b9a202a88bf3
dnr.spef            ``build/dnr/views/``            225,580,256   dd0cb9a9ceeb1185cb94d4c3e2ca0a1e3240988b21a17a4b86605cbdb3cd44ec
==================  ==============================  ============  ================================================================

The sensor's LEF, Liberty at SS, TT and FF and its behavioural model are in
``views/`` as delivered. ``doc/integration.rst`` gives the pin map, clock
insertion, port budgets, reset sequencing, power and scan settings that
chip integration needs.

Rebuilding
----------

``make signoff`` in a clean clone, with ``build/`` empty, rebuilds every
view and runs the whole sign-off and the own checks; a release run is
``make signoff SIGNOFF_ARGS="-j 10 --release"``. Runs 13 and 14, both from
an empty build folder at ``DNR_THREADS=8`` (detailed routing at 12), made
the same layout through the ECO's first pass; run 12 differed from them
after the tree stage, for a reason not found. The GDS header carries the
time it was written. So a rebuild is judged by sign-off, and the checksums
name run 14's files only.

A release sign-off from a fresh clone of commit 7c635d7 failed its rebuilt
check: the layout repeated, but the two SDCs came out with their derate
lines in another order. Release 1.0.1
(commit 978ffd5) rebuilds the same layout and passes it.

Open
----

No check failed and none is waived. Left as they are:

- Hold at FF keeps +0.61 ps after the specification's 10 ps uncertainty,
  and the block keeps no further margin for a flat timing of the chip
  (``doc/integration.rst``, Hold at the ports).
- ``make signoff`` ran in three calls, since the views of the run that
  signs off are committed before its sign-off compares them, and sign-off
  refuses ``--record`` in a release run; the figures were recorded in a
  run of their own.
- Sign-off's deck ran on 170 of the die's 850 windows, and the SRAMs and
  the sensor are black boxes in it.
- The SRAM paths at SS and FF, and the power, are estimates: the kit gives
  the SRAMs a typical timing view only, and the activity comes from a
  simulation without cell delays.
- Detailed routing needs about 43 GB of memory at 12 threads.
