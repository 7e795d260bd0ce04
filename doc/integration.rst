==================
Integration notes
==================

Hercynite-DNR is a flat ASAP7 block between the stripe-fetch DMA, which abuts
its west edge, and the tone mapper across a channel to the east. The register
ring enters and leaves on the north edge, and the scan and test ports are on
the south edge. The ports and their behaviour are defined in the block
specification (section Ports) and the interface specification. These notes
give what chip integration needs beyond them.

Every figure below is marked with the run that produced it. The figures
are those of run 19's layout, which is release 1.2, where they were
measured again, or of run 18's, which is release 1.1, where they were not;
figures marked run 14 are those of release 1.0 and 1.0.1, whose outline,
power grid and pins but the scan pins releases 1.1 and 1.2 keep (see
`Status`_). ``handoff/`` holds release 1.2's views. Release 1.0.1's views are those of
its commit (``doc/release.rst``).

Outline and pins
================

The die is 337.23 x 241.92 um (81,583 um2), fixed at RTL freeze, with the
core 2.16 um inside it on every side. The abstract obstructs M1 to M8 over
the whole die, so no chip wire crosses the block below M9. M9 carries only
the supply straps, which are the VDD and VSS pins (see `Power`_).

Signal pins are 84 x 24 nm on M4 at the west and east edges and 24 x 84 nm
on M5 at the north and south edges. The LEF gives each pin's exact place;
the spans below are run 14's, equal to run 13's and to run 18's, whose LEF
is byte for byte the same, except the scan pins, which follow the chains'
ends and are run 19's. Run 19 moved 28 of them along the south edge, by
0.1 to 20.0 um, against release 1.1.

=====  =====  ===========================================================  =========================
Edge   Layer  Ports                                                        Span (um, run 14)
=====  =====  ===========================================================  =========================
West   M4     in_valid, in_ready, in_data[29:0], in_sof, in_eol, in_eof,   y 118.19 to 121.55
              pix_rst_n
West   M4     pix_clk                                                      y 197.68
East   M4     out_valid, out_ready, out_data[19:0], out_sof, out_eol,      y 120.30 to 122.60
              out_eof
North  M5     ring_clk, ring_rst_n, ring_in_valid, ring_in_data[31:0],     x 146.80 to 153.23
              ring_out_valid, ring_out_data[31:0]
South  M5     scan_in[15:0], scan_out[15:0]                                x 21.22 to 316.32 (run
                                                                           19), each pair at its
                                                                           chain's ends
South  M5     test_mode, scan_en                                           x 186.73 and 188.27
=====  =====  ===========================================================  =========================

Clocks
======

``pix_clk`` runs at 1.188 GHz (841.7 ps) and ``ring_clk`` at 100 MHz, with no
phase relation between them. In scan shift both run at 100 MHz. Each clock
pin drives its own tree inside the block. The insertion delay is the mean
arrival of the clock at the block's registers: the mean of the clock
arrivals that release 1.2's sign-off wrote for the 23,781 ``pix_clk`` and
329 ``ring_clk`` flop clock pins in functional mode with 5% OCV
(``timing/func/CORNER/sta.tsv`` of its output, run 19), with the earliest
and latest register in brackets:

==========  ============================  ============================  ============================
Clock       SS                            TT                            FF
==========  ============================  ============================  ============================
pix_clk     434.7 ps (390.0 to 490.8)     342.6 ps (302.2 to 396.0)     289.8 ps (252.1 to 341.8)
ring_clk    173.0 ps (161.6 to 189.1)     132.6 ps (123.6 to 144.9)     110.1 ps (102.2 to 120.3)
==========  ============================  ============================  ============================

Release 1.1's table gave 467.1, 373.0 and 319.4 ps for ``pix_clk`` (run 18)
by a reading of sign-off's timing that was not recorded, so the two
editions do not compare.

The timing models carry the earliest and the latest register of each tree,
without derates, as the min_clock_tree_path and max_clock_tree_path arcs of
the clock pins.

Port budgets
============

The budgets are the specification's. Each delay counts from the mean clock
arrival at the block's registers, so the chip's clock tree must be balanced
to those registers: the edge at the block's clock pin leads the neighbours'
edge by the insertion delay above. The minimum delay of every budget is 0,
and every input is driven by ``BUFx4_ASAP7_75t_L`` in the block's
constraints.

The slack left inside each budget, from sign-off's flat timing in functional
mode with 5% OCV and the specification's uncertainty: the worst of each
group among the slacks that the release sign-off of run 19 wrote for
every endpoint (``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv``
of its output), counting an input path by its startpoint and an output
path by its endpoint port:

================  =================  =====  ==================  =================
Ports             Budget (max)       Load   Setup slack at SS   Hold slack at FF
================  =================  =====  ==================  =================
in_* inputs       340 ps             \      +112.4 ps           +14.3 ps
in_ready          340 ps             5 fF   +146.5 ps           +106.1 ps
out_ready         420 ps             \      +38.3 ps            +21.6 ps
out_* outputs     420 ps             15 fF  +47.1 ps            +58.7 ps
ring_in_*         4.5 ns             \      +5,008 ps           +20.5 ps
ring_out_*        4.5 ns             10 fF  +4,850 ps           +43.7 ps
scan and test     40% of the period  10 fF  \                   \
================  =================  =====  ==================  =================

The resets are asynchronous at the pins and are bounded inside the block
(``constraints/dnr_func.sdc``, section RESETS). They have no hold requirement.

Hold at the ports
=================

The flow repairs hold above the 10 ps hold uncertainty with 12 ps of margin
at global routing and 8.5 ps in the ECO, and sign-off's goal holds the
worst hold slack at FF to at least 6 ps, which a flat timing of the chip
may take up: it can time these paths 4 to 6 ps worse than the block's own
sign-off (another derate, or clock paths shared with the chip's tree). In
run 19 the worst hold slack inside the block at FF is +6.96 ps after the
10 ps uncertainty, in both modes (``u_coarse.u_average.part_centre[29]`` to
``u_coarse.u_average.column_centre[29]``; run 18: +7.37 ps; run 14:
+0.61 ps). A chip timing that reads the
block worse than that must keep its own margin. At zero external delay the
port paths keep the hold slack in the table above, at least +14.3 ps at FF
(run 19, ``in_sof``).

The timing models carry the specification's derates, and each corner has an
early model for hold with the earliest clock-to-output arcs (see `Timing
models`_). A top that reads them as described there times the block's ports
within the bounds of check-views (see `Model accuracy`_), which gives these
figures for release 1.2's models on run 19's final database, 388 arcs a
model, in the release sign-off's own checks. Kindness is the model's slack
minus flat slack with the derates, and pessimism is the reverse, each at the
worst of the model's judged arcs.

=======  ==========  ===============================  ===============================
Corner   Model       Worst kindness                   Worst pessimism
=======  ==========  ===============================  ===============================
SS       late        +0.002 ps (ring_in_data[15])     +0.002 ps (ring_in_data[22])
SS       early       +0.002 ps (ring_in_data[15])     +0.002 ps (ring_in_data[22])
TT       late        +0.002 ps (ring_in_data[1])      +0.002 ps (ring_in_data[21])
TT       early       +0.002 ps (ring_in_data[1])      +0.002 ps (ring_in_data[21])
FF       late        +0.001 ps (ring_in_data[7])      +0.001 ps (ring_in_data[14])
FF       early       +0.001 ps (ring_in_data[7])      +0.001 ps (ring_in_data[14])
=======  ==========  ===============================  ===============================

Every one of these worst arcs is a setup arc of a ring input, whose slack
of about 10 ns OpenSTA holds to about 0.001 ps, so the figures are that
resolution and not a difference of the models. The models of release
1.0 carried no derate and one clock-to-output arc per output, and were up
to 39.9 ps kind for setup at SS and 123.6 ps for hold at FF against the
same flat timing. Flat timing from ``dnr.v`` and ``dnr.spef`` stays the
reference where a top can afford it, because the models give the block's
ports only at the specification's loads (see `Timing models`_).

Resets
======

``pix_rst_n`` and ``ring_rst_n`` are active low. Either may be asserted alone
at any time and in any order. Both together return the block to its
power-up state.

==============  ==================================  =====================================
Reset           Minimum low time                    Ports after the second rising edge
                                                    after the pin falls, until release
==============  ==================================  =====================================
pix_rst_n       40 pix_clk cycles (33.7 ns)         ``in_ready`` and ``out_valid`` low,
                                                    output flags low, no transfer
ring_rst_n      4 ring_clk cycles (40 ns)           ``ring_out_valid`` low, frames in the
                                                    node dropped
==============  ==================================  =====================================

- After a pixel reset, ``in_ready`` stays low until the pixel side has taken
  a configuration copy from the ring side, which needs ``ring_rst_n`` high.
  The copy arrives within 16 ring cycles. The DMA then restarts with a stripe
  that begins with ``in_sof``, since the stripe in progress was aborted.
- A ring reset alone returns the registers to their defaults, which the
  pixel side applies from the next stripe. A stripe in progress finishes
  with the configuration that it started with.
- ``test_mode`` bypasses both reset synchronizers, so in scan shift the reset
  pins act directly.

Stripe flags
============

One stripe is in the block at a time. ``in_sof`` marks the first pixel of
every stripe and ``in_eof``, given with ``in_eol``, its last. A frame of 16
stripes therefore carries 16 of each. The first row sets the width ``W``
(even, 32 to 512 pixels) at its ``in_eol``. Every later row takes exactly
``W`` pixels, and a stripe has 16 to 16,383 rows.

- While idle, ``in_ready`` is high and pixels without ``in_sof`` are dropped
  and counted in DROPPED.
- ``in_ready`` is low for 16 cycles after each row (the interface
  specification gives the one exception, after row 0), and from the last row
  until the last output pixel of the stripe has been taken. The DMA must not
  rely on it staying high within a row.
- ``out_sof``, ``out_eol`` and ``out_eof`` mark the output in the same way. Once
  ``out_valid`` is high, it and the data stay unchanged until the transfer,
  and ``out_valid`` does not depend on ``out_ready``. The tone mapper may hold
  ``out_ready`` low for any time without loss.
- The block is idle again within 8 cycles after the ``out_eof`` transfer.

Register ring
=============

The ring has no back-pressure. A frame taken at a rising edge of
``ring_clk`` leaves two rising edges later, in order.

=======  ==========================================================
Bits     Field
=======  ==========================================================
31:30    kind: 0 read, 1 write, 2 read data, 3 write acknowledge
29:24    node id, the parameter ``NODE_ID`` (default 6'h11)
23:16    register index (block specification, section Registers)
15:0     data
=======  ==========================================================

A read or write with this node's id is answered in place, and every other
frame leaves unchanged.

Sensor
======

The thermal and voltage sensor is placed inside the block, and chip
integration has nothing to place or route for it.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Body                            x 116.16 to 140.16 um, y 128.32 to 152.32 um,
                                centre at 38.0% of the width and 58.0% of
                                the height
Keep-out                        x 110.16 to 146.23 um, y 122.31 to 158.49 um:
                                no cells, no signal wires on M1 to M5
Pin drop at TT, 0.7 V (run 19)  VDD 1.112 mV (0.16%), VSS 2.171 mV
                                (0.31%), limit 7.0 mV (1%)
Interface slack at SS (run 19)  ctrl setup 3.37 ns, reading setup 1.30 ns
==============================  ==============================================

The pin drop was computed with the bump plan below, which puts one VDD bump
over the sensor's supply pins and one VSS bump just north of it.

Power
=====

The supply pins are the block's M9 straps, 1.6 um wide, across the full
height of the die: 31 VDD straps at x = 8.46 + 10.8k um and 31 VSS straps at
x = 4.86 + 10.8k um (k = 0 to 30). M8 and M9 carry power only.

The drop analysis assumes these bumps, with positions relative to the
block's origin:

=====================  ========================================================
Item                   Assumption
=====================  ========================================================
VDD bumps              50 um grid through the sensor's centre: x = 28.16 +
                       50i, y = 40.32 + 50j (35 bumps)
VSS bumps              the same grid moved by 25 um in x and y (35 bumps), and
                       one more at (128.16, 160.82) um, north of the sensor
Bump pad               16 um, contacting every M9 strap of its net under it,
                       modelled as five points 3 um apart on each such strap
=====================  ========================================================

The SoC's bumps must be at these places or denser. The block's static drop
counts from the bump points, so the drop from the bumps into the M9 straps
adds to it, and the chip's budget must leave the block its 2.5%. On run 19
the drop was 1.70% (11.9 mV) on VDD and 1.21% (8.46 mV) on VSS at TT (run
18: 11.96 mV and 7.55 mV).

The block draws 181.7 mW at TT on the workload (run 19; run 18: 181.8 mW,
of which 91.3 mW was in the SRAMs and the sensor; that share was not read
on run 19). Their figures rest on the
kit's Liberty and the specification's stated power, and the activity comes
from a simulation without cell delays, so the total is an estimate. The
kit has no Liberty for the decap cells, so their leakage is left out.

Scan
====

=======  ========  ==============  =============================================
Chains   Clock     Flops (run 19)  Notes
=======  ========  ==============  =============================================
0 to 14  pix_clk   1,574 to 1,575  west to east; chains 0, 3, 7 and 11 hold
                                   1,574 and the others 1,575
15       ring_clk  329             the 32 falling-edge flops of the sensor
                                   interface first
=======  ========  ==============  =============================================

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Shift runs at 100 MHz
on both clock ports with ``scan_en = 1`` and ``test_mode = 1``. Functional mode
needs ``scan_en = 0`` and ``test_mode = 0``. The scan flops have only an
inverting output, so a chain of odd length returns its input inverted.

Hand-off views
==============

``make views`` writes the views from the final database into
``build/dnr/views/``, and ``make gds`` streams the layout to
``build/dnr/final.gds``. ``make handoff`` copies the text views that chip
integration reads into ``handoff/``, each under a line that names the script
that generated it. Sign-off compares the committed copies with those written
again from the views just built (``make handoff HANDOFF_DIR=build/dnr/handoff``).
The GDS, the netlist and the SPEF are build outputs and are not committed.

=====================  ======================================================  ==============
File                   Contents                                                Where
=====================  ======================================================  ==============
dnr.lef                abstract: every signal pin, VDD and VSS on M9, and an   handoff/
                       obstruction over the whole die on M1 to M8
dnr_slow_late.lib      late timing model of functional mode at SS, 0.63 V      handoff/
dnr_slow_early.lib     early timing model of functional mode at SS, 0.63 V     handoff/
dnr_typical_late.lib   late timing model at TT, 0.70 V                         handoff/
dnr_typical_early.lib  early timing model at TT, 0.70 V                        handoff/
dnr_fast_late.lib      late timing model at FF, 0.77 V                         handoff/
dnr_fast_early.lib     early timing model at FF, 0.77 V                        handoff/
dnr_func.sdc           constraints of functional mode                          handoff/
dnr_shift.sdc          constraints of scan shift                               handoff/
dnr.v                  netlist without fill and tap cells                      build only
dnr.spef               parasitics extracted with the kit's rules               build only
final.gds              layout; the SRAMs and the sensor are empty cells        build only
=====================  ======================================================  ==============

The constraints are written back by OpenSTA with the tree built, so they
are plain SDC, with port delays against the clock pin of the register
nearest the mean arrival (``-reference_pin``). Times are in ps and
capacitances in fF, as in the kit's Liberty. OpenSTA gives one derate line
for every loaded library's copy of an SRAM or the sensor, in an order that
changes from run to run, so the derates of those cells are written once for
each cell name and sorted (``set_timing_derate -cell_delay -late 1.1000
[get_lib_cells {*/fakeram_256x64}]``). A top whose library names differ
reads them unchanged, and the files repeat exactly between runs.

Timing models
-------------

Each corner has two models of the same cell ``dnr``, with the same pins and
arcs. Their arcs count from the clock pins, so they include the block's own
tree. The late model is read for setup and the early model for hold:

.. code-block:: tcl

   read_liberty -corner slow -max handoff/dnr_slow_late.lib
   read_liberty -corner slow -min handoff/dnr_slow_early.lib

The models already carry the specification's derates of the block (0.95
and 1.05 on cells and nets, 0.90 and 1.10 on the SRAMs and the sensor). A
top that sets design-wide cell derates must exempt the block's cell, for
example with ``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on
``[get_lib_cells */dnr]``, or its clock-to-output arcs are derated twice. The
setup and hold arcs are constraints and no cell-delay derate scales them.

===========================  ===================================  ===================================
Arc                          Late model                           Early model
===========================  ===================================  ===================================
input setup                  flat setup slack with the derates    the same figure
input hold                   flat hold slack with the derates     the same figure
clock to output              latest arrival with the derates      earliest arrival with the derates
clock tree (clock pins)      earliest and latest register, no     the same figures
                             derate
===========================  ===================================  ===================================

A top that reads only one model per corner times hold at the outputs
against their latest change, which is kind, so both must be read. The
setup and hold arcs are the same in both models, so each model alone still
gives the right input checks.

Each corner is written in a session with only its own corner loaded. With
several corners loaded, the fast model would get the slow corner's
clock-to-output. The session first writes OpenSTA's own model
(write_timing_model) from the functional constraints without their input
drivers and port loads, because the writer would count the clock port's
driver into every arc and each arc's table would add the load again. That
model sets the derates aside and gives each output its latest arc only,
and serves as the template of both libraries. The session then times the
same database flat, at an ideal clock edge on the clock pin, with every
port's data at that edge, the specification's port loads, no uncertainty
and the constraints' derates, and once more without the derates.

- Each setup and hold arc moves by the slack that the derates take from
  its port's worst flat path.
- Each clock-to-output table is shifted so that at the port's load, plus
  the pin capacitance that the model gives the output, it equals the
  port's latest (late model) or earliest (early model) flat arrival with
  the derates. Its slope over the load follows the output buffer's
  Liberty table, scaled by the cell derate (1.05 late, 0.95 early). The
  shift also carries the delay of the wire from the buffer to the pin
  under the load, which OpenSTA's own table leaves out (2.7 ps on
  ``out_data[14]`` at SS, 15 fF, on run 14).

The arcs are exact at the specification's loads only (``in_ready`` 5 fF,
``out_*`` 15 fF, ``ring_out_*`` and ``scan_out*`` 10 fF). At other loads the
driver's part is scaled, but the wire's part is not, so a top with much
heavier loads should time those ports flat. The clock-tree arcs are
written as OpenSTA gives them, without derates, and are not checked. VDD
and VSS are supply pins at the corner's voltage, ``scan_en`` and
``test_mode`` have no arcs, and the kit gives the SRAMs only a typical view,
so the SRAM paths of the slow and fast models are estimates. The scan and
reset arcs move with the derates in the same way but are not checked, and
``scan_in[15]``, which has a rising and a falling arc, moves both by the
change of its worst path.

Model accuracy
--------------

``make check-views`` times the final database flat, with the parasitics of
``dnr.spef`` and the functional constraints' derates, and the two models of
each corner in a top of the same ports, at SS, TT and FF. The models are
read as above (late with ``-max``, early with ``-min``) and then the other
way round, so that every setup and hold arc of both is timed. Both sides
get the same context: an ideal clock edge at the clock pin, each data port
arriving or captured at that edge, the specification's port loads and no
uncertainty. The check compares the slack of every setup and hold arc of
the pixel and ring inputs and every clock-to-output arc of the pixel and
ring outputs, for rising and falling data. The late model's outputs are
judged by setup slack and the early model's by hold slack. It prints the
worst kindness and the worst pessimism of each model, and it compares the
LEF's size and every pin shape with the database.

- No arc may be more than 1 ps kinder than flat timing. The models are
  written from the same flat timing, so only the rounding of the written
  figures and OpenSTA's single-precision times separate them (0.002 ps at
  most on runs 14 and 18). 1 ps leaves room for a different reading of a table and
  still fails a model that is 5 ps kind.
- No arc may be more than 10 ps more pessimistic than flat timing. That is
  1.2% of the pixel period, which is as much as we let a top lose at the
  block's ports, and an arc that is 30 ps off fails.

The resets, the clocks and the scan ports are not compared.

Status
======

- Run 19's layout is signed off as release 1.2 (commit bd6914e,
  ``doc/release.rst``). Its release sign-off (``make signoff
  SIGNOFF_ARGS="-j 10 --release"``) ended in SIGNOFF PASS in both modes:
  31 checks passed, routing, drc, ir, slack, goals, faults, rebuilt and
  record among them, and the pending list was empty. No port path and no
  sensor path misses; the worst hold at FF inside the block is +6.96 ps
  (see `Hold at the ports`_). Release 1.2 mends the output unit's reading
  of a new stripe's height; releases 1.1 and 1.0.1 carry that fault.
- The project's own checks pass on run 19: layout, the ECO's gaps, the
  sensor's pin drop and interface timing, scan shift through all 16
  chains, the four-state simulation of the final netlist, in which no
  control output is unknown after reset, the bump map, the views and the
  spare cells.
- ``handoff/`` holds release 1.2's views: an early and a late model per
  corner and both modes' SDCs. Its LEF differs from release 1.1's in 28
  scan pin places only. Release 1.1's views are those of commit 604f80b,
  and release 1.0.1's, one timing model per corner, those of commit
  978ffd5 (run 15, run 14's layout).
- The spare-cell groups (``spare_`` prefix, 80 groups on a 30 um grid,
  each with four INVx1, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1,
  an XOR2x1, a BUFx2 and two SDFHx1 off the chains, all LVT; the block
  specification, Spare cells) are for metal-only fixes. Their inputs are
  tied low through their own tie cells, the gates and ties are
  dont_touch, the flops are clocked from ``pix_clk`` by the tree, and
  every output is open.
