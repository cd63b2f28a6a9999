source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/scan_chains.tcl
load_design scan

# a first placement orders the scan chains, then the timing-driven one follows from there
global_placement -density $::env(PLACE_DENSITY)
stitch_chains [llength [get_ports scan_in*]] $::env(SCAN_CHAIN_LIMIT)

# every port that switches gets its own buffer, so that the neighbour sees one cell and no logic
buffer_ports -inputs -outputs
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
