read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(GATED_REGISTERS_DEF)
set block [ord::get_db_block]

# the cell that clocks a pin, through the tree's buffers and inverters
proc clock_source {term} {
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "port" }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} { return [$driver getInst] }
    if {![regexp {^(BUF|INV|CKINV|CKBUF)} [$master getName]]} { return "" }
    set term ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} { set term $input }
    }
  }
}

set gated 0
set ungated 0
set unknown 0
array set by_unit {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} continue
  set clock [$inst findITerm CLK]
  set source [clock_source $clock]
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit]} { set unit vcr }
  if {$source eq ""} {
    incr unknown
  } elseif {$source eq "port"} {
    incr ungated
    incr by_unit([list $unit ungated])
  } else {
    incr gated
    incr by_unit([list $unit gated])
  }
}
if {$gated + $ungated == 0 || $unknown > 0} {
  puts "FAIL: $unknown registers clocked by no port or clock gate, $gated gated, $ungated ungated"
  exit 1
}

set report [open $::env(GATED_REGISTERS_REPORT) w]
puts $report "registers: [expr {$gated + $ungated}], $gated behind clock gates, $ungated clocked from the port"
foreach unit [lsort -unique [lmap key [array names by_unit] {lindex $key 0}]] {
  set in [expr {[info exists by_unit([list $unit gated])] ? $by_unit([list $unit gated]) : 0}]
  set out [expr {[info exists by_unit([list $unit ungated])] ? $by_unit([list $unit ungated]) : 0}]
  puts $report [format "  %-16s %6d gated %6d ungated" $unit $in $out]
}
close $report
puts "registers: $gated behind clock gates, $ungated clocked from the port"
