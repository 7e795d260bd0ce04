# Sign-off reads this file with the tree built; the flow reads it before.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CLOCKS
# Both clock ports shift at 100 MHz.
create_clock -name pix_clk -period 10000 [get_ports pix_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks {pix_clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {pix_clk ring_clk}]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift holds the scan enable on and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports in_ready]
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
# Every port has 40% of the shift period on its own clock.
source /opt/signoff/sdc.tcl
set pix [at_mean_arrival pix_clk]
set ring [at_mean_arrival ring_clk]

# pixel interfaces, with the pixel reset, which scan drives directly
set pixel_in [concat [get_ports in_* -filter "direction == input"] [get_ports {out_ready pix_rst_n}]]
set pixel_out [concat [get_ports in_ready] [get_ports out_* -filter "direction == output"]]
set_input_delay {*}$pix -max 4000 $pixel_in
set_input_delay {*}$pix -min 0 $pixel_in
set_output_delay {*}$pix -max 4000 $pixel_out
set_output_delay {*}$pix -min 0 $pixel_out

# register ring, with the ring reset
set ring_in [concat [get_ports ring_in_*] [get_ports ring_rst_n]]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# test: chain 15 carries the ring-clock flops, the others the pixel-clock flops
set pixel_scan_in {}
set pixel_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend pixel_scan_in [get_ports "scan_in\[$chain\]"]
  lappend pixel_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$pix -max 4000 [concat $pixel_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$pix -min 0 [concat $pixel_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -max 4000 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$ring -min 0 -add_delay [get_ports {scan_en test_mode}]
set_output_delay {*}$pix -max 4000 $pixel_scan_out
set_output_delay {*}$pix -min 0 $pixel_scan_out
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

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

# The clocks stay asynchronous in shift, since no chain mixes them. Paths
# between them end on a synchronizer's first flop or a handshake's staging
# register. Each is bounded by one shift period with no hold check, as in
# functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to $sync_first(pix_clk)
set_false_path -hold -from [get_clocks ring_clk] -to $sync_first(pix_clk)
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pix_clk] -to $sync_first(ring_clk)
set_false_path -hold -from [get_clocks pix_clk] -to $sync_first(ring_clk)

# The held set of each handshake is stable from req until ack returns.
set_max_delay 10000 -ignore_clock_latency -from [get_cells u_cfg_cdc.src_hold*] -to [get_cells u_cfg_cdc.dst_stage*]
set_false_path -hold -from [get_cells u_cfg_cdc.src_hold*] -to [get_cells u_cfg_cdc.dst_stage*]
set_max_delay 10000 -ignore_clock_latency -from [get_cells u_status_cdc.src_hold*] -to [get_cells u_status_cdc.dst_stage*]
set_false_path -hold -from [get_cells u_status_cdc.src_hold*] -to [get_cells u_status_cdc.dst_stage*]
