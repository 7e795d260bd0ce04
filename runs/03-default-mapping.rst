=========================================
Run 03: first placement, default mapping
=========================================

The first run of the whole flow took the RTL of commit 8da203a (three lanes)
through synthesis, floorplan, scan swap, power grid and placement on 8
threads. Synthesis used ABC's default script with ``-D 841.7``.

=====================  =======================================
Stage                  Result
=====================  =======================================
synth                  144,886 cells (26,563 flops), 193 s
floorplan              core 343.98 x 244.08 um at 52.00%, 24 s
scan                   26,563 flops swapped to SDFH and SDFL
pdn                    both supply nets connected, 188 s
place                  165,417 cells, 46,950 um2 (56%), 1,793 s
=====================  =======================================

Placed timing at the slow corner in func mode, with the SDC's derates::

    wns -344.6   tns -157227   worst hold +14.9
    u_coarse.g_lane[1].u_lane.g_channel[1].denominator[27]  slack -344.6

Every worst path ended in a coarse lane's denominator, the level-1 moments
or the level-1 averaging. Unit runs showed the cause: the default mapping
leaves wide adders close to ripple carry, about 30 ps a bit at the slow
corner, and changing ``-D`` did not move it. A 30-bit subtract took 829 ps
alone, where a delay-oriented ABC script gave 406 ps.

The fix was a delay-oriented ABC script in synthesis
(``flow/abc_delay.script``), timing repair in placement, and two lanes
(run 01). Run 04 took those changes.
