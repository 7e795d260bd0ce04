set corners {slow fast}
set flavors {LVT SLVT}
source flow/platform.tcl
source flow/slvt_flops.tcl

read_db $build/eco.odb
prepare_design
set ::clock_tree_built 1
read_constraints constraints/dnr_func.sdc
set block [ord::get_db_block]

# FILL
# Plain fill cells close every row, of each flavour in use, since the
# placer matches a gap's implant. No decap is added here, because cells
# added after routing can break spacing to the wires. The decap stage's
# cells are locked, so the placer fills around them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

global_connect
check_supplies
check_macros
check_constrained

# OUTPUTS
# Written before any extraction, which would drop the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# CELL COUNT
set counts [dict create cells 0 taps 0 fill 0 decap 0 clock_buffers 0 hold_buffers 0 eco_delay_cells 0 slvt 0 spares 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  # Taps, fill and decap are counted apart, and not as SLVT cells.
  switch -glob $master {
    TAPCELL* {
      dict incr counts taps
      continue
    }
    FILLER* {
      dict incr counts fill
      continue
    }
    DECAP* {
      dict incr counts decap
      continue
    }
  }
  dict incr counts cells
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    dict incr counts clock_buffers
  }
  # Hold buffers of the repairs, and the delay cells that the ECO puts in
  # front of endpoints whose paths it left alone (also counted apart).
  if {[string match hold* [$inst getName]] || [string match eco_hold* [$inst getName]]} {
    dict incr counts hold_buffers
  }
  if {[string match eco_hold* [$inst getName]]} {
    dict incr counts eco_delay_cells
  }
  if {[string match spare_* [$inst getName]]} {
    dict incr counts spares
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts slvt
  }
}
set report [open $build/reports/final_cells.txt w]
dict for {kind count} $counts {
  puts $report [format "%-14s %7d" $kind $count]
}
close $report
puts "final: $counts"
