set corners {slow fast}
set flavors {LVT SLVT}
source flow/platform.tcl

read_db $build/detail_route.odb
prepare_design
set ::clock_tree_built 1
read_constraints constraints/dnr_func.sdc
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The same extraction serves both corners.
foreach corner $corners {
  read_spef -corner $corner $build/detail_route.spef
}

proc slack_report {name} {
  global build corners
  set report [open $build/reports/$name.txt w]
  foreach corner $corners {
    puts $report [format "%-5s setup %8.2f ps  hold %8.2f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  close $report
}

set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
slack_report eco_before_func
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
read_constraints constraints/dnr_shift.sdc
slack_report eco_before_shift
set shift_hold_slack [sta::worst_slack -min]
read_constraints constraints/dnr_func.sdc
puts [format "eco: routed setup %.2f ps, hold %.2f ps, shift hold %.2f ps" $setup_slack $hold_slack $shift_hold_slack]

# REPAIR
# Only when the routed database misses. Every cell that is added, resized or
# moved loses the wires of its nets, which are routed again.
if {$setup_slack < 0 || $hold_slack < 0 || $shift_hold_slack < 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -setup -repair_tns 100
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
  read_constraints constraints/dnr_shift.sdc
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
  read_constraints constraints/dnr_func.sdc
  set_dont_use $hold_cells
  detailed_placement

  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed cells added, resized or moved, [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
  detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "unrouted nets are left after the ECO"
  }
}

global_connect
check_supplies
check_macros
check_constrained

write_stage eco
