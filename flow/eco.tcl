set corners {slow fast}
set flavors {LVT SLVT}
source flow/platform.tcl
source flow/timing.tcl

read_db $build/detail_route.odb
prepare_design
set ::clock_tree_built 1
read_mode constraints/dnr_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

# EXTRACTED PARASITICS
# The same extraction serves both corners.
foreach corner $corners {
  read_spef -corner $corner $build/detail_route.spef
}

# Worst slack before the repair, in both modes at both corners.
set before_rows [mode_slacks]
write_slacks $build/reports/eco_before_slack.txt $before_rows
set setup_slack 1e30
set hold_slack 1e30
foreach row $before_rows {
  lassign $row mode corner setup hold
  set setup_slack [expr {min($setup_slack, $setup)}]
  set hold_slack [expr {min($hold_slack, $hold)}]
}
puts [format "eco: routed worst setup %.2f ps, hold %.2f ps over both modes" $setup_slack $hold_slack]

# REPAIR
# Only when the routed database misses. Every cell that is added, resized or
# moved loses the wires of its nets, which are routed again.
if {$setup_slack < 0 || $hold_slack < 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  repair_modes 0 5 5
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
