# markers in a report of the router's checker
proc count_drc {report} {
  if {![file exists $report]} { fail "the router wrote no report $report" }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# the timer takes the extracted wires through a SPEF file
proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
