source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
load_design pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# each flop becomes the scan flop of its threshold voltage and shifts its own output until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx\d+_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} continue
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $::env(SCAN_FLOP)_$flavour] $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to $::env(SCAN_FLOP)"

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match $::env(SCAN_FLOP)_* $master] && ![string match ICG* $master]} {
    fail "flop [$inst getName] ($master) has no scan twin"
  }
}
check_constraints
check_supplies floorplan
save_design scan
