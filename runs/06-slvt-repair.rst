==================================
Run 06: SLVT in repair, legal GPL
==================================

Run 06 took the synthesis and power grid of run 05 unchanged (their content
stamps did not move) and reran global placement, now legalized, and
placement with timing repair that may use SLVT cells (flow of commit
57c77cb).

==========================  ===========  ===========
Figure                      Run 05       Run 06
==========================  ===========  ===========
Setup WNS (ps)              -45.9        0.0
Setup TNS (ps)              -1,823       0.0
Worst setup slack (ps)      -45.9        +1.03
Worst hold slack (ps)       +13.5        +13.5
Placed cells                136,524      136,445
SLVT cells                  0            135 (0.1%)
==========================  ===========  ===========

The worst paths are still the radix-4 divider step (+1.03 ps) and the
level-1 averaging's even sums (+1.42 ps), so the block meets the trial
target of -42 ps with almost no margin left for the clock tree. The floorplan
check passes on both the globally placed and the placed database. Hold is
with ideal clocks; hold repair waits for the clock tree.
