=====================================
Run 02: first whole-block simulation
=====================================

The first simulation of the whole block ran the workload stripe (512 x 40)
through the top-level testbench at commit 6035649. It stopped on the
bench's watchdog with 6,144 pixels in and none out::

    BENCH FAIL no pixel transfer for 40000 cycles, after 6144 pixels in and 0 out

Twelve input rows had entered, the band delay held its eight rows, and the
output waited for Q1 row 0, which the coarse engine never wrote. The level-1
moments sequencer starts at the stripe start, but the stripe width is only
known at the end of row 0. With the width still zero, the sequencer took
every column as past the row end and stepped through its centre rows with
nothing read, so its row counter ran ahead of the G1 rows that existed.

The fix holds the sequencer until G1 row 0 is complete, which is after the
width is known (commit f7c264f onward). The unit bench of the coarse engine
had not shown it, because it set the width before the stripe start.

==============================  =========  =========
Run (+test=workload)            Before     After
==============================  =========  =========
Output pixels                   0          20,480
FIGURE mpix_per_s               none       1153.0
FIGURE cycles                   none       26,487
==============================  =========  =========

The bench's ``in_ready`` checks were relaxed in a scratch copy for this run,
because the bench then still held an earlier text of the interface
specification at row 0 and after ``out_eof``. The strict bench is judged in
later runs.
