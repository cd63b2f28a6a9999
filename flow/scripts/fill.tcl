source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
load_clocked_design route

# fillers have supply rails alone, so they go in after routing without meeting a wire
filler_placement $::env(FILL_CELLS)
global_connect

check_legal
check_supplies
save_design fill
