source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/scan_chains.tcl
load_design scan

# a first placement orders the scan chains, then the timing-driven one follows from there
global_placement -density $::env(PLACE_DENSITY)
stitch_chains [llength [get_ports scan_in*]] $::env(SCAN_CHAIN_LIMIT)
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# the scan enable is held by case analysis in this mode, which some tools must be told to buffer
estimate_parasitics -placement
set hook $::env(TOOL_HOOKS)/repair_design.tcl
if {[file exists $hook]} {
  source $hook
} else {
  repair_design
}

check_constraints
check_supplies global
report_design_area
report_worst_slack -max
report_worst_slack -min
save_design place
