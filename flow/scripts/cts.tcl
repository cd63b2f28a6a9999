source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/clock_reports.tcl
source $::env(FLOW_SCRIPTS)/scan_chains.tcl
load_design detail
free_scan_enable

# clock trunks run on M5, so their wires are estimated there and not at the platform's average
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# each macro clock is set to lead the flops that feed the macro, which gives the macro inputs their hold
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::env(MACRO_MASTER)"] -filter "name =~ ?clk"]
if {[llength $macro_clocks] != 24} { fail "expected 24 macro clock pins, found [llength $macro_clocks]" }
set_clock_latency [expr {-$::env(CTS_MACRO_LEAD)}] $macro_clocks

set hook $::env(TOOL_HOOKS)/clock_tree.tcl
if {[file exists $hook]} {
  source $hook
} else {
  clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST)
}
set ::clock_tree_built 1
estimate_parasitics -placement

# the aclk tree is far smaller than the clk tree, so buffers at its root bring its insertion delay up to that of
# clk, and the crossings between the two need little hold repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm aclk] getBBox]
set location [list [expr {[$port_box xMax] / double($dbu) + 2.0}] [expr {[$port_box yMin] / double($dbu)}]]
set added 0
while {1} {
  set shortfall [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
  if {$shortfall < $::env(CTS_ACLK_TOLERANCE) || $added >= 40} break
  insert_buffer -net [get_nets -of_objects [get_ports aclk]] -buffer_cell $::env(CTS_DELAY_BUFFER) \
    -location $location -buffer_name aclk_delay -net_name aclk_delay
  incr added
  estimate_parasitics -placement
}
puts [format "cts: %d buffers ahead of the aclk tree, %.1f ps short of clk at the slow corner" $added $shortfall]

size_macro_clock_gates 1
estimate_parasitics -placement

restitch_chains $::env(SCAN_CHAIN_LIMIT)
detailed_placement
estimate_parasitics -placement

# the constraints again, now with port budgets from the mean arrival
with_output_to_variable ::sdc_messages { read_sdc $::env(SDC_FILE) }
free_scan_enable
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
report_worst_slack -max
report_worst_slack -min

# repair at both corners, setup binding at slow and hold at fast
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement

check_legal
check_supplies
hold_scan_enable
check_constraints
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_port_registers {slow fast} $::env(PORT_REGISTER_SKEW)
report_macro_clocks {slow fast}
save_design cts
