# Hercynite-DNR

Hercynite-DNR is the cross-spectral guided denoiser of a low-light dual-sensor
camera SoC. It filters the colour image with the aligned near-infrared image
as the guide, on both levels of a two-level Laplacian pyramid, in stripes of
up to 512 pixels. It takes one pixel per cycle from the stripe-fetch DMA and
returns YCbCr 4:2:2 to the tone mapper. The block is built flat in ASAP7 at
1.188 GHz with 21 SRAM macros and a black-box thermal and voltage sensor.

![Routed layout, run 17](runs/final.png)

The block is **signed off**: release 1.0.1 (`doc/release.rst`) is commit
978ffd5, whose release sign-off (`make signoff SIGNOFF_ARGS="-j 10
--release"`), run as one command in a fresh clone with an empty build folder
(run 15), ended in SIGNOFF PASS in both modes, 31 checks passed and three
with nothing to judge, and every own check passed. Its layout is run 14's,
which was release 1.0: the RTL of commit 540eb54 taken from an empty build
folder to a routed, filled and streamed layout. Release 1.0 as committed
failed sign-off's rebuilt check from a clean checkout, because its hand-off
SDCs came out with their derate lines in another order
(`runs/15-release.rst`). The RTL was frozen at commit 0872902. One change
followed it, in commit 540eb54, because sign-off's rtl check asked for it
(`doc/plan.rst`, Outline).

The main branch after release 1.0.1 holds the flow of release 1.1: a hold
margin for a flat chip timing, early and late timing models that carry the
derates, spare-cell groups and decap. Run 17 built release 1.1's layout
with it from an empty build folder (`runs/17-release.rst`). Its record run
failed two checks, lvs (one short between VSS and `net12651`) and
electrical (slew 352.8 ps against 320 ps at the `scan_out[15]` output
buffer), and two project faults failed, so it is not released, its views are not committed, and
`handoff/` still holds run 14's layout as the 1.1 writers give it (see
Status).

## Targets and results

Figures name the run (records in `runs/`) and the commit they came from.
Run 14's sign-off is `make signoff SIGNOFF_ARGS="-j 10 --release"` on the
layout of the flow at commit 93718fb (`runs/14-release.rst`). Run 15 built
the same layout again from commit 978ffd5 and its release sign-off gave the
same figures (`runs/15-release.rst`).

| Target | Required | Result | Source |
|---|---|---|---|
| Pixel clock | 841.7 ps at SS, 5% OCV, 25 ps uncertainty | SS setup worst +14.36 ps (func), +265.7 ps (shift); met on the routed database before the ECO | run 14, sign-off |
| Hold | at SS and FF, 10 ps uncertainty | FF hold worst +0.61 ps in both modes; +16.9 ps at SS | run 14, sign-off |
| Throughput | at least 1,060 Mpixel/s | 1,111.0 Mpixel/s with two lanes | run 14, sign-off goals |
| Bench | every run passes | 15 of 15 runs on RTL; 22 of 22 gate-level items on both netlists | run 14, sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.9% lines, 99.5% branches | run 14, sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 17 of 20 (85%) | run 14, sign-off mutants |
| Cells | about 50,000 planned | 125,690 synthesized; 133,253 routed without taps (10,905 taps, 5,409 hold buffers, 2,068 clock buffers); planned size corrected | run 14, sign-off and final stage |
| Outline | 1.4:1 at 52% starting utilization | die 337.23 x 241.92 um (81,582.7 um2), core 79,099.4 um2, 51.94% at the start, 56.22% final | run 14, sign-off |
| Sensor | centre at 38% / 58%, 6 um keep-out, no M1 to M5 over it | placed as required; no instance within 6 um, no signal net on M1 to M5 over it | run 14, `check-layout` |
| SLVT share | at most 25% of cells | 938 of 144,158 (0.65%) | run 14, `check-layout` |
| Layers | signals on M1 to M7 | none above M7 | run 14, sign-off routing |
| Routing | no DRC marker | 0 violations, 0 opens, 0 shorts | run 14, sign-off routing |
| DRC | the kit's deck clean | no judged marker in 170 of 850 windows | run 14, sign-off drc |
| Static IR | 2.5% per rail, 1% at the sensor's pins | VDD 1.71% (11.94 mV), VSS 1.08% (7.55 mV); sensor pins 0.158% VDD, 0.301% VSS | run 14, sign-off ir and `check-sensor-ir` |
| Sensor interface | positive slack at every corner | worst 1.315 ns (reading setup at SS); hold at FF at least 4.71 ns | run 14, `check-sensor-timing` |
| Clocks | pix_clk port skew at most 42.1 ps, clock-pin slew at most 60 ps | 30.4 ps at SS, 33.3 ps at TT | run 14, sign-off clocks |
| Power | reported | 181.0 mW on the workload at TT (91.3 mW in the macros) | run 14, sign-off power |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`: 31 passed; frozen, antenna and levels not applicable | runs 14 and 15, release sign-off |
| Running time | reported | 14,248 s of `make signoff SIGNOFF_ARGS="-j 10 --release"` as one command from a fresh clone with an empty build folder: 9,014 s through the views, 4,375 s for the release sign-off, 859 s for the own checks (run 14: about 13,890 s in three calls) | run 15 |

## Status

Done: the specification with the review's fixes, a bit-exact reference
model, the RTL at full size with all 21 SRAMs and the sensor, the
self-checking bench, the sensor's views, constraints for both modes, and the
flow from synthesis to GDS: scan stitching by location with chains that end
on flops the resets set, clock trees with the clock gates and SRAMs on the
register tree, a power grid that passes the deck and the drop limits,
routing on M2 to M7, an ECO stage that swaps cells to SLVT, repairs setup
and hold with new wires on the routed database while it holds every other
wire, checks and repairs what it routed and repairs again from its own
extraction, fill and a KLayout stream.
`make signoff` builds the design and the hand-off views, runs the whole
sign-off and the project's own checks. `make views-repeat` (in `make test`)
writes every view twice and holds them equal byte for byte.

Release 1.1 is under way on the same RTL, pins and outline. Its scripts
and checks are in the main branch. Run 17 took them from an empty build
folder to a routed, filled and streamed layout and its views (`make
detail-route` at commit 2846ccb, the rest at a12e4fd, whose changes the
stages before the ECO do not read), and a record run of sign-off ran on it
(`runs/17-release.rst`). Run 16 was the first layout of this flow
(`runs/16-layout.rst`). Figures below name their run:

| Item | State | Where |
|---|---|---|
| Hold margin | sign-off goal `hold_slack_ns` at least 0.006; global routing repairs hold to 12 ps, the ECO to 8.5 ps, with delay cells in front of endpoints whose paths its repair left, and a second pass while hold after extraction is under 6 ps. Run 17: routed hold +0.74 ps with 80 endpoints under 8.5 ps (run 14: -6.54 ps, 439); one ECO pass, 75 hold buffers and 3 delay cells, gave +7.37 ps at FF in both modes by the ECO's extraction (run 16's two passes: +5.87 ps) | `doc/plan.rst`, Hold margin |
| Timing models | an early and a late model per corner with the derates; check-views fails an arc more than 1 ps kind or 10 ps pessimistic. On run 14's final database every model is within 0.002 ps (commit 4853050) | `doc/integration.rst`, Timing models |
| Spare cells | 80 groups of 14 LVT cells and 2 ties on a 30 um grid, made after global placement, flops clocked by the tree and off the chains; `check-spares` (tried on a copy of run 14's placement, commit 4bb018a). Runs 16 and 17 placed 1,280 spare cells | `doc/plan.rst`, Spare cells |
| Decap | DECAPx10, x6 and x4 after global routing, 7% of every 20 um square kept for the ECO; `check-gaps`. Runs 16 and 17: 85,754 cells, 22,761 um2, 377.8 pF at TT | `doc/plan.rst`, Decap |
| ECO markers | the four markers on `_013150_` were false markers at the edge of a tile of the router's check; the fix pass now checks each new marker again over its own box | `runs/14-release.rst`, The markers on `_013150_` |

Open, and left as they are:

- run 17's record run (`signoff run signoff/dnr.toml -j 10 --record`)
  failed lvs and routing: one short between VSS and `net12651` on M4 at
  (132.248, 42.648) um, a net that neither the ECO nor its fix pass
  routed; the router's cause is not found. It
  failed electrical too: the `scan_out[15]` output buffer sits at the
  north edge, 234 um from its port at the south edge (as in run 14), and
  its slew at SS is 352.8 ps against 320 ps. The release needs both
  repaired, then its views committed, a record run, and the release
  sign-off. The record run also failed faults: `views_order`, because a
  direct `signoff run` does not write the copies that `make views-repeat`
  writes; `slvt_share`, whose build stopped on a dont_touch spare cell
  (it now leaves those cells alone and passed a faults-only run on run
  17); and `cell_in_keepout`, whose moved cell check-layout did not find
  in the keep-out, for a cause not found. The goal on hold passed there (+7.367 ps), so its row left
  `signoff/pending`, which now lists routing, lvs, electrical and faults
  with these figures (`runs/17-release.rst`, Record run);
- the router's short with VSS was in the routed database before the ECO,
  where detailed routing reported no marker; nothing in the flow checks
  for markers outside the nets that the ECO routes;
- the stages to GDS took 14,227 s in run 17 against the 3 h budget:
  global routing 3,734 s, detailed routing 3,703 s, the ECO 3,647 s in one
  pass (run 16: 8,098 s in two) (`runs/17-release.rst`, Time);
- the ECO's repair still judges a net that it rebuilds with unchanged pins
  from its global route; the ECO judges the endpoints behind such nets by
  their extraction instead and puts a delay cell in front of them (run 17:
  3 cells);
- detailed routing's memory with decap: the router peaked at 44,975 MB by
  its own figure and 43.48 GiB resident sampled (run 17), 0.5 GiB under the
  44 GiB budget. Decap adds about 1.2 GB at the same point of the first
  iteration; fewer threads and other allocators change little, and the
  cause of the router's growth from 3.4 GB to about 40 GB in that
  iteration was not found;
- the confirmation of the fix pass's markers was run by hand on copies of
  run 14's ECO database, with a wire cut as the bad input; no `[[fault]]`
  covers it, since the pass repairs a real marker rather than failing;
- run 12's tree stage mirrored one cell otherwise with the same inputs, and
  the cause was not found. Runs 13, 14 and 15 gave one layout, and runs 16
  and 17 gave one routed layout (equal DEF and extraction), though their
  database files differ by a few bytes that were not traced;
- sign-off's deck samples 170 of the die's 850 windows;
- the block is about 2.7 times the planned 50,000 cells.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every check), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, KLayout and Python 3.11 with the packages in
`requirements.txt`. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is:

    make test

It runs the model's tests, checks that the committed bench cases match their
generator, checks the sensor's views, runs `signoff run signoff/dnr.toml
--only lock,design,bench,coverage,mutants`, takes the flow through global
placement, runs `signoff run --early` on that database, holds it to the
floorplan and scan targets, holds the committed bump sources to the
power grid, and writes every hand-off view twice from the placed database
in processes of their own and compares them byte for byte.

The own checks that `make signoff` runs after sign-off, each seen to fail
once on a broken input, cover what sign-off does not measure:

| Target | Check |
|---|---|
| `check-layout` | utilization as the plan counts it, the sensor's keep-out and layer rule, the SLVT share |
| `check-gaps` | room for the ECO between the decap cells: 5% of every 20 um square free in gaps of at least 8 sites (`doc/plan.rst`, Decap) |
| `check-sensor-ir` | static drop at the sensor's supply pins, from sign-off's `ir/VDD.voltage.csv` and `ir/VSS.voltage.csv` |
| `check-sensor-timing` | the sensor views' figures, and setup and hold slack on its paths at SS, TT and FF with sign-off's parasitics |
| `check-scan-shift` | Icarus shift simulation of all 16 chains on the final netlist |
| `check-xstate` | four-state Icarus simulation: no control output unknown after reset |
| `bumps-check` | the bump sources match the power grid |
| `check-views` | the early and late Liberty models' port arcs against flat timing of the final database with the derates at SS, TT and FF, at most 1 ps kinder and 10 ps more pessimistic, and the LEF's size and pins (`doc/integration.rst`) |
| `check-spares` | the spare groups of the final database: cells, ties, open outputs, dont_touch, clocks, one group in every channel and beside the sensor, the reach of a spare NAND2 and flop from every row point, and no spare moved since placement |

The SDC sets no clock-path slew limit, so no own clock slew check is run;
sign-off's `clocks` check judges the clock-pin slew at typical.

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `pdn`, `global-place`, `place` | one stage of the flow, each leaving `build/dnr/STAGE.odb` |
| `make stitch`, `cts`, `global-route`, `decap`, `detail-route`, `eco`, `final`, `gds` | the stages after placement, ending in `build/dnr/final.gds` |
| `make decap-cells` | regenerates `flow/decap_cells.tsv`, the decap cells' capacitance and leakage, with ngspice on the kit's cell netlists |
| `make signoff` | builds to GDS, runs `signoff run signoff/dnr.toml` and the own checks, and records its running time |
| `make views` | the hand-off views from the final database: LEF, netlist, SPEF, an early and a late Liberty model at SS, TT and FF, and the SDC of each mode (`doc/integration.rst`) |
| `make handoff` | copies the text views (LEF, Liberty, SDC) into `handoff/` under a line naming their generator; sign-off compares them with a copy of the views just built |
| `make bumps` | regenerates the bump sources of the drop analysis from the power grid |
| `make synth-modules` | cell counts per module |
| `make cases` | regenerates `tests/cases/` from the reference model |

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, release notes (`release.rst`), review table, model and verification notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, its tests and the case generator |
| `tb/`, `tests/cases/` | top-level testbench and its generated cases |
| `sim/` | simulation models of the SRAMs and the clock-gate cell |
| `views/` | the sensor's LEF, Liberty and model |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, open items and own checks |
| `runs/` | run table and records |
