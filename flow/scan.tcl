source flow/platform.tcl

read_db $build/floorplan.odb
prepare_design

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN SWAP
# Every flop becomes its scan twin of the same drive: DFFHQN to SDFH and the
# falling-edge DFFLQN to SDFL. The new cell keeps the flop's name and its D,
# CLK and QN nets.
set twins {DFFHQN SDFH DFFLQN SDFL}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFLQN)(x\d+)_ASAP7_75t_(\w+)$} $master_name -> kind drive flavor]} {
    continue
  }
  set twin [$db findMaster "[dict get $twins $kind]${drive}_ASAP7_75t_$flavor"]
  if {$twin eq "NULL"} {
    error "$master_name has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }

  # The chains are stitched after placement. Until then SE and SI both sit
  # on scan_en, which holds every flop in functional mode and gives SI a
  # constant in shift mode without adding tie cells.
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# No flop may be left without scan.
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "not a scan flop: [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain} {
  error "$plain flops have no scan"
}

global_connect
check_supplies
check_macros
read_constraints constraints/dnr_func.sdc
check_constrained

set report [open $build/reports/scan.txt w]
puts $report "scan flops: $swapped"
close $report

write_stage scan
