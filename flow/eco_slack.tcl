set corners {slow fast}
set flavors {LVT SLVT}
source flow/platform.tcl
source flow/slvt_flops.tcl
source flow/timing.tcl
source flow/eco_checks.tcl

read_db $build/eco.odb
prepare_design
set ::clock_tree_built 1
read_mode constraints/dnr_func.sdc

# SLACK AFTER
# From the wires of the ECO and of its fix pass, extracted afresh. The
# database is not written again, since extraction drops the router's
# patches.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}
set rows [mode_slacks eco]
write_slacks $build/reports/eco_after_slack.txt $rows
set setup_slack [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
set hold_slack [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
puts [format "eco: after the ECO worst setup %.2f ps, hold %.2f ps over both modes" $setup_slack $hold_slack]

# SLEW AND CONTACT WITH THE POWER GRID AFTER
# Pins over their slew limit on the ECO's extraction are listed, and sign-off
# judges them. A net that touches the power grid stops the flow.
set slew_rows [slew_violators]
set channel [open $build/reports/eco_slew_after.txt w]
foreach row $slew_rows {
  puts $channel [format "%s %.1f ps (at most %.1f)" [lindex $row 0] [lindex $row 2] [lindex $row 1]]
}
close $channel
puts "eco: after the ECO [llength $slew_rows] pins over their slew limit (reports/eco_slew_after.txt)"
set contacts [power_contact_nets $build/eco.odb $build/reports/eco_power_contacts_after.txt]
if {[llength $contacts]} {
  error "eco: [llength $contacts] nets touch the power grid after the ECO (reports/eco_power_contacts_after.txt)"
}
