source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/clock_reports.tcl
set ::clock_tree_built 1
read_db $::env(BUILD)/final/$::env(DESIGN).odb
read_spef $::env(TIMING_SPEF)
with_output_to_variable ::sdc_messages { read_sdc $::env(TIMING_SDC) }
set out $::env(TIMING_DIR)
file mkdir $out

# slack by corner, derates and uncertainty from the mode's constraints
set summary [open $out/slack.txt w]
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/hold_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 1 > $out/setup_end_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 1 > $out/hold_end_$corner.rpt
  puts $summary [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $::env(TIMING_LABEL) $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $summary

# clock tree
with_output_to_variable text {
  foreach corner $::env(CORNERS) {
    puts "corner $corner"
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
}
set stream [open $out/clocks.rpt w]
puts -nonewline $stream $text
close $stream
if {$::env(TIMING_CLOCKS)} {
  set stream [open $out/port_registers.rpt w]
  report_port_registers $::env(CORNERS) $::env(PORT_REGISTER_SKEW) $stream
  close $stream
  set stream [open $out/macro_clocks.rpt w]
  report_macro_clocks $::env(CORNERS) $stream
  close $stream
}
