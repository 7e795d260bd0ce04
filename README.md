# Hercynite-DNR

Hercynite-DNR is the cross-spectral guided denoiser of a low-light dual-sensor
camera SoC. It filters the colour image with the aligned near-infrared image
as the guide, on both levels of a two-level Laplacian pyramid, in stripes of
up to 512 pixels. It takes one pixel per cycle from the stripe-fetch DMA and
returns YCbCr 4:2:2 to the tone mapper. The block is built flat in ASAP7 at
1.188 GHz with 21 SRAM macros and a black-box thermal and voltage sensor.

![Routed layout, run 19](runs/final.png)

The block is **signed off**: release 1.2 (`doc/release.rst`) is commit
bd6914e and run 19 (`runs/19-release.rst`), whose release sign-off (`make
signoff SIGNOFF_ARGS="-j 10 --release"`) ended in SIGNOFF PASS in both
modes with every own check passing and the pending list empty. Release 1.2
mends the output unit, which read a new stripe's height against the last
row of the stripe before it (commit a6d246a; block specification, Pixel
input), and keeps the pins, the outline and the flow of release 1.1. Its
layout was built from an empty build folder in one command. Releases 1.1
(commit 604f80b, run 18) and 1.0.1 (commit 978ffd5, run 15) stay as they
were; both carry that fault. The RTL was frozen at commit 0872902; the
changes after it are commit 540eb54, which sign-off's rtl check asked for
(`doc/plan.rst`, Outline), and commit a6d246a.

## Targets and results

Figures name the run (records in `runs/`) and the commit they came from.
Run 19's figures come from its release sign-off (`make signoff
SIGNOFF_ARGS="-j 10 --release"` at commit bd6914e) and from the final stage
and the own checks of the same command. Release 1.1's figures (run 18) are
in `runs/18-release.rst`, release 1.0's (run 14) in `runs/14-release.rst`.

| Target | Required | Result | Source |
|---|---|---|---|
| Pixel clock | 841.7 ps at SS, 5% OCV, 25 ps uncertainty | SS setup worst +8.58 ps (func), +287.7 ps (shift), with the SRAM read paths timed from the kit's typical view and its 10% derate | run 19, sign-off |
| Hold | at SS and FF, 10 ps uncertainty; goal at least +6 ps at FF | FF hold worst +6.96 ps in both modes (`u_coarse.u_average.column_centre[29]`); +10.28 ps at SS (run 18: +7.37 ps at FF) | run 19, sign-off slack and goals |
| Throughput | at least 1,060 Mpixel/s on a whole 8K stripe | 1,090.6 Mpixel/s with two lanes (steady row period 556.5 cycles) | bench run workload on RTL at commit a6d246a |
| Bench | every run passes | 16 of 16 items on RTL, the `heights` run among them; 24 of 24 gate-level items on both netlists | run 19, sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.9% lines, 99.5% branches | run 19, sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 17 of 20 (85%) | run 19, sign-off mutants |
| Cells | about 50,000 planned | 125,955 synthesized; 137,138 routed without taps, fill and decap (8,077 hold buffers with the ECO's 2 delay cells, 2,114 clock buffers, 1,280 spare-group cells); 10,905 taps, 85,513 decap cells; planned size corrected | run 19, sign-off and final stage |
| Outline | 1.4:1 at 52% starting utilization | die 337.23 x 241.92 um (81,582.7 um2), core 79,099.4 um2, 51.96% at the start, 56.74% final | run 19, sign-off and `check-layout` |
| Hold buffers | counted | 8,077, 387 more than release 1.1's 7,690 | run 19, final stage |
| Spare cells | about 1% of the cells on a 30 um grid | 80 groups: 1,120 LVT cells and 160 tie cells, flops clocked by the tree and off the chains | run 19, `check-spares` |
| Decap | inserted before detailed routing, 5% of every 20 um square free | 85,513 cells, 22,687.7 um2, 376.6 pF at TT; lowest square 7.64% free; the kit has no Liberty for decap, so sign-off's power leaves out their leakage | run 19, decap stage and `check-gaps` |
| Timing models | an early and a late model per corner, at most 1 ps kinder and 10 ps more pessimistic than flat timing with the derates | 388 arcs a model at SS, TT and FF; worst kindness +0.002 ps, worst pessimism +0.002 ps | run 19, `check-views` |
| Sensor | centre at 38% / 58%, 6 um keep-out, no M1 to M5 over it | placed as required; no instance within 6 um, no signal net on M1 to M5 over it | run 19, `check-layout` |
| SLVT share | at most 25% of cells | 926 of 146,763 (0.63%) | run 19, `check-layout` |
| Layers | signals on M1 to M7 | none above M7 | run 19, sign-off routing |
| Routing | no DRC marker | 0 violations, 0 opens of 137,935 signal nets, 0 shorts | run 19, sign-off routing |
| DRC | the kit's deck clean | no judged marker in 170 of 850 windows | run 19, sign-off drc |
| Static IR | 2.5% per rail, 1% at the sensor's pins | VDD 1.70% (11.9 mV), VSS 1.21% (8.46 mV); sensor pins 0.159% VDD, 0.310% VSS. These are estimates, because the SRAM load rests on the kit's typical-only views (one fixed energy a cycle) and the specification's stated SRAM power | run 19, sign-off ir and `check-sensor-ir` |
| Sensor interface | positive slack at every corner | worst 1.297 ns (reading setup at SS); hold at least 4.699 ns | run 19, `check-sensor-timing` |
| Clocks | pix_clk port skew at most 42.1 ps, clock-pin slew at most 60 ps | 21.7 ps at SS, 19.3 ps at TT; clock-pin slew 38.7 ps at TT | run 19, sign-off clocks |
| Power | reported | 181.7 mW on the workload at TT, an estimate for the same reason as the static IR | run 19, sign-off power |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` in both modes: 31 passed (faults 16 of 16, rebuilt 9 of 9, record 19 of 19); frozen, antenna and levels not applicable; every own check passed | run 19, release sign-off |
| Detailed-route memory | under 44 GB resident | router peak 45,121 MB by its own figure, 43.56 GiB resident sampled every 30 s; run 22 (clean checkout of 672ff8b, whose flow is a831bd9's) 45,448 MB and 44.38 GiB, the process's high-water mark: missed by 0.38 GiB | runs 19 and 22, detailed routing |
| Running time to GDS | under 3 h at the pinned thread counts | 16,806 s from an empty build folder: missed (global routing 3,941 s, detailed routing 5,029 s, ECO with its fix pass 4,254 s); the same build took 11,572 s in run 20, also missed; runs 21 and 22, on slower machines, took 5,335 s and 4,987 s in global routing and 6,760 s and 6,558 s in detailed routing | runs 19 to 22 |
| Sign-off time | reported | `make signoff SIGNOFF_ARGS="-j 10 --release"` 5,989 s with nothing to rebuild (views repeat, release sign-off, own checks) | run 19 |

## Status

Done: the specification with the review's fixes, a bit-exact reference
model, the RTL at full size with all 21 SRAMs and the sensor, the
self-checking bench, the sensor's views, constraints for both modes, and the
flow from synthesis to GDS: scan stitching by location with chains that end
on flops the resets set, clock trees with the clock gates and SRAMs on the
register tree, a power grid that passes the deck and the drop limits,
routing on M2 to M7, an ECO stage that swaps cells to SLVT, repairs setup,
hold and slew and routes again the nets that touch the power grid on the
routed database while it holds every other wire, checks and repairs what
it routed and repairs again from its own extraction, fill and a KLayout
stream.
`make signoff` builds the design and the hand-off views, runs the whole
sign-off and the project's own checks. `make views-repeat` (in `make test`)
writes every view twice and holds them equal byte for byte.

Release 1.2 (run 19) is the RTL of commit a6d246a, whose output unit
no longer reads a new stripe's height against the previous stripe's last
row; the bench run `heights`, which fails on the output unit of release
1.1, passes on it (`doc/release.rst`, Release 1.2). Its layout was built
from an empty build folder by one `make gds views`, and released
(`runs/19-release.rst`).

Release 1.1 closes the hand-off review of release 1.0 on the same RTL,
pins and outline. Run 16 was the first layout of its flow
(`runs/16-layout.rst`); run 17 built it from an empty build folder and its
record run failed on a short with VSS, one output slew and three faults
(`runs/17-release.rst`); run 18 repaired those in the ECO and the own
checks, and was released (`runs/18-release.rst`). Figures below name their
run:

| Item | State | Where |
|---|---|---|
| Hold margin | sign-off goal `hold_slack_ns` at least 0.006; global routing repairs hold to 12 ps, the ECO to 8.5 ps, with delay cells in front of endpoints whose paths its repair left, and a second pass while hold after extraction is under 6 ps. Run 19: routed hold +3.38 ps with 81 endpoints under 8.5 ps; one ECO pass, 47 hold buffers and 2 delay cells, +6.963 ps at FF in both modes by sign-off (run 18: +0.74 ps routed, +7.366 ps signed off) | `doc/plan.rst`, Hold margin |
| Timing models | an early and a late model per corner with the derates; check-views fails an arc more than 1 ps kind or 10 ps pessimistic, and prints each model's worst | `doc/integration.rst`, Timing models |
| Spare cells | 80 groups of 14 LVT cells and 2 ties on a 30 um grid, made after global placement, flops clocked by the tree and off the chains; `check-spares` | `doc/plan.rst`, Spare cells |
| Decap | DECAPx10, x6 and x4 after global routing, 7% of every 20 um square kept for the ECO; `check-gaps`. Run 19: 85,513 cells, 22,687.7 um2, 376.6 pF at TT | `doc/plan.rst`, Decap |
| Routing repairs | the ECO routes again every net whose wires, vias or router patches touch the power grid (run 18: `net12651`, the short of run 17), resizes the driver of every net over its slew limit by extraction (run 18: the `scan_out[15]` BUFx2 became a BUFx3, 352.8 to 233.7 ps at SS), and stops the flow if a net still touches the grid | `doc/plan.rst`, Routing |
| Keep-out check | `check-layout`'s keep-out test read only the fill cells from commit c55e9ef until fb6ce0b, because the cell counts reused the name of its instance list; fixed, and the `cell_in_keepout` fault now fails it | `runs/18-release.rst`, The faults |
| ECO markers | the four markers on `_013150_` were false markers at the edge of a tile of the router's check; the fix pass checks each new marker again over its own box | `runs/14-release.rst`, The markers on `_013150_` |

Open, and left as they are:

- the stages to GDS took 16,806 s in run 19, from an empty build folder,
  against the 3 h budget: global routing 3,941 s, detailed routing
  5,029 s, the ECO with its fix pass 4,254 s; run 17's detailed routing
  took 3,703 s with the same settings, and the cause of the difference was
  not traced. A timed replay of global routing on run 18's tree database
  (8 threads) spent 1,900 s of its 2,547 s in the repair of both modes,
  which added 302 setup buffers and 4 hold buffers (`runs/18-release.rst`,
  Not checked, and left); the fix pass's window checks (747 s and 964 s in
  run 19) are the other large part;
- a build of commit 98d20b4 on other machines stopped in the ECO with
  STA-2204: for a hold path that starts or ends at a top-level port under
  the ECO's hold margin, the hold-endpoint loop asked the name of the port
  pin's net, which the tool gives as `NULL`. Commit a831bd9 passes over
  port pins and `NULL` nets (`flow/eco_cells.tcl`, held by `make
  eco-cells-test`). `make signoff` of the mended flow has not run to the
  end: runs 21 and 22 (`runs/21-rebuild.rst`, `runs/22-rebuild.rst`),
  from clean checkouts of a831bd9 and of 672ff8b (whose RTL, constraints
  and flow are a831bd9's), were stopped in the ECO's fix pass. The last finished layout is run 20's, of commit
  98d20b4 (`runs/20-rebuild.rst`). On a copy of run 22's routed database
  with `DNR_ECO_HOLD_MARGIN=17`, which puts three hold paths from input
  ports under the margin, the mended ECO listed 18,141 endpoints, and its
  repair changed a net on each of the three paths, so it listed none of
  them as left; that trial was stopped while it routed, so it is not shown
  that the ECO runs to its end with a port path under its margin;
- run 22's detailed routing (commit 672ff8b) gave another routed database than runs 20 and
  21 from the same global-routing figures: the ECO read it at setup
  +6.14 ps and hold +0.27 ps, where runs 19 to 21 read +8.57 ps and
  +3.38 ps, and found 94 endpoints under its hold margin, not 81; the
  cause was not traced;
- runs 16 and 17 gave one routed layout from the same inputs (equal DEF
  and extraction), though their database files differ by a few bytes that
  were not traced, and run 12's tree stage once mirrored one cell
  otherwise, for a cause not found;
- detailed routing's memory with decap: the router peaked at 45,121 MB by
  its own figure and 43.56 GiB resident sampled every 30 s (run 19),
  0.44 GiB under the 44 GiB budget, and at 45,448 MB and 44.38 GiB, the
  process's high-water mark (run 22), over it; the cause of the router's
  growth in its first iterations was not found;
- the `scan_out[15]` output buffer still sits at the north edge, 237.9 um
  from its port at the south edge (run 19), where placement put it, and
  other output buffers are placed the same way; in run 19 its slew was
  under the limit by the ECO's extraction, so nothing was resized (run 18
  needed a BUFx3);
- the ECO's slew report of commit efb3520, which lists a pin as left when
  even the largest equivalent cell stays over its limit, ran in run 19
  with no pin over its limit; the branch that lists a pin as left ran
  only in a replay on run 17's routed database against a 10 ps limit;
- the ECO's scan for contact with the power grid finds overlapping or
  touching shapes only, and shorts between two signal nets outside the
  nets that the ECO routes are not looked for in the flow; sign-off's
  routing check judges both;
- while the ECO routes, the nets that it holds are drawn without their
  router patches; the fix pass's checks, which read them, repaired two M2
  shorts in run 18 and five M2 markers in run 19;
- the ECO's repair still judges a net that it rebuilds with unchanged pins
  from its global route; the ECO judges the endpoints behind such nets by
  their extraction and puts a delay cell in front of them (run 18: 3
  cells, run 19: 2), and its branch that takes such a cell back on a setup
  miss has not run in a build, only in a changed copy of the ECO on run
  20's routed database (`runs/20-rebuild.rst`);
- the confirmation of the fix pass's markers was run by hand on copies of
  run 14's ECO database, with a wire cut as the bad input; no `[[fault]]`
  covers it, since the pass repairs a real marker rather than failing;
- sign-off's deck ran on 170 of the die's 850 windows (run 18's record run);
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
generator, checks the sensor's views, gives the ECO's procedures for path
nets, slew drivers and delay cells a small design with each case that
they must read or list as left (`make eco-cells-test`), runs `signoff run signoff/dnr.toml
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
