# Hercynite-DNR

Hercynite-DNR is the cross-spectral guided denoiser of a low-light dual-sensor
camera SoC. It filters the colour image with the aligned near-infrared image
as the guide, on both levels of a two-level Laplacian pyramid, in stripes of
up to 512 pixels. It takes one pixel per cycle from the stripe-fetch DMA and
returns YCbCr 4:2:2 to the tone mapper. The block is built flat in ASAP7 at
1.188 GHz with 21 SRAM macros and a black-box thermal and voltage sensor.

![Placed layout, run 06](runs/place.png)

The block is **not signed off**. The RTL, testbench, constraints and the flow
through placement exist. Clock trees, routing, GDS and the whole sign-off run
are not done yet.

## Targets and results

Figures name the run (records in `runs/`) and the commit they came from.

| Target | Required | Result | Source |
|---|---|---|---|
| Pixel clock | 841.7 ps at SS, 5% OCV, 25 ps uncertainty | placed WNS 0.0 ps (worst slack +1.03 ps), TNS 0; trial target -42 ps | run 06, commit 57c77cb |
| Throughput | at least 1,060 Mpixel/s | 1,111.0 Mpixel/s with two lanes | bench run `workload`, commit d9b3db0 |
| Bench | every run passes | 11 of 11 runs pass | `signoff --only bench` in CI, commit 1c0a111 |
| Coverage | 90% of lines and branches | 99.9% lines, 99.5% branches | `signoff --only coverage` in CI, commit 1c0a111 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 17 of 20 (85%) | `signoff --only mutants` in CI, commit 1c0a111 |
| Cells | about 50,000 planned | 126,360 synthesized, 136,445 placed; planned size corrected | runs 05 and 06, commits acd44d3 and 57c77cb |
| Outline | 1.4:1 at 52% starting utilization | core 332.91 x 237.60 um at 52.00% | runs 05 and 06, floorplan check |
| Sensor | centre at 38% / 58%, 6 um keep-out, M1 to M5 blocked | placed as required | floorplan check, run 06 |
| SLVT share | at most 25% of cells | 135 cells, 0.1% | run 06 |
| Hold, IR, DRC, LVS, routing | per the statement of work | not run: the flow ends at placement | |
| Sign-off | SIGNOFF PASS | not run in whole; `--early` on the legalized global placement is PARTIAL with nothing failed | CI, commit 1c0a111 |

## Status

Done: the specification with the review's fixes and a second review's
cases, a bit-exact reference model with its tests, the RTL of every unit at
full size with all 21 SRAMs and the sensor, the self-checking bench from the
specification, the sensor's views, constraints for both modes, and the flow
through placement with a designed floorplan and power grid.

Open:

- setup at placement is met with only 1 ps of margin (run 06), in the
  coarse lane's radix-4 divider step and the level-1 averaging, which leaves
  nothing for the clock tree;
- scan chains are swapped to scan flops but not stitched;
- clock trees, routing, GDS, the hand-off views and the whole sign-off run
  are not done, so every check that needs them is listed in
  `signoff/pending`;
- the block is about 2.5 times the planned 50,000 cells; the specification
  derives the corrected size (section Sizes and margins).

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
--only lock,design,bench,coverage,mutants`, takes the flow through global placement, runs
`signoff run --early` on that database and holds it to the floorplan and
scan targets.

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `pdn`, `global-place`, `place` | one stage of the flow, each leaving `build/dnr/STAGE.odb` |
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
