# Port paths under a hold margin, for run 21's record (runs/21-rebuild.rst).
# Lists, in both modes at FF, every hold endpoint below the margin whose
# path starts at an input port or ends at an output port, with the count of
# all endpoints below it, how many of them the ECO's own query lists, and
# the worst hold slack from any input port and
# to any output port. These are the paths whose port pin stopped the ECO of
# commit 98d20b4 with STA-2204.
#
#   DNR_BUILD=DIR PROBE_DB=DB [PROBE_SPEF=SPEF] PROBE_MARGIN=PS \
#     openroad -no_init -no_splash -threads 4 -exit runs/21-port-paths.tcl
#
# Without PROBE_SPEF the database is extracted here, as flow/eco_slack.tcl
# does. DIR needs the build's lib folder; reports/exceptions_cleared.sdc is
# written there.
set corners {slow fast}
set flavors {LVT SLVT}
source flow/platform.tcl
source flow/slvt_flops.tcl
source flow/timing.tcl

set margin $::env(PROBE_MARGIN)
read_db $::env(PROBE_DB)
prepare_design
set ::clock_tree_built 1
read_mode constraints/dnr_func.sdc
if {[info exists ::env(PROBE_SPEF)]} {
  set spef $::env(PROBE_SPEF)
} else {
  set spef $build/probe.spef
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
puts "probe: $::env(PROBE_DB) with $spef, hold margin $margin ps"

proc is_port {object} {
  switch [sta::object_type $object] {
    Port {return 1}
    Pin {return [$object is_top_level_port]}
  }
  error "probe: object of type [sta::object_type $object]"
}

foreach mode {func shift} {
  read_mode constraints/dnr_$mode.sdc
  set count 0
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    incr count
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    if {[is_port $start] || [is_port $stop]} {
      puts [format "probe: %s port path %s -> %s %.2f ps" $mode [get_full_name $start] \
        [get_full_name $stop] [get_property $end slack]]
    }
  }
  puts "probe: $mode $count endpoints below $margin ps"
  # The ECO's own query (flow/eco.tcl, HOLD ENDPOINTS BY EXTRACTION) takes
  # at most 10,000 paths a path group.
  set listed 0
  set ports 0
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    incr listed
    if {[is_port [get_property $end startpoint]] || [is_port [get_property $end endpoint]]} {
      incr ports
    }
  }
  puts "probe: $mode the ECO's query lists $listed endpoints below $margin ps, $ports of them on port paths"
  foreach {what option objects} [list from -from [all_inputs] to -to [all_outputs]] {
    set worst [lindex [find_timing_paths -path_delay min -scenes fast $option $objects \
      -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
      error "probe: $mode no hold path $what a port"
    }
    puts [format "probe: %s worst %s a port %.2f ps (%s -> %s)" $mode $what \
      [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
  }
}
