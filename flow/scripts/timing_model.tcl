source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
if {[llength $::env(CORNERS)] != 1} { fail "a timing model is written with one corner loaded, not $::env(CORNERS)" }

set ::clock_tree_built 1
read_db $::env(BUILD)/final/$::env(DESIGN).odb
read_spef $::env(MODEL_SPEF)
with_output_to_variable ::sdc_messages { read_sdc $::env(MODEL_SDC) }
puts -nonewline $::sdc_messages
check_constraints

write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name $::env(DESIGN) $::env(MODEL_LIB)
