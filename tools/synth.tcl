set_thread_count $::env(SYNTH_THREADS)

# libraries, macro view last so that the cells set the units
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES) {*}$::env(MACRO_SLOW_LIB_FILES)
read_lef {*}$::env(TECH_LEF) {*}$::env(SC_LEF_FILES) {*}$::env(MACRO_LEF_FILES)
source $::env(SET_RC_TCL)

# registers as written, so that sign-off and the equivalence check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $::env(DESIGN) {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# instantiated clock gates stay, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES_DIR)

report_results > $::env(SYNTH_REPORT_DIR)/results.rpt
report_cell_usage > $::env(SYNTH_REPORT_DIR)/cells.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORT_DIR)/paths.rpt
report_estimate -path_count 10 > $::env(SYNTH_REPORT_DIR)/estimate.rpt
write_netlist $::env(SYNTH_NETLIST)
