# Sign-off reads this file with the tree built; the flow reads it before.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CLOCKS
create_clock -name pix_clk -period 841.7 [get_ports pix_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks pix_clk]
set_clock_uncertainty -hold 10 [get_clocks pix_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports in_ready]
set_load 15 [get_ports out_* -filter "direction == output"]
set_load 10 [get_ports ring_out_*]
set_load 10 [get_ports scan_out*]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit gives the SRAMs only a typical view, and the sensor's slow view
# repeats its typical figures, so both carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_* */thermal_sensor}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_* */thermal_sensor}]

# PORT BUDGETS
# Delays count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set pix [at_mean_arrival pix_clk]
set ring [at_mean_arrival ring_clk]

# pixel input, west edge
set pixel_in [get_ports in_* -filter "direction == input"]
set_input_delay {*}$pix -max 340 $pixel_in
set_input_delay {*}$pix -min 0 $pixel_in
set_output_delay {*}$pix -max 340 [get_ports in_ready]
set_output_delay {*}$pix -min 0 [get_ports in_ready]

# pixel output, east edge
set pixel_out [get_ports out_* -filter "direction == output"]
set_input_delay {*}$pix -max 420 [get_ports out_ready]
set_input_delay {*}$pix -min 0 [get_ports out_ready]
set_output_delay {*}$pix -max 420 $pixel_out
set_output_delay {*}$pix -min 0 $pixel_out

# register ring, north edge
set_input_delay {*}$ring -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# test, south edge: chain 15 carries the ring-clock flops, the others the pixel-clock flops
set pixel_scan_in {}
set pixel_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend pixel_scan_in [get_ports "scan_in\[$chain\]"]
  lappend pixel_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$pix -max 336.7 [concat $pixel_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$pix -min 0 [concat $pixel_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -max 4000 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$ring -min 0 -add_delay [get_ports {scan_en test_mode}]
set_output_delay {*}$pix -max 336.7 $pixel_scan_out
set_output_delay {*}$pix -min 0 $pixel_scan_out
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# RESETS
# The reset pins are asynchronous and reach only the first flop of their
# reset synchronizer. Each path is bounded so that the pin's edge is seen
# within a few cycles, and has no hold check, because the second flop
# resolves a pin that changes near the edge. The pixel reset gets two
# periods, because its port budget counts from the tree's mean latency and
# leaves too little of one; two cycles are far inside the 40-cycle minimum
# reset length. The input delay only starts the bounded path.
set_input_delay {*}$pix -max 336.7 [get_ports pix_rst_n]
set_input_delay {*}$pix -min 0 [get_ports pix_rst_n]
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
set_max_delay 1683.4 -ignore_clock_latency -from [get_ports pix_rst_n] -to [get_cells u_pix_reset.stage1*]
set_false_path -hold -from [get_ports pix_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells u_ring_reset.stage1*]
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# First flops of the synchronizers, by the clock that receives them. Those
# of the reset synchronizers take the reset pins.
foreach clock {pix_clk ring_clk} {
  set sync_first($clock) {}
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    if {[string match *.stage1* $name] && ![string match u_pix_reset.* $name] && ![string match u_ring_reset.* $name]} {
      lappend sync_first($clock) $cell
    }
  }
}

# pix_clk and ring_clk are asynchronous. Every path between them ends on the
# first flop of a two-flop synchronizer or on a staging register of the
# configuration and status handshakes. Each is bounded by one period of the
# receiving clock, so that the value settles before the synchronized qualifier
# that samples it, and has no hold check, because the qualifier arrives two
# receiving cycles later.
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks ring_clk] -to $sync_first(pix_clk)
set_false_path -hold -from [get_clocks ring_clk] -to $sync_first(pix_clk)
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pix_clk] -to $sync_first(ring_clk)
set_false_path -hold -from [get_clocks pix_clk] -to $sync_first(ring_clk)

# The held set of each handshake is stable from req until ack returns.
set_max_delay 841.7 -ignore_clock_latency -from [get_cells u_cfg_cdc.src_hold*] -to [get_cells u_cfg_cdc.dst_stage*]
set_false_path -hold -from [get_cells u_cfg_cdc.src_hold*] -to [get_cells u_cfg_cdc.dst_stage*]
set_max_delay 10000 -ignore_clock_latency -from [get_cells u_status_cdc.src_hold*] -to [get_cells u_status_cdc.dst_stage*]
set_false_path -hold -from [get_cells u_status_cdc.src_hold*] -to [get_cells u_status_cdc.dst_stage*]
