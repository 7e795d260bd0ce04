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
# is built and hung after it on the net that clocks their read-capture gate.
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

# CLOCK GATES ON THE REGISTER TREE
# The tree builder hangs the clock gates on a tree of their own, which
# parts from the register tree at the clock port. A path between a gated
# and a free flop then shares almost none of its clock path, and the 5%
# derates cost it about 35 ps of setup at the slow corner and 25 ps of hold
# at the fast one. The scan chains cross between the two 2,300 times. So
# each gate is moved onto the register tree, at the tree buffer near it
# whose arrival plus the gate's own branch comes closest to the free flops'
# mean arrival, and the gates' own tree is removed.
set_propagated_clock [all_clocks]

# Drivers between a net and the clock port, nearest first.
proc clock_drivers {net} {
  set drivers {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend drivers $driver
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $drivers
}

proc clock_port {drivers} {
  set top [lindex $drivers end]
  if {$top eq ""} {
    return ""
  }
  set input [expr {[string match ICG* [[$top getMaster] getName]] ? "CLK" : "A"}]
  foreach bterm [[[$top findITerm $input] getNet] getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Late clock arrival at the slow corner, in ps.
proc arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc mean_arrival {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [arrival $inst CLK]}]
  }
  return [expr {$sum / [llength $insts]}]
}

# The pixel clock's registers by the gate nearest above them, and the
# register tree, which is every buffer above a free register.
array unset gated
array unset register_tree
set free {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set drivers [clock_drivers [[$inst findITerm CLK] getNet]]
  if {[clock_port $drivers] ne "pix_clk"} {
    continue
  }
  set gate ""
  foreach driver $drivers {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate $driver
      break
    }
  }
  if {$gate ne ""} {
    lappend gated([$gate getName]) $inst
  } else {
    lappend free $inst
    foreach driver $drivers {
      set register_tree([$driver getName]) $driver
    }
  }
}

estimate_parasitics -placement
set free_arrival [mean_arrival $free]
set taps {}
foreach name [array names register_tree] {
  set driver $register_tree($name)
  lassign [$driver getLocation] x y
  lappend taps [list $driver [arrival $driver Y] $x $y]
}

# Each gate is driven by a BUFx4 beside its tap, whose 0.5 fF input hardly
# loads the tree. A BUFx12f there (2.3 fF) put 11 ps between sibling
# branches of the register tree. The buffer is taken to add 35 ps and its
# wire 0.3 ps/um, and the tap that brings the gate latest without passing
# the target wins. A gate that still arrives late counts that error
# against its next tap.
set tap_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set reach [expr {120 * $dbu}]
proc choose_tap {gate target error} {
  global taps reach dbu
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  foreach entry $taps {
    lassign $entry driver driver_arrival x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    set expected [expr {$driver_arrival + 35.0 + 0.3 * $distance / $dbu + $error}]
    if {$distance > $reach || $expected > $target} {
      continue
    }
    if {$best eq "" || $expected > [lindex $best 1]} {
      set best [list $driver $expected $x $y]
    }
  }
  return $best
}

set gate_lines {}
set old_nets {}
set index 0
foreach name [lsort [array names gated]] {
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set drivers [clock_drivers [$clock_pin getNet]]
  if {[llength $drivers] && [info exists register_tree([[lindex $drivers 0] getName])]} {
    continue
  }
  set branch [expr {[mean_arrival $gated($name)] - [arrival $gate CLK]}]
  set target [expr {$free_arrival - $branch}]
  set tap [choose_tap $gate $target 0.0]
  if {$tap eq ""} {
    lappend gate_lines "$name stays on its own tree, no register tree buffer within reach"
    continue
  }
  lassign $tap driver expected x y
  set buffer [odb::dbInst_create $block $tap_cell clkbuf_gate_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$driver findITerm Y] getNet]
  set net [odb::dbNet_create $block clknet_gate_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend old_nets [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  set moved($name) [list $buffer $target 0.0]
  incr index
}

# Buffers and dummy loads on nets that no longer clock anything.
set removed 0
while {[llength $old_nets]} {
  set parents {}
  foreach net $old_nets {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match clkload* [[$iterm getInst] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
        incr removed
      }
    }
    lappend parents [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  set old_nets $parents
}
lappend gate_lines "$removed cells of the gates' own tree removed"

# A gate whose flops arrive late moves to an earlier tap, and one that is
# early by more than half a BUFx6f (about 20 ps) gets as many of them as
# make up the difference ahead of its clock pin.
set step 20.0
set delay_cell [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
for {set pass 0} {$pass <= 5} {incr pass} {
  estimate_parasitics -placement
  set free_arrival [mean_arrival $free]
  set changed 0
  foreach name [lsort [array names moved]] {
    lassign $moved($name) buffer target error
    set gate [$block findInst $name]
    set offset [expr {[mean_arrival $gated($name)] - $free_arrival}]
    lappend gate_lines [format "pass %d %s: %d flops, %+.1f ps from the free flops" $pass $name [llength $gated($name)] $offset]
    if {$pass == 5} {
      continue
    } elseif {$offset > $step / 2} {
      set error [expr {$error + $offset}]
      set tap [choose_tap $gate $target $error]
      if {$tap ne ""} {
        lassign $tap driver expected x y
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [[$driver findITerm Y] getNet]
        $buffer setLocation $x $y
        set moved($name) [list $buffer $target $error]
        incr changed
      }
    } elseif {$offset < -$step / 2} {
      # Edited in the database, as the taps are: estimate_parasitics stops
      # with EST-0104 after insert_buffer has changed a clock net.
      set clock_pin [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      for {set count [expr {round(-$offset / $step)}]} {$count > 0} {incr count -1} {
        set delay [odb::dbInst_create $block $delay_cell clkbuf_gate_$index]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        [$delay findITerm A] connect [$clock_pin getNet]
        set net [odb::dbNet_create $block clknet_gate_$index]
        $net setSigType CLOCK
        [$delay findITerm Y] connect $net
        $clock_pin disconnect
        $clock_pin connect $net
        incr index
      }
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
foreach line $gate_lines {
  puts $line
}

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
set report [open $build/reports/cts_gates.txt w]
foreach line $gate_lines {
  puts $report $line
}
close $report
