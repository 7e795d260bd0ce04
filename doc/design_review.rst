=============
Design review
=============

The plan was reviewed twice against the statement of work, and its release
1.1 changes once more, by reading, with concrete cases worked through it. Each row gives the failing case, its
severity, the fix now in the specification (or why there is none), the test
or run that covers it, and whether that test exists and passes. A row stays
open until it does.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Level-1 Cr centred on an odd column: with a ramp of 10 per column,
       Cr1 at m = 3 reads 70 where the guide reads 60, so level-1 chroma is
       filtered against a guide half a column away. Pass-through cannot
       show it.
     - medium
     - Cr reduces with (1, 3, 3, 1)/8 over 2m-3 to 2m+3 and expands with 3/4
       and 1/4.
     - model test ``test_ramp_reduces_to_level0_value_at_even_column``; bench run ``filters`` (ramp case), both passing at commit 37eb788
     - closed
   * - R2
     - Two lanes at nine cycles a window give 1.056 Gpixel/s, below 1.06.
     - medium
     - The lane's 8-cycle interval includes load and unload.
     - bench run ``workload``: 1,090.6 Mpixel/s on a whole 8K stripe at two
       lanes (RTL at commit a6d246a); assertion in
       ``dnr_coarse_lane`` on the 8-cycle interval, seen to fail when the
       interval is cut to six
     - closed
   * - R3
     - Clock-gated registers miss a synchronous reset: eps survives a ring
       reset, a gated lane keeps a stale result through a pixel reset.
     - high
     - Every clock gate is held open while its domain's reset is asserted.
     - bench runs ``reset_ring`` and ``reset_pix``, passing
     - closed
   * - R4
     - ``in_ready`` still high at the first edge of a pixel reset, so the
       DMA counts a pixel that the block clears.
     - medium
     - Replaced by S3 below: ports are gated by the clocked synchronized
       reset, the reset aborts the stripe and the DMA restarts it with
       ``in_sof``.
     - bench run ``reset_async``, passing
     - closed
   * - R5
     - Configuration out of step after a reset of one domain alone (toggle
       crossing loses the edge).
     - medium
     - Four-phase level handshake. A destination leaving reset pulls a
       fresh copy and the pixel side takes no ``in_sof`` until it has one.
     - bench runs ``reset_pix`` and ``reset_ring``, passing
     - closed
   * - R6
     - The locked SRAM power was counted twice.
     - medium
     - Locked ``macro_mw`` gives 1.7 mW for each 256x128 and none for the
       256x64. SRAM clocks are not gated.
     - sign-off power on run 14: the macros 91.3 mW in all with the locked
       1.7 mW per 256x128 and the sensor's 0.4 mW; the block 181.0 mW on the
       workload at TT (on run 11 each 256x128 and 256x64 drew 3.36 mW by
       its own Liberty)
     - closed
   * - R7
     - ``cells = 100000`` lets 150,000 cells pass.
     - medium
     - None in the limits, since synthesis settings alone move the count
       by half. The 50,000-cell target is held by our own counts.
     - cell counts in runs 01, 03 and 04; the planned size is corrected to
       about 131,000 in the specification
     - closed
   * - R8
     - The sensor's fast view promised an output hold that nobody gives.
     - medium
     - Fast view 0 ns, ``reading`` captured on the falling edge.
     - sensor view check (passes); ``check-sensor-timing`` on run 14:
       hold at FF at least 4.71 ns (ctrl) and 4.98 ns (reading), setup at
       least 1.315 ns (reading at SS); sign-off's slack passed in both
       modes on run 14
     - closed
   * - R9
     - Crossing data had no delay bound.
     - medium
     - One period of the receiving clock on every crossing.
     - constraints; ``signoff --early`` (constrained, exceptions) passes;
       sign-off ``crossings`` passes on the routed netlist of run 07, every
       crossing listed in ``signoff/dnr.crossings.toml``
     - closed
   * - R10
     - IR fails with point sources and the full SRAM load.
     - high
     - Bumps modelled as several points across each pad, a VDD and a VSS
       bump beside the sensor.
     - sign-off ``ir`` on run 14: VDD 1.71% (11.9 mV), VSS 1.08% (7.55 mV);
       ``check-sensor-ir``: 0.158% at the sensor's VDD pin and 0.301% at
       its VSS pin
     - closed
   * - R11
     - The lane count moved about 2,000 cells, and SRAM hold buffers were
       not budgeted.
     - medium
     - A lane holds the whole coefficient datapath. Hold buffers are
       counted after the clock tree.
     - synthesis at two and three lanes (run 01); run 07's final database
       holds 7,285 hold buffers, of which the functional-mode repair after
       the tree inserted 5,944 and global routing 1,110, counted in ``runs/07-first-full-pass.rst``
     - closed
   * - R12
     - The floorplan sketch did not fit the 204 um core height.
     - medium
     - Columns hold at most two 256x128 or four 256x64.
     - floorplan check (passes on the placed database); layout picture in
       ``runs/``
     - closed
   * - R13
     - Sensor pins above M7 would break the layer rule.
     - low
     - Signal pins on M6 or M7.
     - sensor view check; sign-off routing ``top_layer`` on run 14: no net
       above M7
     - closed

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - ``D0 = Q0 - expand(G1)``: a single pixel of 500 on a flat field of
       400 gives Q0 = 404, G1 = 425 and Q1 = 401, so the output is 380 and
       a bright noise pixel turns dark.
     - high
     - The band delay holds Q0, and R = reduce(Q0) is written beside the
       odd rows. The output is ``Q0 + expand(Q1 - R)``. Pass-through stays
       exact, and the 21 macros suffice.
     - model test ``test_single_bright_pixel_on_flat_field``; bench run ``filters`` (noise
       case, 400 to 404), both passing
     - closed
   * - S2
     - A pixel reset of minimum length loses the configuration request,
       because the request toggles back before the ring side samples it,
       and the input waits for ever.
     - medium
     - The request is a level held until a copy is committed, and the pixel
       reset's minimum length covers three ring periods, so no request is
       lost.
     - bench run ``reset_min``, passing
     - closed
   * - S3
     - ``in_ready`` and ``out_valid`` fall asynchronously with the reset pin
       into neighbours that are still clocked.
     - medium
     - Reset assertion is synchronized too. The ports are gated by the
       clocked reset and timed as ordinary port paths.
     - bench run ``reset_async`` (passes); sign-off slack on run 14:
       output setup at SS +77.8 ps (``u_pix_reset.stage2`` to ``out_sof``),
       output hold at FF +46.6 ps, every path met in both modes
     - closed
   * - S4
     - Level-1 chroma reached 22 level-0 columns against 16 of overlap, so
       stripes show seams every 480 columns.
     - medium
     - The level-1 chroma window is three samples wide (N = 15), which
       brings the reach to 14 columns.
     - model test ``test_input_change_reaches_at_most_14_columns``, passing
     - closed
   * - S5
     - After a ring reset alone following an even number of writes, the
       filter keeps the old eps while reads return the defaults.
     - medium
     - The ring side sends its defaults as a new transfer on leaving reset.
     - bench run ``reset_ring`` with an even number of updates, passing
     - closed
   * - S6
     - The flags were called frame flags, so a DMA may mark only the first
       and last stripe of a frame and the block joins stripes.
     - medium
     - The interface specification states that ``in_sof`` and ``in_eof``
       (and ``out_sof``, ``out_eof``) mark every stripe.
     - bench run ``shapes`` (stripes back to back), passing
     - closed

Release 1.1 review
==================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - U1
     - About 260 spare scan flops with their clocks tied low: the stage
       checks report them unclocked and stop, stitching finds no clock port
       for them, and the scan shift check fails on scan flops on no chain.
     - high
     - The spare flops are left free so that the tree builder clocks them
       from ``pix_clk``, with D, SI and SE tied low. Stitching and the scan
       shift check skip the ``spare_`` prefix.
     - CI's run to global placement with the spares; ``check-scan-shift``
       on run 18's final netlist (16 chains, 23,950 flops, 160 spare flops
       left out) and ``check-spares`` (160 spare flops clocked from
       ``pix_clk``) in release 1.1's sign-off, both passing
     - closed
   * - U2
     - An ``[[allow]]`` entry for the spares matches nothing, because tied
       inputs and open outputs give no structure finding, so the entry
       fails the structure check.
     - high
     - No ``[[allow]]`` entry for the spares.
     - the structure check of release 1.1's sign-off (run 18), passing
       with no ``[[allow]]`` entry for the spares
     - closed
   * - U3
     - A one-sided check-views no longer catches a view fault that adds
       30 ps to a setup arc, since that only makes the model pessimistic,
       so the faults check would fail the release.
     - high
     - check-views fails an arc more than 1 ps kinder or more than 10 ps
       more pessimistic than flat timing with the derates. The faults plant
       a late model's setup arc 5 ps kind (``views_late_kind``) and an
       early model's clock-to-output arc 5 ps late (``views_early_output``).
     - the faults check of release 1.1's release sign-off (run 18): 16 of
       16 faults failed their commands, both view faults among them
     - closed
   * - U4
     - A +5 ps hold goal leaves -1 ps in a chip that reads a block's hold
       6 ps worse.
     - high
     - The goal is ``hold_slack_ns`` at least 0.006. Global routing
       repairs hold to 12 ps and the ECO to 8.5 ps, with a second pass
       while hold after extraction is below 6 ps (``doc/plan.rst``, Hold
       margin).
     - the goal in release 1.1's sign-off (run 18): hold 0.007366 ns at
       FF in both modes, passing
     - closed
   * - U5
     - Late clock-to-output arcs are 2.7 ps kind even without derates
       (``out_data[14]`` at SS, 15 fF), because flat timing charges the
       load through the wire to the pin and the model does not.
     - medium
     - Each clock-to-output table is moved to the derated flat arrival at
       the port's load, which counts the wire to the pin.
     - check-views at SS, TT and FF on release 1.1's views (run 18): the
       worst kindness of every model is at most 0.002 ps, passing
     - closed
