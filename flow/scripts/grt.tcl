source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
load_clocked_design cts
set out $::env(BUILD)/grt
file mkdir $out

# a route that ends with overflow stops the stage
set_global_routing_layer_adjustment $::env(GRT_LOWER_LAYERS) $::env(GRT_LOWER_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(GRT_UPPER_LAYERS) $::env(GRT_UPPER_ADJUSTMENT)
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the routed estimates, then the touched nets are routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

check_legal
hold_scan_enable
check_constraints
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
save_design grt
