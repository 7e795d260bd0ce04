set corners {slow fast}
set flavors {LVT SLVT}
source flow/platform.tcl
source flow/timing.tcl

read_db $build/stitch.odb
prepare_design
read_constraints constraints/dnr_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# the middle layers, so it is built and timed with M5's figures.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them far
# from their registers. The SRAM clock pins are taken off before the tree
# is built and hung on the nearest leaf of the register tree after it.
set srams {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend srams [list $inst [[$pin getNet] getName]]
  $pin disconnect
}

# TREE
# Leaf clusters are kept small, so that the clock pins see a sharp edge.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
  -repair_clock_nets

# Each SRAM gets a clock buffer of its own beside its clock pin, so that its
# 25 fF pin does not slow a leaf's edge. The buffer is driven from the net
# that clocks the SRAM's read-capture gate, which stands next to the macro
# on the register tree. Where no such gate is found, it is driven in
# parallel with the nearest leaf whose input leads back to the clock port
# through buffers alone.
proc ungated {net port} {
  global ungated_net
  set key [$net getName]
  if {[info exists ungated_net($key)]} {
    return $ungated_net($key)
  }
  set result 0
  foreach bterm [$net getBTerms] {
    set result [expr {[$bterm getName] eq $port}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set result [ungated [[$driver findITerm A] getNet] $port]
      }
    }
  }
  set ungated_net($key) $result
  return $result
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {[string match BUF* [[$leaf getMaster] getName]] && [ungated $net pix_clk]} {
    lappend leaves [list $leaf {*}[center [$inst getBBox]]]
  }
}
if {![llength $leaves]} {
  error "no ungated leaf of the pix_clk tree found"
}

set db [ord::get_db]
set sram_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set report_lines {}
set index 0
foreach entry $srams {
  lassign $entry inst old_net
  if {$old_net ne "pix_clk"} {
    error "[$inst getName] was clocked by $old_net, not pix_clk"
  }
  set pin [$inst findITerm clk]
  lassign [center [$pin getBBox]] pin_x pin_y
  set gate [$block findInst [string map {.u_macro .u_capture_gate.u_icg} [$inst getName]]]
  if {$gate ne "NULL"} {
    set source [[$gate findITerm CLK] getNet]
    set anchor [$gate getName]
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$gate eq "NULL"} {
    set source [[$best findITerm A] getNet]
    set anchor [$best getName]
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set west [expr {[$inst getOrient] eq "R0"}]
  set buffer_x [expr {$west ? $pin_x - 3 * $dbu : $pin_x + 2 * $dbu}]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend report_lines "[$inst getName] clocked beside $anchor"
  incr index
}
foreach line $report_lines {
  puts $line
}

# PORT BUDGETS AFTER THE TREE
# The constraints are read again with the tree built, so that the port
# budgets count from the registers' real mean clock arrival.
set ::clock_tree_built 1
read_mode constraints/dnr_func.sdc
estimate_parasitics -placement
detailed_placement

# TIMING REPAIR
# In both modes (flow/timing.tcl), with 10 ps of hold margin. At 20 ps the
# repair found 22,904 endpoints, inserted 20,411 hold buffers and left setup
# at -72.6 ps.
estimate_parasitics -placement
repair_modes 5 10 20

detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  write_db $build/cts_failed.odb
  error $message
}

global_connect
check_supplies
check_macros
check_constrained

# REPORTS
# The checkpoint is written first, so that a report can never cost the stage.
write_stage cts

estimate_parasitics -placement
stage_reports cts
report_clock_skew > $build/reports/cts_skew.txt
report_clock_latency >> $build/reports/cts_skew.txt
set report [open $build/reports/cts_sram_clocks.txt w]
foreach line $report_lines {
  puts $report $line
}
close $report
