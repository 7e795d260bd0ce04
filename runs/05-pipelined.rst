======================================
Run 05: rebuilt lanes, pipelined units
======================================

Run 05 took the RTL of commit acd44d3 (lanes with a shared multiplier, the
level-1 moments spread over their column cycles, the level-0 engine and the
level-1 averaging pipelined further) through the flow of commit d695887,
which repairs setup on every failing endpoint at placement, with LVT cells
only.

=====================  ===============================================
Stage                  Result
=====================  ===============================================
synth                  126,360 cells, 192 s
floorplan              core 332.91 x 237.60 um, die 337.23 x 241.92 um
global placement       1,232 s
place                  136,524 cells (6,196 buffers, 10,902 taps), 323 s
=====================  ===============================================

Placed timing at the slow corner in func mode, with the SDC's derates::

    wns -45.89   tns -1823.42   worst hold +13.54
    u_coarse.g_lane[0].u_lane.g_channel[1].u_divider.remainder[14]   -45.89
    u_moments.g_channel[0].g_window[0].g_sum.step_carry4             -41.06

The worst paths are the coarse lane's radix-4 divider step, 21 cells from
the quotient register back to the remainder, and the level-0 running sum's
carry step. Both are single-cycle loops that the plan fixes. The trial
target is -42 ps, so the run missed it by 4 ps.

The floorplan check passed on the placed database. On the globally placed
database, which CI judges, it failed: 39 cells stood within 6 um of the
sensor, because global placement is not legal. The global placement stage
now legalizes its result. Timing repair now may use SLVT cells, which the
plan reserves for repair, and the placement report counts them against the
25% cap (run 06).
