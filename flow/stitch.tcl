set flavors {LVT SLVT}
source flow/platform.tcl

read_db $build/place.odb
prepare_design

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's clock is found by walking its clock net back through buffers and
# clock gates to a clock port.
proc clock_port {net} {
  global clock_of
  if {[info exists clock_of($net)]} {
    return $clock_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set port [clock_port [[$driver findITerm $input] getNet]]
    }
  }
  set clock_of($net) $port
  return $port
}

set flops(pix_clk) {}
set flops(ring_clk) {}
set falling {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists flops($clock)]} {
    error "[$inst getName] is clocked from '$clock', not a clock port"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {[string match SDFL* $master] ? "fall" : "rise"}]
  lappend flops($clock) [list $inst $x $y $edge]
}
puts "stitch: [llength $flops(pix_clk)] pix_clk flops, [llength $flops(ring_clk)] ring_clk flops"

# CHAIN ORDER
# Chains 0 to 14 take the pixel-clock flops in 15 strips of equal count from
# west to east. Each chain runs north through the west half of its strip and
# back south through the east half, so both of its ends lie at the south edge
# where the scan ports are.
set pixel_chains 15
set pixel [lsort -integer -index 1 $flops(pix_clk)]
set count [llength $pixel]
for {set chain 0} {$chain < $pixel_chains} {incr chain} {
  set first [expr {$chain * $count / $pixel_chains}]
  set last [expr {($chain + 1) * $count / $pixel_chains - 1}]
  set strip [lrange $pixel $first $last]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order($chain) [concat $north $south]
}

# Chain 15 takes the ring-clock flops, the falling-edge sensor flops first,
# each group in a serpentine by rows of 10 um.
proc serpentine {cells} {
  global dbu
  set rows {}
  foreach cell $cells {
    dict lappend rows [expr {[lindex $cell 2] / (10 * $dbu)}] $cell
  }
  set result {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    set result [concat $result $sorted]
    set forward [expr {!$forward}]
  }
  return $result
}
set ring_fall {}
set ring_rise {}
foreach cell $flops(ring_clk) {
  if {[lindex $cell 3] eq "fall"} {
    lappend ring_fall $cell
  } else {
    lappend ring_rise $cell
  }
}
set order(15) [concat [serpentine $ring_fall] [serpentine $ring_rise]]

# No chain may end on a synchronizer's first stage, whose output must feed
# only the second stage in functional mode. The last flop must also have a
# synchronous reset (Yosys names such cells $_SDFF*), so that scan_out is
# known after a reset in functional mode. A last flop that fails either
# rule trades places with the nearest flop before it that meets both.
proc ends_chain {inst} {
  set name [$inst getName]
  return [expr {![string match *stage1* $name] && [string match {*$_SDFF*} $name]}]
}
for {set chain 0} {$chain < 16} {incr chain} {
  set cells $order($chain)
  set end [expr {[llength $cells] - 1}]
  set swap $end
  while {![ends_chain [lindex $cells $swap 0]]} {
    incr swap -1
  }
  if {$swap != $end} {
    set cells [lreplace $cells $swap $swap [lindex $cells $end]]
    set cells [lreplace $cells $end $end [lindex $order($chain) $swap]]
    set order($chain) $cells
  }
}

# SCAN PORTS
# The 32 scan pins move along the south edge to the ends of their chains,
# onto free M5 tracks outside the macros that stand on that edge.
set core [$block getCoreArea]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] <= [$core yMin]} {
    lappend keep_out [list [expr {[[$inst getBBox] xMin] - $dbu}] [expr {[[$inst getBBox] xMax] + $dbu}]]
  }
}
set track_pitch [expr {round(0.096 * $dbu)}]
set used {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == 0} {
        dict set used [expr {[$box xMin] / $track_pitch}] 1
      }
    }
  }
}

proc move_pin {bterm x} {
  global block used track_pitch keep_out core
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  dict unset used [expr {[$box xMin] / $track_pitch}]
  set track [expr {$x / $track_pitch}]
  for {set step 0} {$step < 10000} {incr step} {
    set candidate [expr {$track + ($step % 2 ? 1 : -1) * (($step + 1) / 2)}]
    set pin_x [expr {$candidate * $track_pitch}]
    set free [expr {$pin_x > [$core xMin] && $pin_x < [$core xMax]}]
    foreach range $keep_out {
      if {$pin_x >= [lindex $range 0] && $pin_x <= [lindex $range 1]} {
        set free 0
      }
    }
    foreach near {-1 0 1} {
      if {[dict exists $used [expr {$candidate + $near}]]} {
        set free 0
      }
    }
    if {$free} {
      break
    }
  }
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $pin_x 0 [expr {$pin_x + $width}] $height
  $bpin setPlacementStatus PLACED
  dict set used $candidate 1
  return [expr {$pin_x + $width / 2}]
}

# STITCHING
# SI of each flop takes QN of the flop before it, so each stage inverts.
# Each chain starts and ends on a port buffer placed next to its pin. The
# buffers that held scan_out low are removed with their tie cells.
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0} {
        odb::dbInst_destroy $driver
      }
    } elseif {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {[llength [$input getITerms]] == 1} {
        remove_driver $input
        odb::dbNet_destroy $input
      }
    } else {
      error "scan output net [$net getName] is driven by [$driver getName] ($master)"
    }
  }
}

proc port_buffer {name x} {
  global block db core dbu
  set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
  $inst setLocation $x [expr {[$core yMin] + round(0.5 * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set chain_table [open $build/reports/scan_chains.tsv w]
puts $chain_table "chain\tposition\tinstance\tclock\tedge"
set summary {}
for {set chain 0} {$chain < 16} {incr chain} {
  set cells $order($chain)
  set clock [expr {$chain == 15 ? "ring_clk" : "pix_clk"}]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $chain"
  }
  set in_x [move_pin $scan_in [lindex $cells 0 1]]
  set out_x [move_pin $scan_out [lindex $cells end 1]]

  set in_port [$scan_in getNet]
  if {$in_port eq "NULL"} {
    set in_port [odb::dbNet_create $block scan_in_port_$chain]
    $scan_in connect $in_port
  }
  set in_buffer [port_buffer scan_in_buffer_$chain $in_x]
  [$in_buffer findITerm A] connect $in_port
  set link [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm Y] connect $link

  set length 0
  set position 0
  set previous ""
  foreach cell $cells {
    lassign $cell inst x y edge
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $link
    set qn [$inst findITerm QN]
    set link [$qn getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block scan_link_[$inst getName]]
      $qn connect $link
    }
    if {$previous ne ""} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    puts $chain_table "$chain\t$position\t[$inst getName]\t$clock\t$edge"
    incr position
  }

  set out_port [$scan_out getNet]
  remove_driver $out_port
  set out_buffer [port_buffer scan_out_buffer_$chain $out_x]
  [$out_buffer findITerm A] connect $link
  [$out_buffer findITerm Y] connect $out_port

  lappend summary [format "chain %2d %-8s %5d flops, %7.1f um between flops, pins at %.2f and %.2f um" \
    $chain $clock [llength $cells] [expr {double($length) / $dbu}] \
    [expr {double($in_x) / $dbu}] [expr {double($out_x) / $dbu}]]
}
close $chain_table

# Buffers of the scan enable tree that fed only SI pins are removed.
set removed 1
set idle 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      incr idle
    }
  }
}
puts "stitch: $idle idle buffers removed"

# Every SI must now come from a port buffer or from a flop of its chain.
set loose 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set driver ""
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  if {![string match SDF* $driver] && ![string match BUF* $driver]} {
    incr loose
  }
}
if {$loose} {
  error "$loose scan flops are left out of the chains"
}

# LEGALIZATION
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_macros
read_constraints constraints/dnr_func.sdc
check_constrained

set report [open $build/reports/stitch.txt w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report

write_stage stitch
