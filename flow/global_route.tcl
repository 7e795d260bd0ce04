set corners {slow fast}
set flavors {LVT SLVT}
source flow/platform.tcl
source flow/timing.tcl

read_db $build/cts.odb
prepare_design
set ::clock_tree_built 1
read_constraints constraints/dnr_func.sdc

# LAYERS
# Signals and clocks run on M2 to M7; M1 holds the cell pins and rails,
# and M8 and M9 carry power only. The sensor's obstruction keeps M1 to M5
# clear over it and its halo.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# The router stops with an error if overflow is left, so that detailed
# routing never starts on a congested placement.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/global_route_congestion.rpt -verbose

# REPAIR WITH ROUTED WIRE ESTIMATES
# As at the clock tree, hold is repaired in each mode with its own
# constraints and the HB delay cells allowed. Each hold buffer here routes
# its nets again, so the bulk of the hold repair is left to the tree, and
# what routing takes off the last few picoseconds is left to the ECO.
# The first incremental route reroutes many nets, so timing is repaired
# after it. Repaired on the first routes, hold lost 18 ps in that route.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route_congestion_repair.rpt

# Hold is repaired to 12 ps here, so that the ECO finds few endpoints left
# below its own margin. On run 14's databases this stage's estimate of FF
# hold was kinder than the routed extraction by a median 0.9 ps, 4.9 ps at
# the 90th percentile and 21 ps at the 99th, over the 2,759 functional
# endpoints under 12 ps once routed; the widest gaps are SRAM data inputs,
# whose long shared nets the estimate makes slow. A margin of 12 ps here
# would have left 213 of those endpoints under 8.5 ps after routing, against
# 435 at the 5 ps of runs 11 to 14; run 16 (commit 5628d7c) left 80. (In run 10's flow, before the clock
# gates joined the register tree, a 10 ps margin here spent 22 minutes and
# added 12 buffers.)
estimate_parasitics -global_routing
repair_modes 5 12 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route_congestion_timing.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing
# today. It stays, so that a LEF with rules is obeyed.
repair_antennas -iterations 3
check_placement -verbose

global_connect
check_supplies
check_macros
check_constrained

# REPORTS
# The checkpoint is written first, so that a report can never cost the stage.
write_stage global_route

estimate_parasitics -global_routing
stage_reports global_route
