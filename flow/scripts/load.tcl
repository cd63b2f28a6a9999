foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_SLOW_LIB_FILES)] {
  read_liberty $lib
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
