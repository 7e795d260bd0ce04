# CHECKS OF THE ECO
# Read by the ECO (flow/eco.tcl) on its source database and by its last
# step (flow/eco_slack.tcl) on the result.

# CONTACT WITH THE POWER GRID
# Signal and clock nets whose routing touches a shape of the power grid. In
# run 17 (commit a12e4fd) detailed routing left one such short, a patch on
# net12651 against a VSS via on M4, without a marker. The names of the nets
# that touch, from flow/power_contacts.py run on the database at db_path
# (the one loaded), with its report at report_path.
proc power_contact_nets {db_path report_path} {
  exec openroad -python -no_splash -exit flow/power_contacts.py $db_path $report_path >@ stdout 2>@ stderr
  set block [ord::get_db_block]
  set nets {}
  set channel [open $report_path]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^contact (\S+) } $line -> name] || [$block findNet $name] eq "NULL"} {
      close $channel
      error "power_contact_nets: unparsed line in $report_path: $line"
    }
    lappend nets $name
  }
  close $channel
  return $nets
}

# SLEW BY EXTRACTION
# Pins over their slew limit at any corner, as {pin limit slew} in ps, from
# the extracted wires. The repairs before routing judged slew from
# estimates: in run 17 the output buffer of scan_out[15], a BUFx2 234 um
# from its port, read 352.8 ps at SS against 320.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend rows [list $pin $limit $slew]
    }
  }
  if {[sta::max_slew_violation_count] > 0 && [llength $rows] == 0} {
    error "slew_violators: [sta::max_slew_violation_count] slew violations, none read from the report"
  }
  return $rows
}

# The worst slew over the pins of a net, in ps.
proc net_slew {pins} {
  return [tcl::mathfunc::max 0 {*}[lmap p $pins {get_property $p slew_max}]]
}
