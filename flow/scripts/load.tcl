# from the clock tree on, each corner of CORNERS gets its own libraries
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    set kind [string toupper $corner]
    foreach lib [concat $::env(${kind}_LIB_FILES) $::env(MACRO_${kind}_LIB_FILES)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_SLOW_LIB_FILES)] {
    read_liberty $lib
  }
}

proc load_design {stage} {
  if {$stage eq "synth"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
      read_lef $lef
    }
    read_verilog $::env(SYNTH_NETLIST)
    link_design $::env(DESIGN)
  } else {
    read_db $::env(BUILD)/$stage/$::env(DESIGN).odb
  }
  with_output_to_variable ::sdc_messages { read_sdc $::env(SDC_FILE) }
  puts -nonewline $::sdc_messages
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  if {$stage ne "synth"} { set_layers }
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_design {stage} {
  file mkdir $::env(BUILD)/$stage
  write_db $::env(BUILD)/$stage/$::env(DESIGN).odb
}

# scan_en is held at 0 in the functional mode. From the clock tree on it is freed in the flow, so that the paths
# into the scan inputs get hold repair with the functional clocks, and so do its own paths, which the shift mode
# times. Their setup is left to the shift mode's budget.
proc free_scan_enable {} {
  set port [get_ports $::env(SCAN_ENABLE_PORT)]
  unset_case_analysis $port
  set_false_path -setup -from $port
}

# back to the functional mode, for the checks and reports
proc hold_scan_enable {} {
  set port [get_ports $::env(SCAN_ENABLE_PORT)]
  unset_path_exceptions -from $port
  set_case_analysis 0 $port
}

# port budgets count from the mean clock arrival once the tree is built
proc load_clocked_design {stage} {
  set ::clock_tree_built 1
  load_design $stage
  free_scan_enable
}
