source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/routed.tcl
load_clocked_design $::env(FINAL_SOURCE)
hold_scan_enable
set out $::env(BUILD)/final
file mkdir $out

# the kit has one set of extraction rules, so every corner gets the same parasitics
read_routed_parasitics $out/$::env(DESIGN).spef
foreach corner $::env(CORNERS) {
  file copy -force $out/$::env(DESIGN).spef $out/$::env(DESIGN).$corner.spef
}

check_legal
check_supplies
check_constraints
save_design final

# taps and fillers have no logic and no timing view; written after the database, so that it is the newer
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $out/$::env(DESIGN).v
