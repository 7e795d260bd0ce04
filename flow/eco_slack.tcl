set corners {slow fast}
set flavors {LVT SLVT}
source flow/platform.tcl
source flow/slvt_flops.tcl
source flow/timing.tcl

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
