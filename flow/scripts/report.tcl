source $::env(FLOW_SCRIPTS)/load.tcl
load_design detail
source $::env(REPORT_RC_TCL)
estimate_parasitics -placement
set out $::env(REPORT_DIR)
file mkdir $out

# timing at the slow corner, derates and uncertainty from the constraints
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $out/setup_end.rpt
report_checks -path_delay min -group_path_count 1 -format end -digits 1 > $out/hold_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/hold_paths.rpt
report_tns -digits 1 > $out/tns.rpt
report_worst_slack -max -digits 1 > $out/worst_slack.rpt
report_worst_slack -min -digits 1 >> $out/worst_slack.rpt

# cells, for the class and threshold counts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $out/instances.tsv w]
puts $table "instance\tmaster\tclass\tarea_um2"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  puts $table "[$inst getName]\t[$master getName]\t[$master getType]\t$area"
}
close $table
set core [$block getCoreArea]
set stream [open $out/core.txt w]
puts $stream [format "core_area_um2 %.3f" [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]]
set die [$block getDieArea]
puts $stream [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $stream [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
close $stream
