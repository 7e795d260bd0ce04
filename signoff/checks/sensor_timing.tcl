# The kit's Liberty has output timing groups that OpenSTA skips, and the two
# clocks have no common period because they are asynchronous.
suppress_message STA 1212
suppress_message STA 1010

# LIBERTY
foreach lib $::env(DNR_STA_LIBS) {
  read_liberty $lib
}

# DESIGN
read_db $::env(DNR_STA_ODB)
set block [ord::get_db_block]
set sensor [$block findInst $::env(DNR_STA_SENSOR)]
if {$sensor eq "NULL"} {
  error "no instance $::env(DNR_STA_SENSOR)"
}

set unmapped {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [llength [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]]
  if {$signals && [get_lib_cells -quiet */[$master getName]] eq ""} {
    lappend unmapped [$master getName]
  }
}
if {[llength $unmapped]} {
  error "no Liberty cell for [join [lrange $unmapped 0 4] {, }]"
}
puts "LIBRARY [get_full_name [get_lib_cells -of_objects [get_cells $::env(DNR_STA_SENSOR)]]]"

# PARASITICS
# The extracted SPEF uses | as its divider when a flat name holds a slash.
if {$::env(DNR_STA_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(DNR_STA_SPEF)] 1]
  read_spef $::env(DNR_STA_SPEF)
  sta::set_path_divider /
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/dnr_func.sdc
foreach extra $::env(DNR_STA_EXTRA_SDC) {
  read_sdc $extra
}
set_operating_conditions -analysis_type on_chip_variation

# SENSOR PATHS
# One line per pin and check: the worst path, or none when the pin is untimed.
proc report_pin {kind check pin options} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths {*}$options [get_pins $pin] -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts "PATH $kind $check $pin none"
    return
  }
  set worst [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0]
  set end [lindex $worst 1]
  puts "PATH $kind $check $pin [lindex $worst 0] [llength $ends]\
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
}

set name [$sensor getName]
for {set bit 0} {$bit < 16} {incr bit} {
  foreach check {setup hold} {
    report_pin ctrl $check "$name/ctrl\[$bit\]" -to
    report_pin reading $check "$name/reading\[$bit\]" -through
  }
}
puts "SESSION DONE"
