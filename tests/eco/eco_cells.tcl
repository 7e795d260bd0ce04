# TEST OF THE ECO'S PROCEDURES
# Gives eco_path_nets, eco_slew_driver and eco_delay_cell (flow/eco_cells.tcl,
# or the file that DNR_ECO_CELLS names) a small placed design with each case
# that the ECO must read or list as left rather than stop on: hold paths
# that start and end at a port, a slew pin at a port, a net driven by a
# port, a driver without a Liberty cell, a driver that is not a kit cell, a
# dont_touch load, no load pin and an open load pin. Each result must match
# its expected kind and value. The test ends with exit code 1 on any
# mismatch, and where a procedure stops with an error.
set platform $::env(PLATFORM_DIR)
set procs flow/eco_cells.tcl
if {[info exists ::env(DNR_ECO_CELLS)]} {
  set procs $::env(DNR_ECO_CELLS)
}
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef views/thermal_sensor.lef
# The SIMPLE group, which holds NAND2x1, is not read.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
read_liberty views/thermal_sensor_tt.lib
read_verilog tests/eco/eco_cells.v
link_design eco_cells
create_clock -name pix_clk -period 841.7 [get_ports clk]
set_input_delay -clock pix_clk 0 [get_ports in0]
set_output_delay -clock pix_clk 0 [get_ports out5]

initialize_floorplan -die_area {0 0 60 40} -core_area {2 2 58 38} -site asap7sc7p5t
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column 0
foreach name {u_drv u_ld0 u_ld1 u_ff u_ld5 u_nolib u_ld2 u_ld3 u_ld4} {
  set inst [$block findInst $name]
  $inst setLocation [expr {int((3.0 + 3.0 * $column) * $dbu)}] [expr {int(2.7 * $dbu)}]
  $inst setPlacementStatus PLACED
  incr column
}
set sensor [$block findInst u_sensor]
$sensor setLocation [expr {30 * $dbu}] [expr {10 * $dbu}]
$sensor setPlacementStatus FIRM
set_dont_touch [get_cells u_ld1]

source $procs

set failures 0
set cases 0
# One case: the command, its expected kind and a pattern for its reason or
# for the name of what it returned.
proc expect {label command kind pattern} {
  global failures cases
  incr cases
  if {[catch {uplevel #0 $command} result]} {
    puts "eco_cells: FAIL $label: stopped with an error: $result"
    incr failures
    return
  }
  lassign $result got value
  if {$got in {driver added}} {
    set value [get_full_name $value]
  }
  if {$got ne $kind || ![string match $pattern $value]} {
    puts "eco_cells: FAIL $label: got {$got $value}, expected {$kind $pattern}"
    incr failures
  } else {
    puts "eco_cells: pass $label: $got $value"
  }
}

# HOLD PATHS
# The path into u_ff starts at in0, and the one to out5 ends at a port.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
proc path_nets {endpoint} {
  set end [find_timing_paths -path_delay min -to $endpoint]
  return [list nets [lsort [dict keys [eco_path_nets [$end path] $::clock_pins]]]]
}
expect "path nets, from a port" {path_nets [get_pins u_ff/D]} nets "in0 n1"
expect "path nets, to a port" {path_nets [get_ports out5]} nets "out5 q"

# SLEW DRIVERS
expect "slew, kit driver" {eco_slew_driver [get_pins u_ld0/A]} driver u_drv/Y
expect "slew, output port" {eco_slew_driver [get_ports out5]} driver u_ld5/Y
expect "slew, net driven by a port" {eco_slew_driver [get_pins u_drv/A]} left "no driving cell"
expect "slew, driver without Liberty" {eco_slew_driver [get_pins u_ld2/A]} left "u_nolib has no Liberty cell"
expect "slew, sensor driver" {eco_slew_driver [get_pins u_ld3/A]} left "u_sensor is a thermal_sensor, outside the kit's cells"

# DELAY CELLS
expect "delay cell, free load" {eco_delay_cell [get_pins u_ld0/A]} added eco_hold*
expect "delay cell, dont_touch load" {eco_delay_cell [get_pins u_ld1/A]} left "no delay cell inserted (RSZ-3017)"
expect "delay cell, no load pin" {eco_delay_cell [get_pins -quiet u_none/A]} left "0 pins found"
expect "delay cell, open load pin" {eco_delay_cell [get_pins u_ld4/A]} left "no delay cell inserted (RSZ-3014)"

# The free load now hangs on the delay cell's output.
incr cases
if {[get_full_name [get_nets -of_objects [get_pins u_ld0/A]]] eq "n1"} {
  puts "eco_cells: FAIL u_ld0/A is still on n1 after its delay cell"
  incr failures
}

puts "eco_cells: [expr {$cases - $failures}] of $cases cases passed"
if {$failures} {
  exit 1
}
