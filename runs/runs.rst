====
Runs
====

Slack is setup and hold at the slow corner in func mode, with the SDC's
derates and placement parasitics, in ps, unless a note below says
otherwise. Area is the standard-cell area at the
stage reached (synthesis: the synthesized cells), in um2.

====  ========  ===================  ========  =========  ======  ========  =========  ======  =========
Run   Commit    Stage reached        WNS       TNS        Hold    Overflow  DRC        Area    Cells
====  ========  ===================  ========  =========  ======  ========  =========  ======  =========
01    8da203a   synthesis (2 and 3   \-        \-         \-      not run   not run    \-      137,022 /
                lanes)                                                                         150,683
02    6035649   RTL simulation       \-        \-         \-      \-        \-         \-      \-
03    8da203a   placement            -344.6    -157,227   +14.9   not run   not run    23,200  165,417
04    33f0f33   global placement     -138.0    -30,424    \-      not run   not run    19,391  143,338
05    acd44d3   placement            -45.9     -1,823     +13.5   not run   not run    17,384  136,524
06    57c77cb   placement            0.0       0          +13.5   not run   not run    17,384  136,445
07    3cdc7d7   routed, GDS          +13.8     0          -20.2   0         3 routing  20,927  146,291
08    e5a06a7   clock tree; global   +4.7      0          +18.8   0         not run    \-      133,140
                route stopped
09    f05a2a2   global route         -19.0     -124       +27.9   0         not run    \-      136,234
10    093dc96   routed, ECO, GDS,    +8.7      0          +2.7    0         372        20,688  136,234
                sign-off
11    9353707   routed, ECO, GDS,    +9.0      0          +2.4    0         12         20,635  135,538
                sign-off
12    4723300   routed, ECO, GDS,    +16.6     0          +1.4    0         4          20,398  133,253
                release sign-off
13    a580aef   routed, ECO, GDS,    +14.4     0          -0.4    0         0          20,398  133,250
                release sign-off
14    93718fb   routed, ECO, GDS,    +14.4     0          +0.6    0         0          20,398  133,253
                release sign-off
15    978ffd5   routed, ECO, GDS,    +14.4     0          +0.6    0         0          20,398  133,253
                release sign-off
16    5628d7c   routed, two ECO      +10.6     0          +5.9    0         0 routing  \-      136,830
                passes
17    a12e4fd   routed, ECO, GDS,    +10.5     0          +7.4    0         1 routing  20,786  136,829
                record run
18    fb6ce0b   routed, ECO, GDS,    +10.5     0          +7.4    0         0          20,786  136,829
                release sign-off
19    bd6914e   routed, ECO, GDS,    +8.6      0          +7.0    0         0          20,809  137,138
                release sign-off
20    98d20b4   routed, ECO, GDS,    +8.6      0          +7.0    0         0          20,809  137,138
                record sign-off
21    a831bd9   routed; stopped in   +8.6      0          +3.4    0         0 routing  \-      137,091
                the ECO
22    672ff8b   routed; stopped in   +6.1      0          +0.3    0         0 routing  \-      137,091
                the ECO
====  ========  ===================  ========  =========  ======  ========  =========  ======  =========

Run 03's area is the placed design area (46,950 um2) less the macros. Runs 04,
05 and 06 give the synthesized cell area. Cells are at the stage reached: runs 03
05 and 06 count the placed cells with taps, ties and repair buffers, run 04 the
synthesized cells.

Run 07 gives sign-off's extracted slack (hold at FF, shift mode worst) and
the routed cell area with taps. Run 08 gives the tree's slack with placement
parasitics, its cell count without taps, and global routing's overflow
before that stage was stopped. Run 09 gives slack on global-route
parasitics and the cell count without taps. Run 10 gives sign-off's
extracted slack (setup at SS, hold at FF, both modes), its cell area, and
the routed cells without taps; its DRC count is 1 routing marker and 371
deck markers (M6 width). Its stages to global routing are run 09's. Run 11
gives the same figures as run 10; its DRC count is 7 routing markers and 5
deck markers, all corner spacing next to wires that the ECO rerouted. Run 12
gives the same figures from its release sign-off; its DRC count is 4
routing markers (end-of-line spacing on M3) and no deck marker.
Run 13 gives the same figures from its release sign-off; its DRC count is
0: no routing marker and no judged deck marker.
Run 14 gives the same figures from its release sign-off, which passed; its
DRC count is 0. Run 15 built run 14's layout again in one command from a
fresh clone, and its release sign-off passed with the same figures.
Run 16 is the first layout of the 1.1 flow, stopped in its third ECO pass;
its slack is the ECO's own extraction after the second pass (setup at SS,
hold at FF, both modes), its DRC count the router's and the fix pass's,
and its cells those of global routing without taps or decap plus the 79
ECO buffers. It was not signed off.
Run 17 is the layout of the 1.1 flow built for release 1.1 (``make
detail-route`` at commit 2846ccb, the rest at a12e4fd); its figures come
from its record run of sign-off (setup at SS, hold at FF, both modes, cell
area), its DRC count is that run's routing check (one short on M4 with
VSS, made by detailed routing), and its cells are the final stage's count
without taps, fill and decap. Its record run failed, so it is not
released.
Run 18 is release 1.1: run 17's stages through detailed routing, then the
ECO, final stage, stream and views of commit fb6ce0b, which reroute the net
that touched VSS and resize the ``scan_out[15]`` buffer for slew; its
figures come from its record run (setup at SS, hold at FF, both modes,
cell area), its DRC count is that run's routing and drc checks, and its
cells are the final stage's count without taps, fill and decap.
Run 19 is release 1.2: the RTL of commit a6d246a through the flow of
release 1.1, built from an empty build folder by one ``make gds views``
at commit 62ff2f9, with its views committed in bd6914e; its figures come
from its release sign-off (setup at SS, hold at FF, both modes, cell
area), its DRC count is that run's routing and drc checks, and its cells
are the final stage's count without taps, fill and decap.
Run 20 builds commit 98d20b4 (release 1.2's flow and RTL) again from an
empty build folder with ``make signoff``; its figures come from its
record sign-off in the same way, and equal run 19's.
Run 21 builds commit a831bd9, with the ECO's mend for STA-2204, from a
clean checkout with ``make signoff``; it was stopped in the ECO when its
session ended. Its slack is the ECO's reading of the routed database
(setup at SS, hold at FF, both modes), its DRC count is the detailed
router's, and its cells are global routing's count without taps.
Run 22 builds commit 672ff8b, whose RTL, constraints and flow are those of
a831bd9, from a clean checkout with ``make signoff``; it was stopped in the
ECO's fix pass. Its figures are taken as run 21's are.
Records: 01-lane-count.rst, 02-coarse-start.rst, 03-default-mapping.rst,
04-delay-mapping.rst, 05-pipelined.rst, 06-slvt-repair.rst, 07-first-full-pass.rst, 08-frozen-rtl.rst, 09-kept-names.rst,
10-routed.rst, 11-closure.rst, 12-release.rst, 13-release.rst,
14-release.rst, 15-release.rst, 16-layout.rst, 17-release.rst,
18-release.rst, 19-release.rst, 20-rebuild.rst, 21-rebuild.rst
(with ``21-port-paths.tcl`` and the lines it printed,
``21-port-paths.txt``), 22-rebuild.rst (with the lines that
``21-port-paths.tcl`` printed on its routed database,
``22-port-paths.txt``).

``runs/signoff.csv`` holds the main figures of run 20, as written by the
sign-off of its ``make signoff`` (``signoff run signoff/dnr.toml -j 10
--record``), which passed (``20-rebuild.rst``). Run 19's release sign-off
passed its record check against the file before it, which held run 18's
figures with the bench's renewed at commit 895f456's bench. Before those
the file held run 17's figures, and before those run 14's, against which
run 15's release sign-off passed its record check (17 of 17). ``runs/final.png`` is the final layout as
``flow/picture.py`` draws it from the final DEF (``make final``), now run
19's, which run 20 drew again byte for byte; run 18's picture was byte for byte run 17's. ``runs/place.png`` is the placement of
run 06, drawn the same way.
