============
Verification
============

Top-level testbench
===================

The testbench ``tb/dnr_tb.sv`` (module ``dnr_tb``) holds one instance of
``dnr`` with its default parameters. It was written from the block
specification and the interface specification, and it is judged against the
expected files that the reference model writes to ``tests/cases/``. Every
output pixel is compared with the model, together with its ``out_sof``,
``out_eol`` and ``out_eof`` flags. The register ring is driven frame by frame
and checked against a register model built from the register table. The scan
ports and ``test_mode`` are held at 0.

``pix_clk`` takes its period from ``+period_ns``. ``ring_clk`` runs at 10 ns
with a phase offset drawn from the seed, so every run meets the pixel clock at
a different phase, and the phase drifts by 0.12 pixel periods every ring cycle.

Monitors
--------

These checks run in every test:

- The bench models both two-flop reset synchronizers. The synchronized reset
  asserts at the second rising edge of its clock after the pin falls and
  releases at the second rising edge after the pin rises. In between,
  ``in_ready`` and ``out_valid`` (pixel reset) or ``ring_out_valid`` (ring
  reset) must be low at every edge. These three ports may change only at a
  rising edge of their own clock.
- Once ``out_valid`` is high, it and ``out_data`` and the flags must hold
  until the transfer. Outside a pixel reset, while ``out_valid`` is low, the
  flags must be 0, and never unknown. An output pixel taken with no pixel expected fails, and
  a pixel reset clears what was expected.
- ``in_ready`` must be low for the 16 cycles after the last pixel of each row,
  and from the ``in_eof`` transfer until ``out_eof`` is taken. After row 0 it
  may be high in the first of those cycles, whether or not a pixel is taken
  then, and the other 15 must be low. That low run may last longer. A pixel
  taken in the first cycle is the first pixel of row 1.
- Within a row, from its first pixel to its last, ``in_ready`` may be low only
  for single cycles, and only once ``in_valid`` has been low at some edge
  since the ``in_sof`` of the stripe. A row waits for room only before its
  first pixel. The low run after row 0 is not part of row 1 here.
- ``in_ready`` must be high by the eighth edge after the ``out_eof`` transfer
  and stay high while the block is idle. After a pixel reset the block is
  known to be idle and configured once STATUS bit 1 reads zero in a read
  taken after the release, or one pixel cycle after the bound of the fresh
  copy's transfer (see below), whichever comes first.
- Every ring frame must leave exactly two ring cycles after it was taken.
  Frames for other nodes, and read data or write acknowledges carrying this
  node's id, must leave unchanged. Reads must return the register model's
  value. CONTROL is compared in all 16 bits, and every configuration write
  sets bits 15:2 at random, so the stripes that follow also show that those
  bits are ignored.
- STATUS bit 0, STRIPES and DROPPED must read a value that the pixel side held
  at some time in the 17 ring cycles before the read, counted as the stated 16
  cycles plus the edge at which the read is taken. After a pixel reset the
  values from before it stay acceptable until 17 cycles after the release, and
  after a ring reset zero is acceptable for that long.
- STATUS bit 1 is judged against transfer starts. A start is a write to
  CONTROL or an EPS register, a release of the ring reset, or the pixel
  side's request for a fresh copy. The interface specification places that
  request after a pixel reset without fixing its cycle, so the bench takes
  it to fall anywhere from the assertion of the synchronized pixel reset to
  its release. The bit must then behave as follows.

  - It must read one in reads taken one and two ring cycles after a write or
    a ring reset release, since two synchronizers lie between a start and any
    commit.
  - It must read one in every read taken after a pixel reset's release until
    ``in_ready`` first rises, which marks the commit of the fresh copy. No
    copy can be committed while the pixel side is in reset, so the same holds
    from a write made during a pixel reset or less than two ring cycles
    before it, and from a read of one that follows a zero within a pixel
    reset.
  - Once it has read zero it must read zero until the next start.
  - With both domains out of reset it must read zero from the 17th ring cycle
    after a start, counted as the stated 16 cycles plus the edge at which the
    read is taken. The pixel side's start is counted from the release. A
    start while an earlier transfer may still run adds 16 cycles to that
    transfer's bound. A transfer that a reset meets, and a start made during
    a reset, get their 16 cycles from the time both domains are out of reset
    again.
  - After a pixel reset an idle block must have ``in_ready`` high from one
    pixel cycle after the bound of its fresh copy.

- A read of SENSOR_READING taken two or more ring edges after a SENSOR_CTRL
  write must return the reading for the new control value, and an earlier read
  the one before.
- Each test has a watchdog, and a stripe fails when no pixel moves for 40,000
  cycles.

The bench reads the cases with ``$readmemh`` and fails when a file is missing
or does not hold exactly ``W*H`` values. It waits for each configuration by
polling STATUS bit 1 and ends with ``BENCH PASS`` only when no check failed.
The first failed check prints ``BENCH FAIL`` with its reason and stops the run
with ``$fatal``.

Runs
----

===============================  ===================================================  =================================
Run                              What it checks                                       Specification
===============================  ===================================================  =================================
``+test=workload``               The workload case at full rate with ``out_ready``    Throughput, Line latency
                                 high, extended to a whole 8K stripe (see Workload
                                 rate below). Prints ``FIGURE row_period_cycles``,
                                 ``stripe_cycles_8k`` and ``mpix_per_s`` for the 8K
                                 stripe, and ``FIGURE cycles`` (``in_sof`` to
                                 ``out_eof`` of the workload stripe). Fails below
                                 1060 Mpixel/s, or when the row period is not
                                 steady.
``+test=gaps +seed=1``,          The gaps case with random gaps on ``in_valid`` and   Pixel input, Pixel output,
``+test=gaps +seed=2``           ``out_ready``, then output stalls of up to 1,500     Line latency
                                 cycles that fill the band delay and stop the input.
``+test=shapes +seed=3``         narrow, odd and pass back to back with gaps, each    Stripe geometry, Pixel input
                                 configured while the stripe before it drains. No
                                 pixel is offered in the cycle after row 0's
                                 ``in_eol``.
``+test=filters +seed=4``        ramp, bypass0, bypass1, noise, extremes,             Algorithm, review R1
                                 small_eps, flat_patch and eps_bits0 to eps_bits2,
                                 each with its own registers. The noise pixel (row
                                 8, column 32) must come out at Y 400 to 404.
``+test=ring +seed=5``           Reset values, three rounds of writes to every        Registers, Register ring,
                                 register, unused indices, back-to-back traffic for   Sensor, Configuration
                                 this node and others, readout of all 16 sensor
                                 levels, a SENSOR_CTRL write followed by reads one,
                                 two and three edges later, and STATUS bit 1 read
                                 right after a write. With bit 1 clear, writes to
                                 ID, STATUS, STRIPES, DROPPED, the sensor
                                 registers and unused indices, a write to CONTROL
                                 for another node, answers carrying this node's id
                                 and a read of CONTROL are each followed by STATUS
                                 reads one, two and three edges later, which must
                                 find bit 1 clear.
``+test=reset_pix +seed=6``      Pixel reset alone mid-stripe during ring traffic,    Resets, review R3 and R5
                                 with the next ``in_sof`` waiting from the first
                                 cycle after the release. R3: the input stopped by
                                 ``out_ready`` low, pixel reset at minimum length
                                 with STATUS read in every ring cycle across it,
                                 then small_eps. R5: one EPS write, then two, each
                                 followed by a pixel reset mid-stripe and a stripe
                                 with the read-back values. A pixel reset inside a
                                 long ring reset, during which ``in_ready`` must
                                 stay low.
``+test=reset_ring +seed=7``     Ring reset alone at minimum length during a stripe   Resets, review R3 and R5
                                 and during ring traffic, with frames sent through
                                 the reset. The stripe keeps its configuration, the
                                 registers read back as defaults and reset_default
                                 follows. The same after four, two and one EPS
                                 writes.
``+test=reset_min +seed=8``      Both resets at minimum length from the simulator's   Resets, Configuration and status
                                 start state, then each kind alone and together at    crossings, review R9
                                 minimum length. Each kind is then started at 16
                                 points over the 17 ring cycles after four EPS
                                 writes, with STATUS read in every ring cycle for
                                 30 cycles from the reset, and every reset is
                                 followed by a stripe chosen by a ring read of the
                                 registers.
``+test=reset_async +seed=9``    Ten resets of random kind and length, dropped at     Resets, review R4
                                 random points within a cycle during pixel and ring
                                 traffic.
``+test=stripe_end +seed=10``    Pixels before ``in_sof`` counted in DROPPED, stray   Pixel input, Requests that meet
                                 flags that the interface ignores, back-pressure on
                                 the last row and on the ``out_eof`` pixel, STATUS
                                 and STRIPES read while they change, pixels waiting
                                 through the drain, and DROPPED saturating at
                                 0xFFFF.
``+test=heights +seed=11``       pass_short (64 x 20) and then the first 28, 29, 30,  Stripe geometry, Pixel output
                                 31, 32 and 33 rows of pass_tall, in turn, back to
                                 back at full rate with ``out_ready`` high. Each
                                 stripe's output must equal its input. The output
                                 unit must use the height of the stripe that it
                                 fetches from its first row on.
===============================  ===================================================  =================================

Workload rate
-------------

The throughput target applies to a whole 8K stripe, counted as the
specification's Throughput section states. Such a stripe takes about 2.4
million cycles, far too long for a run that sign-off repeats on both netlists
and on every mutant, so the workload run measures the 512 x 40 workload stripe
and extends it:

- The bench records the edge at which the first pixel of each row is taken,
  and the first edge after the ``out_eof`` transfer with ``in_ready`` high,
  where the next ``in_sof`` could be taken.
- The steady row period is the mean over the last 8 row pairs (rows 22 to 38
  of the case). Odd and even rows wait differently, so the period is taken
  over pairs, and each pair must lie within one cycle of twice the mean.
  Otherwise the run fails, because the stripe has not settled.
- The 8K stripe takes the workload stripe's cycles from ``in_sof`` to idle,
  plus the rows that it lacks at the steady period. The case height must be
  even, like the 8K stripe's, so that whole pairs are added.
- ``mpix_per_s`` is W times the 8K stripe's rows over those cycles at
  ``+period_ns``, and the run fails below 1060.

Run on the RTL of commit a6d246a, the rows of the workload stripe start every
528 cycles up to row 12. From row 13 on, each odd row waits 57 cycles more
before its first pixel, for the output to free room in the band delay, which
gives the steady period of 556.5 cycles:

=========================  ======================
Figure                     Workload run
=========================  ======================
``row_period_cycles``      556.5
``stripe_cycles_8k``       2,409,477
``mpix_per_s``             1,090.6
``cycles``                 27,653
=========================  ======================

Sign-off's power check takes its switching activity from the whole of this
run.

Running the bench
-----------------

The sign-off command builds and runs every run listed in ``design.json``::

    signoff run signoff/dnr.toml --only design,bench

A single run can be built and started by hand from the repository root::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module dnr_tb -j 4 --Mdir build/bench/obj -o bench \
      tb/dnr_sensor_pkg.sv views/thermal_sensor.sv sim/*.sv rtl/*.sv tb/dnr_tb.sv
    build/bench/obj/bench +test=reset_ring +seed=7 +period_ns=0.8417

``+cases=DIR`` reads the cases from another folder.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic and
counts those that some run catches::

    signoff run signoff/dnr.toml --only lock,design,bench,coverage,mutants -j 6

Four cases and one ring sequence answer mutants that the runs once let
through:

- flat_patch holds level-1 windows with den = 0 whose Q1 sits on a rounding
  tie, so a divider that returns a slope other than 0 there changes the
  output (Reference model, section Bench cases). Without the tie the wrong
  slope cancels in the blend.
- eps_bits0 to eps_bits2 set every bit of every eps register in a value
  where that bit moves the output, which a lost bit on the way to den
  shows.
- The ring run's writes to registers other than CONTROL and EPS must leave
  STATUS bit 1 clear, which a transfer started by a write to ID would not.

With these, the run gives 26 of 30 caught over all modules (86.7%, at least
85% needed) and 17 of 20 in control logic (85%, at least 70%). The
survivors change no output that a stimulus within the interface
specification can reach, so they stay:

============================================  ===============================================
Mutant                                        Why no run catches it
============================================  ===============================================
``dnr_input``: bit 9 of the held first        The inverted register output feeds back through
pixel of row 1 inverted at the register       the hold multiplexer, so the bit toggles in
                                              every cycle without a new pixel. The held pixel
                                              is always used 16 cycles after it is taken,
                                              because row 1 never waits for room, and it is
                                              read back unchanged. The same bit inverted only
                                              where the pixel is used fails every run that
                                              offers a pixel in the cycle after row 0's
                                              ``in_eol``.
``dnr_l1_lines``: the even pixel also         An odd column writes its pair before the extra
captured at odd columns                       capture, and the next even column overwrites it.
``dnr_line_window``: slot 1 of the level-0    The extra reads return the same word to the odd
coefficient lines read whenever not written   column of a pair, or fall in gap and flush
                                              cycles whose stored data the averaging does not
                                              use.
``dnr_coarse_lane``: Booth row 7 of the MAC   The multipliers are 15-bit unsigned sums, whose
always negative                               row 7 is negative already, or sign-extended
                                              slopes, whose row-7 digit is 0. A negated zero
                                              row with its +1 is 0 modulo 2^29.
``dnr_coarse_lane``: chroma offset issue      The offset divider runs on stale data in the
stages reset to ones                          first three cycles of the next window, and that
                                              window's own division overwrites the result
                                              before it leaves.
``sram_256x128``: capture gate not forced     The capture register has no reset, and its data
open in reset                                 is used only two cycles after a read.
``cdc_handshake``: status staging copy        The held set does not change between the take
loaded in every cycle                         and the commit, because the source starts the
                                              next transfer only after it sees ``ack`` fall.
                                              A source reset in between voids the commit.
============================================  ===============================================

What the bench does not check
-----------------------------

- Scan shift and ``test_mode``, which stay at 0.
- Whether a row that has not started waits only for room in the band delay
  or the level-1 lines. ``in_ready`` before the first pixel of a row is seen
  only through the workload rate and the stall limit.
- Reset pins that change within 20 ps of a clock edge. The bench moves every
  pin change away from the edges so that its synchronizer model agrees with the
  block, and it does not model metastability.
- The cycle in which a configuration copy is committed. It is seen only
  through STATUS bit 1 and the stripes that follow.
- The cycle in which the pixel side asks for a fresh copy. STATUS bit 1 may
  rise at any point of a pixel reset.
- Whether writes that meet a transfer are merged into one further transfer.
  The bound gives every start its own 16 cycles, which is the longest that
  the interface specification allows.
- Stripes outside the specified sizes, whose output is not defined.
- Changes of the sensor levels while a reading is made.
