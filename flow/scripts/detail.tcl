source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
load_design place

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
optimize_mirroring

check_legal
check_supplies
check_constraints
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
save_design detail
