# Hercynite-DNR

Hercynite-DNR is the cross-spectral guided denoiser of a low-light dual-sensor
camera SoC. It filters the colour image with the aligned near-infrared image
as the guide, on both levels of a two-level Laplacian pyramid, in stripes of
up to 512 pixels. It takes one pixel per cycle from the stripe-fetch DMA and
returns YCbCr 4:2:2 to the tone mapper. The block is built flat in ASAP7 at
1.188 GHz with 21 SRAM macros and a black-box thermal and voltage sensor.

![Routed layout, run 07](runs/final.png)

The block is **not signed off**. Run 07 took it to a routed, filled and
streamed layout and ran most of the sign-off on it in both modes; what failed
stands in `signoff/pending` with its figure. The RTL is frozen at commit
0872902. Runs 08 and 09 took the frozen RTL through the clock tree and
global routing and changed the flow where they failed (records in `runs/`).
The frozen RTL has not yet been routed in detail or signed off.

## Targets and results

Figures name the run (records in `runs/`) and the commit they came from.
Run 07 is the RTL of commit ab8490b through the flow of commit 3cdc7d7.

| Target | Required | Result | Source |
|---|---|---|---|
| Pixel clock | 841.7 ps at SS, 5% OCV, 25 ps uncertainty | SS setup worst +13.8 ps with extracted parasitics (run 07); -19.0 ps on global-route parasitics for the frozen RTL (run 09) | run 07, sign-off; run 09, global route |
| Hold | at SS and FF, 10 ps uncertainty | FF hold -2.5 ps (func) and -20.2 ps (shift, reset pin); the ECO that fixes it was stopped. The flow now repairs the shift path, which it had left to a functional-mode false path | run 07, sign-off; run 08 |
| Throughput | at least 1,060 Mpixel/s | 1,111.0 Mpixel/s with two lanes | bench run `workload`, commit 0872902 |
| Bench | every run passes | 11 of 11 runs pass, on RTL and on both netlists | run 07 sign-off; commit 0872902 on RTL |
| Coverage | 90% of lines and branches | 99.9% lines, 99.5% branches | `signoff --only coverage`, commit 0872902 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 17 of 20 (85%) | `signoff --only mutants`, commit 0872902 |
| Cells | about 50,000 planned | 126,360 synthesized, 146,291 routed (10,902 taps, 7,285 hold buffers, 2,055 clock buffers) in run 07; frozen RTL 125,731 synthesized, 136,234 at global route without taps (run 09); planned size corrected | runs 07 and 09 |
| Outline | 1.4:1 at 52% starting utilization | core 332.91 x 237.60 um, die 337.23 x 241.92 um, 52.00% | run 07, `check-layout` |
| Sensor | centre at 38% / 58%, 6 um keep-out, no M1 to M5 over it | placed and routed as required | run 07, `check-layout` |
| SLVT share | at most 25% of cells | 991 of 146,291 (0.68%) | run 07, `check-layout` |
| Layers | signals on M1 to M7 | none above M7 | run 07, `check-layout` and sign-off routing |
| Routing | no DRC marker | 3 M4 spacing markers at abutted SRAMs; the floorplan now spaces them | run 07 |
| Static IR | 2.5% per rail, 1% at the sensor's pins | sign-off ir passes on both rails; sensor pins 1.10 mV (0.16%) VDD, 2.17 mV (0.31%) VSS | run 07 |
| Sensor interface | positive slack at every corner | not run yet | run 07, `check-sensor-timing` |
| Sign-off | SIGNOFF PASS | whole run on run 07 unfinished when recorded; 22 checks passed, none failed but on pending rows | run 07 |

## Status

Done: the specification with the review's fixes, a bit-exact reference
model, the RTL at full size with all 21 SRAMs and the sensor, the
self-checking bench, the sensor's views, constraints for both modes, and the
flow from synthesis to GDS: scan stitching by location, clock trees with the
SRAMs on the register tree, routing on M2 to M7, an ECO stage on extracted
parasitics, fill and a KLayout stream. `make signoff` runs the whole sign-off
and the project's own checks.

Open (details in `signoff/pending` and the run records):

- the frozen RTL has not been routed in detail, so routing, DRC, slack,
  clocks and the own checks on its final netlist have not run;
- run 07's hold misses at FF (2.5 ps in func, 20.2 ps in shift);
- 3 routing markers at abutted SRAMs in run 07, fixed in the floorplan but
  not rerouted;
- sign-off's rtl check failed on run 08's netlist, because synthesis had
  merged register-array entries; synthesis now keeps them, and rtl passes on
  a floorplan database of the new netlist;
- the hand-off views (`make views`) have been written from a placed
  database only;
- the block is about 2.9 times the planned 50,000 cells.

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
floorplan and scan targets, and holds the committed bump sources to the
power grid.

The own checks that `make signoff` runs after sign-off, each seen to fail
once on a broken input, cover what sign-off does not measure:

| Target | Check |
|---|---|
| `check-layout` | utilization as the plan counts it, the sensor's keep-out and layer rule, the SLVT share |
| `check-sensor-ir` | static drop at the sensor's supply pins, from sign-off's `ir/VDD.voltage.csv` and `ir/VSS.voltage.csv` |
| `check-sensor-timing` | the sensor views' figures, and setup and hold slack on its paths at SS, TT and FF with sign-off's parasitics |
| `check-scan-shift` | Icarus shift simulation of all 16 chains on the final netlist |
| `check-xstate` | four-state Icarus simulation: no control output unknown after reset |
| `bumps-check` | the bump sources match the power grid |

The SDC sets no clock-path slew limit, so no own clock slew check is run;
sign-off's `clocks` check judges the clock-pin slew at typical.

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `pdn`, `global-place`, `place` | one stage of the flow, each leaving `build/dnr/STAGE.odb` |
| `make stitch`, `cts`, `global-route`, `detail-route`, `eco`, `final`, `gds` | the stages after placement, ending in `build/dnr/final.gds` |
| `make signoff` | builds to GDS, runs `signoff run signoff/dnr.toml` and the own checks, and records its running time |
| `make views` | the hand-off views from the final database: LEF, netlist, SPEF, Liberty at SS, TT and FF, and the SDC of each mode (`doc/integration.rst`) |
| `make bumps` | regenerates the bump sources of the drop analysis from the power grid |
| `make synth-modules` | cell counts per module |
| `make cases` | regenerates `tests/cases/` from the reference model |

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, review table, model and verification notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, its tests and the case generator |
| `tb/`, `tests/cases/` | top-level testbench and its generated cases |
| `sim/` | simulation models of the SRAMs and the clock-gate cell |
| `views/` | the sensor's LEF, Liberty and model |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, open items and own checks |
| `runs/` | run table and records |
