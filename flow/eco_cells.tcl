# PINS, NETS AND CELLS OF THE ECO
# The procedures with which the ECO (flow/eco.tcl) reads the nets of a
# path, finds the driver of a slew violator and puts in a delay cell. The
# tool gives the string NULL, not an error, for an object that it does not
# have, the net of a port's pin among them, and get_name or get_full_name
# then stop the session (STA-2204). Each object is checked before it is
# named, and a pin that can't be repaired is returned with its reason, which
# the ECO lists as left. tests/eco/eco_cells.tcl gives these procedures a
# small design with each case.

# The output pin of the cell that drives the net of a pin or port over its
# slew limit, as {driver PIN} for a kit cell that the repair may resize,
# or {left REASON}. A port's pin has no net of its own in OpenSTA (get_nets
# gives NULL for it, and an error for the port), so the driver is found
# among the pins connected to it.
proc eco_slew_driver {pin} {
  if {[sta::object_type $pin] eq "Port"} {
    set pin [sta::get_port_pin $pin]
  }
  set driver ""
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set connected [$pins next]
    if {![$connected is_top_level_port] && [$connected is_driver]} {
      set driver $connected
    }
  }
  $pins finish
  if {$driver eq ""} {
    return [list left "no driving cell"]
  }
  set inst [$driver instance]
  if {$inst in {"" NULL}} {
    return [list left "[get_full_name $driver] has no instance"]
  }
  set inst_name [get_full_name $inst]
  set cell [$inst liberty_cell]
  if {$cell in {"" NULL}} {
    return [list left "$inst_name has no Liberty cell"]
  }
  set cell_name [get_name $cell]
  if {![regexp {_ASAP7_75t_[A-Z]+$} $cell_name]} {
    return [list left "$inst_name is a $cell_name, outside the kit's cells"]
  }
  return [list driver $driver]
}

# Puts an HB1 delay cell in front of one load pin, at the pin, and returns
# {added CELL} or {left REASON}. The resizer refuses a pin on a dont_touch
# net or cell (RSZ-3017) and one without a net (RSZ-3014), and returns NULL
# without an error when it is given no load pin.
proc eco_delay_cell {pin} {
  if {[llength $pin] != 1} {
    return [list left "[llength $pin] pins found"]
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm in {"" NULL}} {
    return [list left "not a pin of a placed cell"]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] - x y
  set failed [catch {insert_buffer -buffer_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0] \
    -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_hold} cell]
  if {$failed} {
    return [list left "no delay cell inserted ($cell)"]
  }
  if {$cell in {"" NULL}} {
    return [list left "no delay cell inserted (no cell returned)"]
  }
  return [list added $cell]
}

# The pins of a net of the database, by name, sorted; empty for a net that
# is gone.
proc net_pins {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return ""
  }
  return [lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# The nets of a path's data pins, from its endpoint back to the launching
# register's clock pin (a key of clock_pins), as a dict of each net's name
# to its pins (net_pins). A port's pin has no net of its own in OpenSTA:
# get_nets gives NULL for it, so it is passed over, and its net is counted
# at the cell pin beside it on the path.
proc eco_path_nets {path clock_pins} {
  set nets [dict create]
  foreach pin [$path pins] {
    if {[dict exists $clock_pins [get_full_name $pin]]} {
      break
    }
    if {[$pin is_top_level_port]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    set name [get_full_name $net]
    dict set nets $name [net_pins $name]
  }
  return $nets
}
