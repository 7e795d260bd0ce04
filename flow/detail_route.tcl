set corners {slow fast}
set flavors {LVT SLVT}
source flow/platform.tcl

read_db $build/global_route.odb
prepare_design

# DETAILED ROUTE
# On the global routes saved in the database, within the layers set here.
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $build/reports/detail_route_drc.rpt -verbose 1

check_antennas -report_file $build/reports/detail_route_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets are left"
}

write_stage detail_route
