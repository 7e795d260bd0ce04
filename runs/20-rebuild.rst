=====================================
Run 20: release 1.2 built again
=====================================

Run 20 builds commit 98d20b4, whose flow and RTL are those of release 1.2,
from an empty build folder with ``make signoff`` and its default settings
(``DNR_THREADS=8``, routing and the ECO at 12 threads, ``SIGNOFF_ARGS="-j
10 --record"``). A build of the same commit elsewhere had stopped in the
ECO's first block with this error, which this run was meant to show::

    [ERROR STA-2204] get_property NULL is not an object.
    Error: eco.tcl, 642 STA-2204

It did not stop here. Every figure that run 19's record gives came out
the same, and the ECO took the same branches.

The run
=======

``build/`` was a link to an empty folder, and nothing else ran beside the
stages up to the ECO's first pass. Four ECO trials on a copy of its routed
database (three to twelve threads) ran beside the fix pass, the views and
sign-off, and a CI run at four threads beside sign-off.

==================  ==========================================================  ========  ========
Stage               Result                                                      Run 20    Run 19
==================  ==========================================================  ========  ========
synthesis           as in run 19                                                145 s     177 s
global place        as in run 19                                                1,215 s   1,543 s
stitch              16 chains, scan pins where release 1.2's LEF has them       188 s     215 s
clock tree          2,114 clock buffers                                         621 s     637 s
global route        setup +1.13 ps at SS, hold +9.31 ps at FF, 137,091 cells,   3,164 s   3,941 s
                    8,030 hold buffers, no overflow
detailed route      router peak 44,848 MB                                       2,634 s   5,029 s
eco                 routed setup +8.57 ps, hold +3.38 ps; 81 endpoints under    991 s     1,708 s
                    the margin, 47 hold buffers and 2 delay cells, 135 nets
                    routed again, 1 marker left to the fix pass
eco fix pass        2 checks, 6 nets routed again                               1,848 s   2,546 s
eco slack           setup +8.58 ps at SS, hold +6.96 ps at FF                   310 s     417 s
==================  ==========================================================  ========  ========

The stages to GDS took 11,572 s. That misses the 3 h budget (10,800 s)
by 772 s, though it is 5,234 s less than run 19. The ECO's counts and
its two delay cells (endpoints and slacks) are those of run 19's record,
and its extraction gave run 19's worst setup and hold. The nine hand-off views equal the committed
ones byte for byte (``cmp``, and sign-off's rebuilt check), ``dnr.v`` has
release 1.2's checksum, and the final picture is ``runs/final.png`` byte
for byte. The SPEF and the GDS hold the time they were written (SPEF
``*DATE``, GDS library and cell dates), so their checksums differ from
release 1.2's, and they were not compared otherwise.

The ECO's unchecked objects
===========================

Inside the ECO's block (``flow/eco.tcl``), get_name and get_full_name take
an object from the tool in three places: the instance of a slew
violator's driver, that instance's Liberty cell, and the delay cell that
insert_buffer returns. The first two exist for every kit cell, and on
this version insert_buffer either returns the cell or stops with
RSZ-3017. The failing call elsewhere is most likely one of them, on other
data or another tool build, but that was not shown here. Commit d663a99
checks all three. A driver without an instance, without a Liberty cell,
or outside the kit's cells (an SRAM or the sensor) leaves its pin in
``reports/eco_slew.txt``. Before that commit an SRAM or the sensor
stopped the ECO with an error. A delay cell that is refused or not
returned leaves its endpoint in ``reports/eco_hold_cells.txt``.

=============================================  ==================================  ==================================
Trial on run 20's routed database              Commit 98d20b4                      Commit d663a99
=============================================  ==================================  ==================================
ECO pass 1, 12 threads                         run 20's ECO                        same changes, hold cells and
                                                                                   router markers
a sensor load and an SRAM load as slew rows    stops (outside the kit's naming),   both pins left, the ECO goes on
                                               by reading the code
every hold endpoint's cell dont_touch          stops with RSZ-3017, by reading     both endpoints left (RSZ-3017),
                                               the code and in a small design      the ECO goes on
=============================================  ==================================  ==================================

The last two rows come from a copy of ``flow/eco.tcl`` with the trial's
lines added, stopped once the ECO began to route. The 98d20b4 column for
them was not run on this database.

Sign-off
========

``make signoff`` ended with exit code 0 after 16,250 s, build included.
Its sign-off gave **SIGNOFF PASS** in both modes: 30 checks passed,
frozen, antenna and levels had nothing to judge, and record wrote its 17
figures to ``runs/signoff.csv`` rather than comparing them (committed
with this record). The faults check caught all 10 of its faults (the
other 6 are planted only at a release), and the rebuilt check passed 9
of 9. Every own check passed. The figures are run 19's:

=========================  ===============  ===============
Figure                     Run 20           Run 19
=========================  ===============  ===============
setup slack                +8.584 ps        +8.58 ps
hold slack                 +6.963 ps        +6.96 ps
cell area                  20,809.4 um2     20,809 um2
power on the workload      181.734 mW       181.7 mW
synthesized cells          125,955          125,955
routed cells               137,138          137,138
=========================  ===============  ===============

The routing check took 2,695 s of the sign-off.

Not checked, and left
=====================

- The other machines' failing call was not found. This machine repeats run
  19, so no run here took the path that fails there.
- The branch that removes a delay cell again when setup falls below its
  margin (``remove_buffers``) has not run in a build. A copy of the ECO at
  a 12 ps hold margin, changed to remove every second delay cell, left six
  endpoints that way and went on; it was stopped once it began to route.
  A trial at a 20 ps setup margin was stopped after its first SLVT round.
