set corners {slow fast}
set flavors {LVT SLVT}
source flow/platform.tcl
source flow/slvt_flops.tcl
source flow/timing.tcl
source flow/eco_wires.tcl
source flow/eco_checks.tcl
source flow/eco_cells.tcl

# The first pass reads the routed database and its extraction. A second
# pass reads the first pass's database and the extraction of its wires
# (flow/flow.mk).
set source_db $build/detail_route.odb
set source_spef $build/detail_route.spef
if {[info exists ::env(DNR_ECO_DB)]} {
  set source_db $::env(DNR_ECO_DB)
  set source_spef $::env(DNR_ECO_SPEF)
}
puts "eco: from $source_db"
read_db $source_db
prepare_design
set ::clock_tree_built 1
read_mode constraints/dnr_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M2-M7

# MARGINS
# The repairs aim at this much slack in ps at SS (setup) and at FF (hold),
# because the nets they change are only estimated until the stage extracts
# them again. The hold margin keeps 6 ps for a flat chip timing above the
# gap between this estimate and sign-off's extraction (the specification
# derives it). A trial may raise either margin through the environment, to
# force changes on a database that needs none.
set setup_margin 5.0
if {[info exists ::env(DNR_ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(DNR_ECO_SETUP_MARGIN)
}
set hold_margin 8.5
if {[info exists ::env(DNR_ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(DNR_ECO_HOLD_MARGIN)
}
puts [format "eco: margins setup %.1f ps, hold %.1f ps" $setup_margin $hold_margin]

# EXTRACTED PARASITICS
# The same extraction serves both corners.
foreach corner $corners {
  read_spef -corner $corner $source_spef
}

# Worst slack of a list of rows, as {setup hold}.
proc worst_of {rows} {
  set setup 1e30
  set hold 1e30
  foreach row $rows {
    lassign $row mode corner row_setup row_hold
    set setup [expr {min($setup, $row_setup)}]
    set hold [expr {min($hold, $row_hold)}]
  }
  return [list $setup $hold]
}

# CONTACT WITH THE POWER GRID
# Nets of the source database whose routing touches a shape of the power
# grid are routed again below (flow/eco_checks.tcl).
set contact_nets [power_contact_nets $source_db $build/reports/eco_power_contacts.txt]
puts "eco: [llength $contact_nets] nets touch the power grid"

# SLEW BY EXTRACTION
# Drivers of pins over their slew limit are resized below
# (flow/eco_checks.tcl).
set slew_rows [slew_violators]
puts "eco: [llength $slew_rows] pins over their slew limit by extraction"

# Worst slack before the ECO, in both modes at both corners.
set before_rows [mode_slacks]
write_slacks $build/reports/eco_before_slack.txt $before_rows
lassign [worst_of $before_rows] setup_slack hold_slack
puts [format "eco: routed worst setup %.2f ps, hold %.2f ps over both modes" $setup_slack $hold_slack]

# SETUP BY THRESHOLD VOLTAGE
# The first step changes no wire. A cell and its SLVT twin share footprint
# and pins, so a swap leaves every wire, and the extracted parasitics, as
# they are. Each round swaps, for every endpoint below the setup margin in
# functional mode at the slow corner, the LVT logic cells of its data path
# and the registers that launch and capture it. Clock-tree cells, clock
# gates and the hold buffers, whose delay other paths' hold needs, stay.
# The rounds end when no endpoint is below the margin or a round finds
# nothing left to swap.
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set cells [get_lib_cells -quiet */$twin]
  if {[llength $cells] == 0} {
    return ""
  }
  return [lindex $cells 0]
}

# The cells that a path's swaps may take, from its endpoint back: the
# capturing register, the logic cells that drive the data, and the
# launching register. A path's pins run from its endpoint to its start; the
# data path ends, going back, at the launching register's clock pin, and
# the pins after it belong to the clock tree.
proc path_cells {end} {
  set cells {}
  set endpoint [get_full_name [get_property $end endpoint]]
  foreach pin [[$end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [$inst liberty_cell] eq "NULL"} {
      continue
    }
    set name [get_full_name $inst]
    if {[dict exists $::clock_pins [get_full_name $pin]]} {
      lappend cells $inst
      break
    }
    if {[get_full_name $pin] eq $endpoint && [dict exists $::clock_insts $name]} {
      lappend cells $inst
    }
    if {![$pin is_driver] || [string match hold* $name] || [dict exists $::clock_insts $name]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

set clock_pins [dict create]
set clock_insts [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
  dict set clock_insts [get_full_name [$pin instance]] 1
}
set swaps {}
set report [open $build/reports/eco_swaps.txt w]
for {set round 1} {$round <= 10} {incr round} {
  # A path found here is read at once: OpenSTA frees it at the next search.
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  set chosen [dict create]
  foreach end $ends {
    foreach inst [path_cells $end] {
      set twin [slvt_twin [get_name [$inst liberty_cell]]]
      if {$twin ne ""} {
        dict set chosen [get_full_name $inst] [list $inst $twin]
      }
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {name swap} $chosen {
    lassign $swap inst twin
    puts $report "$round $name [get_name [$inst liberty_cell]] [get_name $twin]"
    replace_cell $inst $twin
    lappend swaps $name
  }
  puts [format "eco: round %d, %d endpoints below the margin, %d cells swapped to SLVT, worst now %.2f ps" \
    $round [llength $ends] [dict size $chosen] [sta::worst_slack -corner slow -max]]
}
close $report

set swapped_rows [mode_slacks]
write_slacks $build/reports/eco_swapped_slack.txt $swapped_rows
lassign [worst_of $swapped_rows] setup_slack hold_slack
puts [format "eco: %d cells swapped; worst setup %.2f ps, hold %.2f ps over both modes" \
  [llength $swaps] $setup_slack $hold_slack]

# REPAIR WITH NEW WIRES
# Needed where setup at SS in functional mode, or hold in either mode, is
# still below its margin after the swaps.
set repair 0
foreach row $swapped_rows {
  lassign $row mode corner row_setup row_hold
  if {($mode eq "func" && $corner eq "slow" && $row_setup < $setup_margin) || $row_hold < $hold_margin} {
    set repair 1
  }
}

file delete $build/reports/eco_changes.txt
if {$repair || [llength $slew_rows] || [llength $contact_nets]} {
  set changes [open $build/reports/eco_changes.txt w]

  # Masters, places and nets of every instance before the repairs.
  set before [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }

  # SLEW REPAIR
  # The driver of each net with a pin over its slew limit takes the smallest
  # equivalent cell of its threshold voltage whose slew at every pin of the
  # net, on the same extracted wires, is at most 80% of the limit (the
  # largest one where none is). The wire stays; the resized cell is placed
  # again and its nets routed again below, and the hold repair after this
  # sees the new cell. In a trial on run 17's routed database, scan_out[15]'s
  # BUFx2 read 352.8 ps, a BUFx3 233.7 ps and a BUFx4 172.3 ps.
  set slew_report [open $build/reports/eco_slew.txt w]
  set slew_done [dict create]
  set slew_resized 0
  set slew_left 0
  foreach row $slew_rows {
    lassign $row pin_name limit slew
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      error "eco: slew violator $pin_name not found"
    }
    # A driver that is not a kit cell is left (flow/eco_cells.tcl).
    lassign [eco_slew_driver $pin] kind found
    if {$kind eq "left"} {
      puts $slew_report [format "left %s %.1f ps (at most %.1f): %s" $pin_name $slew $limit $found]
      incr slew_left
      continue
    }
    set inst [$found instance]
    set inst_name [get_full_name $inst]
    if {[dict exists $slew_done $inst_name]} {
      continue
    }
    dict set slew_done $inst_name 1
    set cell [$inst liberty_cell]
    set cell_name [get_name $cell]
    regexp {(_ASAP7_75t_[A-Z]+)$} $cell_name -> flavor
    set net [get_nets -of_objects $found]
    set sizes [dict create]
    foreach candidate [get_lib_cells *$flavor] {
      set candidate_name [get_name $candidate]
      if {$candidate_name ne $cell_name && ![dict exists $sizes $candidate_name]
          && [sta::equiv_cells $cell $candidate] && [get_property $candidate area] > [get_property $cell area]} {
        dict set sizes $candidate_name [list [get_property $candidate area] $candidate]
      }
    }
    set net_pins [get_pins -of_objects $net]
    set chosen ""
    set chosen_slew ""
    foreach item [lsort -real -index 0 [dict values $sizes]] {
      lassign $item area candidate
      replace_cell $inst $candidate
      set chosen $candidate
      set chosen_slew [net_slew $net_pins]
      if {$chosen_slew <= 0.8 * $limit} {
        break
      }
    }
    if {$chosen eq ""} {
      puts $slew_report [format "left %s %.1f ps (at most %.1f): %s has no larger equivalent" $pin_name $slew $limit $cell_name]
      incr slew_left
    } elseif {$chosen_slew > $limit} {
      puts $slew_report [format "left %s %.1f ps (at most %.1f): the largest equivalent, %s, gives %.1f ps" \
        $pin_name $slew $limit [get_name $chosen] $chosen_slew]
      incr slew_left
    } else {
      puts $slew_report [format "resized %s %s %s, %s %.1f ps to %.1f ps (at most %.1f)" \
        $inst_name $cell_name [get_name $chosen] $pin_name $slew $chosen_slew $limit]
      incr slew_resized
    }
  }
  close $slew_report
  puts "eco: $slew_resized drivers resized for slew, $slew_left pins left over their limit (reports/eco_slew.txt)"

  # HOLD ENDPOINTS BY EXTRACTION
  # Each endpoint below the hold margin at FF, in each mode, with its slack
  # and the pins of every net of its data path. The repair judges a net
  # that it changes from that net's global route. Where its hold repair
  # tries a buffer and takes it back (the slew at the driver rose by more
  # than a fifth, or setup fell below its margin), the net is rebuilt with
  # the same pins but is then judged from that estimate, which can be kinder
  # than its extraction: in run 16 (commit 5628d7c) co_flush to
  # u_average.line_read read +5.87 ps by extraction and +8.54 ps after such a
  # try, and no pass changed it. The nets come from flow/eco_cells.tcl.
  set hold_ends {}
  foreach mode {func shift} {
    read_mode constraints/dnr_$mode.sdc
    foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
      set nets [eco_path_nets [$end path] $clock_pins]
      lappend hold_ends [list $mode [get_full_name [get_property $end endpoint]] [get_property $end slack] $nets]
    }
  }
  read_mode constraints/dnr_func.sdc
  puts "eco: [llength $hold_ends] endpoints below the hold margin by extraction over both modes"

  # GLOBAL ROUTES
  # On a routed database repair_timing estimates the nets that it changes
  # from global routes, so every net is routed globally first, with the
  # settings of global routing. Nets that it leaves alone keep their
  # extracted parasitics.
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 100 -congestion_report_file $build/reports/eco_congestion.rpt

  # REPAIR
  # Setup at SS in functional mode, then hold in both modes (flow/timing.tcl).
  repair_modes $setup_margin $hold_margin 5

  # HOLD DELAY CELLS
  # An endpoint whose data-path nets all kept their pins through the repair
  # keeps its extracted slack, whatever the repair's estimate now says. Each
  # such endpoint below the margin gets an HB1 delay cell in front of its
  # pin (about 10 ps at FF), kept only if setup at that pin, in the mode that
  # found it, stays above the setup margin.
  set hold_report [open $build/reports/eco_hold_cells.txt w]
  set hold_added 0
  set hold_left 0
  set done [dict create]
  foreach item $hold_ends {
    lassign $item mode endpoint slack nets
    if {[dict exists $done $endpoint]} {
      continue
    }
    set kept 1
    dict for {name pins} $nets {
      if {[net_pins $name] ne $pins} {
        set kept 0
        break
      }
    }
    if {!$kept} {
      continue
    }
    dict set done $endpoint 1
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      puts $hold_report [format "left %s %s %.2f ps: a port" $mode $endpoint $slack]
      incr hold_left
      continue
    }
    read_mode constraints/dnr_$mode.sdc
    # A pin that the resizer refuses is left (flow/eco_cells.tcl).
    lassign [eco_delay_cell $pin] kind found
    if {$kind eq "left"} {
      puts $hold_report [format "left %s %s %.2f ps: %s" $mode $endpoint $slack $found]
      incr hold_left
      continue
    }
    set cell $found
    set setup [get_property $pin slack_max]
    if {$setup < $setup_margin} {
      remove_buffers $cell
      puts $hold_report [format "left %s %s %.2f ps: setup %.2f ps with a delay cell" $mode $endpoint $slack $setup]
      incr hold_left
    } else {
      puts $hold_report [format "added %s %s %s %.2f ps, setup %.2f ps" [get_full_name $cell] $mode $endpoint $slack $setup]
      incr hold_added
    }
  }
  close $hold_report
  read_mode constraints/dnr_func.sdc
  puts "eco: $hold_added delay cells added in front of endpoints that kept their extracted paths below the hold margin, $hold_left left (reports/eco_hold_cells.txt)"

  # LEGALIZATION
  # Cells that kept their master are locked, so that only new and resized
  # cells move.
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build/reports/eco_congestion_repair.rpt

  # CHANGES
  # Every net of a cell that was added, resized or moved is routed again,
  # as is every net that a removed cell left. A cell that only changed nets
  # (a load behind a new hold buffer) keeps the wires of the pins that kept
  # their nets.
  set counts [dict create added 0 resized 0 moved 0 reconnected 0 removed 0]
  set reroute [dict create]
  set placed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    set old_nets {}
    if {![dict exists $before $name]} {
      set change "added $name $master"
    } else {
      lassign [dict get $before $name] old_master old_location old_orient old_nets
      lassign $old_location old_x old_y
      lassign [$inst getLocation] x y
      if {$old_master ne $master} {
        set change "resized $name $old_master $master"
      } elseif {$x != $old_x || $y != $old_y || $old_orient ne [$inst getOrient]} {
        set change [format "moved %s %.3f %.3f um" $name [expr {double($x - $old_x) / $dbu}] [expr {double($y - $old_y) / $dbu}]]
      } elseif {$old_nets ne $nets} {
        set change "reconnected $name"
      } else {
        continue
      }
    }
    puts $changes $change
    set kind [lindex $change 0]
    dict incr counts $kind
    if {$kind eq "reconnected"} {
      set names {}
      foreach old $old_nets new $nets {
        if {$old ne $new} {
          lappend names $old $new
        }
      }
    } else {
      lappend placed_insts $inst
      set names [concat $nets $old_nets]
    }
    foreach net_name $names {
      set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set reroute $net_name 1
      }
    }
  }
  dict for {name record} $before {
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    puts $changes "removed $name [lindex $record 0]"
    dict incr counts removed
    foreach net_name [lindex $record 3] {
      set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set reroute $net_name 1
      }
    }
  }
  foreach name $contact_nets {
    dict set reroute $name 1
    puts $changes "contact $name"
  }
  puts "eco: repairs [join [lmap {kind count} $counts {list $count $kind}] {, }]"

  # Cells and their layers, in 2 um bins, for the nets that pass them.
  set bin [expr {2 * $dbu}]
  set reach [expr {$dbu / 20}]
  set cell_boxes [dict create]
  foreach inst $placed_insts {
    set layers {M1}
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend cell_boxes $bx,$by [list [lsort -unique $layers] $x0 $y0 $x1 $y1]
      }
    }
  }

  dict for {name -} $reroute {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # ROUTE THE CHANGED NETS
  # Every other net is held as special wiring while the changed nets are
  # routed, and gets its own wire back afterwards. On the database as it
  # is, the router's first three passes take up every tile (over 35 GB),
  # and stop with DRT-1231 where a wire of an untouched net ends on a tile
  # line over one of its M2 pins (SE, SI and D of SDFH) with the pin's
  # access points on the other side. A held net that passes a changed cell
  # on a layer of that cell is routed again. The guides and preferred
  # access points of held nets would stop the router (DRT-0218, and a crash
  # while it writes access points), so the guides are kept aside and the
  # access points cleared.
  set held {}
  set passing 0
  set unrouted 0
  set start [clock seconds]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $reroute [$net getName]]} {
      continue
    }
    # A net that the repairs took apart and rebuilt has lost its wire.
    set wire [$net getWire]
    if {$wire eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      dict set reroute [$net getName] 1
      puts $changes "unrouted [$net getName]"
      incr unrouted
      continue
    }
    set shapes [wire_shapes $net]
    set passes 0
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        set layer [[$via getBottomLayer] getName]
        set boxes [$via getBoxes]
        set sx0 [expr {$x + [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]
        set sy0 [expr {$y + [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
        set sx1 [expr {$x + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]}]
        set sy1 [expr {$y + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]}]
      } else {
        lassign $shape - layer sx0 sy0 sx1 sy1
        set layer [$layer getName]
      }
      if {$layer ni {M1 M2}} {
        continue
      }
      for {set bx [expr {$sx0 / $bin}]} {$bx <= $sx1 / $bin} {incr bx} {
        for {set by [expr {$sy0 / $bin}]} {$by <= $sy1 / $bin} {incr by} {
          if {![dict exists $cell_boxes $bx,$by]} {
            continue
          }
          foreach cell [dict get $cell_boxes $bx,$by] {
            lassign $cell layers cx0 cy0 cx1 cy1
            if {$layer in $layers && $sx0 <= $cx1 && $sx1 >= $cx0 && $sy0 <= $cy1 && $sy1 >= $cy0} {
              set passes 1
            }
          }
        }
      }
      if {$passes} {
        break
      }
    }
    if {$passes} {
      odb::dbWire_destroy $wire
      dict set reroute [$net getName] 1
      puts $changes "passing [$net getName]"
      incr passing
      continue
    }
    lappend held [hold_net $net $shapes]
  }
  puts "eco: [dict size $reroute] nets to route again, $passing of them passing a changed cell and $unrouted without a wire; [llength $held] nets held in [expr {[clock seconds] - $start}] s"

  # The open check must find every net to route open while it has no wire.
  set missed 0
  dict for {name -} $reroute {
    set net [$block findNet $name]
    if {[llength [open_pins $net]] == 0 && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr missed
    }
  }
  if {$missed} {
    error "eco: the open check passed $missed nets that have no wire"
  }

  set start [clock seconds]
  # The router stops after ten iterations: in run 16 (commit 5628d7c) its
  # iterations from the tenth to the sixtieth took 508 s of 943 and ended
  # with five markers against the held wiring where the tenth had two, and
  # the fix pass repaired them.
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1 -droute_end_iter 10
  set markers [detailed_route_num_drvs]
  set route_seconds [expr {[clock seconds] - $start}]

  set start [clock seconds]
  release_nets $held
  puts "eco: held nets given back their wires in [expr {[clock seconds] - $start}] s"

  # ROUTING CHECKS
  set opens 0
  dict for {name -} $reroute {
    set net [$block findNet $name]
    set open [open_pins $net]
    if {[llength $open]} {
      incr opens
      puts $changes "open $name [join $open { }]"
      puts "eco: $name does not reach [join $open {, }]"
    } else {
      puts $changes "rerouted $name"
    }
  }
  close $changes
  puts "eco: routing took $route_seconds s, $markers markers, $opens open nets of [dict size $reroute]"

  # Markers that the router leaves are repaired by the fix pass, which
  # routes their nets again with the nets near them as ordinary nets. At an
  # 8.5 ps hold margin the route of 1,140 nets on a copy of run 14's routed
  # database left three M2 shorts against held wires, and one round of the
  # fix pass cleared them.
  if {$opens > 0 || ![design_is_routed -verbose]} {
    write_db $build/eco_failed.odb
    error "eco: detailed routing left $opens open nets (reports/eco_drc.rpt has $markers markers)"
  }
  if {$markers > 0} {
    puts "eco: $markers markers left to the fix pass (reports/eco_drc.rpt)"
  }
  check_antennas -report_file $build/reports/eco_antennas.txt
}

global_connect
check_supplies
check_macros
check_constrained

write_stage eco
