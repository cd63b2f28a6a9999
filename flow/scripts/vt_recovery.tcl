source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/routed.tcl
set start [clock seconds]

set source "$::env(BUILD)/eco/$::env(DESIGN).odb"
if {[info exists ::env(VT_RECOVERY_SOURCE)]} { set source $::env(VT_RECOVERY_SOURCE) }
set out "$::env(BUILD)/vt_recovery"
if {[info exists ::env(VT_RECOVERY_TARGET_DIR)]} { set out $::env(VT_RECOVERY_TARGET_DIR) }
file mkdir $out

# loaded as load_clocked_design does, from a database that may lie outside the build folder
set ::clock_tree_built 1
read_db $source
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_layers

# the twins of each cell share its layout, so these wires stand after every swap
read_routed_parasitics $out/$::env(DESIGN).spef

# The port delays count from the clock arrivals that the timer sees when the constraints are read, so they
# are read on the extracted wires, as the final timing reads them. Read before extraction, they give the
# ports a few ps more slack than the final reports do.
with_output_to_variable ::sdc_messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $::sdc_messages

# standard cells by threshold voltage, tie cells included
proc vt_counts {} {
  set counts [dict create cells 0 R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { fail "$name has no threshold voltage in its name" }
    dict incr counts cells
    dict incr counts $vt
  }
  return $counts
}

# leakage in mW of all cells, and of the standard cells alone, from the power report
proc leakage {scene} {
  with_output_to_variable report { report_power -scene $scene -digits 4 }
  puts "power at the $scene corner"
  puts -nonewline $report
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $report -> total] || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $report -> macros]} {
    fail "no leakage found in the power report of the $scene corner"
  }
  list [expr {1e3 * $total}] [expr {1e3 * ($total - $macros)}]
}

# The cells are checked in the functional mode, with scan_en held at 0 as the constraints set it, because
# the timer adds the delay of inputs that switch together only then, several ps on a gate. With scan_en
# free, as the flow times it from the clock tree on, the paths into the scan inputs count too, so the worst
# slacks are taken in both.
proc worst_slacks {} {
  set slacks [dict create setup_slow [sta::worst_slack -max -scene slow] hold_fast [sta::worst_slack -min -scene fast] \
    hold_slow [sta::worst_slack -min -scene slow] setup_fast [sta::worst_slack -max -scene fast]]
  free_scan_enable
  dict set slacks setup_slow_scan_free [sta::worst_slack -max -scene slow]
  dict set slacks hold_fast_scan_free [sta::worst_slack -min -scene fast]
  hold_scan_enable
  return $slacks
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

proc report_state {label} {
  set counts [vt_counts]
  set rows [list cells [dict get $counts cells] slvt_cells [dict get $counts SL] \
    slvt_pct [format %.2f [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]] \
    lvt_cells [dict get $counts L] rvt_cells [dict get $counts R]]
  lassign [leakage slow] total cells
  lappend rows leakage_slow_mw [format %.4f $total] cell_leakage_slow_mw [format %.4f $cells]
  set slacks [worst_slacks]
  dict for {name slack} $slacks {
    lappend rows ${name}_ps [format %.1f $slack]
  }
  lappend rows limit_violations [limit_violations]
  foreach {name value} $rows {
    puts "vt_recovery: $label $name $value"
    lappend ::summary "${name}_$label $value"
  }
  return $slacks
}

# A typical corner would change the register clock pins that the port constraints take as reference, so the
# timing would no longer be that of the final reports. Leakage is therefore given at the slow corner alone.
set summary {}
puts "vt_recovery: leakage at the slow corner only, since a third corner would move the port constraints"
set before [report_state before]
set violations_before [limit_violations]

proc vt_of {inst} {
  regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> vt
  return $vt
}

proc swap {inst vt} {
  set name [regsub {_(R|L|SL)$} [[$inst getMaster] getName] _$vt]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || ![$inst swapMaster $master]} { fail "[$inst getName] cannot take $name" }
}

# worst slack of the paths through a cell, over every corner
proc cell_slacks {inst} {
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL"} { fail "the timer has no instance [$inst getName]" }
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects $sta_inst] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  list $setup $hold
}

# SLVT cells with both twins; clock tree cells keep their threshold, because their delay sets the
# clock arrivals that the tree and the macro clock gates were balanced for
set db [ord::get_db]
set clock_nets {}
foreach net [sta::find_all_clk_nets] { dict set clock_nets [get_full_name $net] 1 }
set candidates {}
set skipped [dict create clock_tree 0 dont_touch 0 no_twin 0]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match FILLER* $name] || ![string match *_ASAP7_75t_SL $name]} continue
  if {[$inst isDoNotTouch]} {
    dict incr skipped dont_touch
    continue
  }
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} { set drives_clock 1 }
  }
  if {$drives_clock} {
    dict incr skipped clock_tree
    continue
  }
  if {[$db findMaster [regsub {_SL$} $name _R]] eq "NULL" || [$db findMaster [regsub {_SL$} $name _L]] eq "NULL"} {
    dict incr skipped no_twin
    continue
  }
  lappend candidates [list $inst [lindex [cell_slacks $inst] 0]]
}
set candidates [lmap entry [lsort -real -decreasing -index 1 $candidates] { lindex $entry 0 }]
puts "vt_recovery: [llength $candidates] SLVT cells to try, left out: $skipped"

set setup_margin $::env(VT_RECOVERY_SETUP_MARGIN)
set hold_margin $::env(VT_RECOVERY_HOLD_MARGIN)
set checked [list setup_slow $setup_margin hold_fast $hold_margin setup_slow_scan_free $setup_margin hold_fast_scan_free $hold_margin]

# every checked slack keeps its margin, or its value before where that was lower
proc keeps_slacks {} {
  if {[limit_violations] > $::violations_before} { return 0 }
  set slacks [worst_slacks]
  foreach {name margin} $::checked {
    if {[dict get $slacks $name] < min($margin, [dict get $::before $name])} { return 0 }
  }
  return 1
}

# Each cell is tried at RVT and then at LVT, and every swapped cell of the group that then misses a margin
# goes back to SLVT, until none does. A swap also loads the cell's drivers differently, which moves paths
# that do not pass through it, so a group that lowers the worst slack or adds limit violations goes back
# whole and is tried again in halves.
proc recover {cells} {
  foreach vt {R L} {
    foreach inst $cells {
      if {[vt_of $inst] eq "SL"} { swap $inst $vt }
    }
    while 1 {
      set missed {}
      foreach inst $cells {
        if {[vt_of $inst] eq "SL"} continue
        lassign [cell_slacks $inst] setup hold
        if {$setup < $::setup_margin || $hold < $::hold_margin} { lappend missed $inst }
      }
      if {![llength $missed]} break
      foreach inst $missed { swap $inst SL }
    }
  }
  if {[keeps_slacks]} return
  foreach inst $cells {
    if {[vt_of $inst] ne "SL"} { swap $inst SL }
  }
  incr ::groups_back
  if {[llength $cells] > 1} {
    set half [expr {[llength $cells] / 2}]
    recover [lrange $cells 0 [expr {$half - 1}]]
    recover [lrange $cells $half end]
  }
}

set groups_back 0
set group_size 250
for {set first 0} {$first < [llength $candidates]} {incr first $group_size} {
  recover [lrange $candidates $first [expr {$first + $group_size - 1}]]
}
set swapped [dict create R 0 L 0 SL 0]
foreach inst $candidates { dict incr swapped [vt_of $inst] }
puts "vt_recovery: [dict get $swapped R] cells to RVT, [dict get $swapped L] to LVT, [dict get $swapped SL] kept at SLVT,\
  $groups_back groups taken back whole"

# as for each group, and whatever the margins, no slack may end below zero where it started above
set after [report_state after]
foreach {name margin} $checked {
  set floor [expr {min(max($margin, 0.0), [dict get $before $name])}]
  if {[dict get $after $name] < $floor} {
    fail [format "worst %s slack is %.1f ps after the swaps, below %.1f ps" $name [dict get $after $name] $floor]
  }
}
if {[limit_violations] > $violations_before} {
  fail "slew, capacitance or fanout violations rose from $violations_before to [limit_violations]"
}

check_legal
check_supplies
check_constraints
write_db $out/$::env(DESIGN).odb

lappend summary "cells_to_rvt [dict get $swapped R]" "cells_to_lvt [dict get $swapped L]" "run_time_s [expr {[clock seconds] - $start}]"
set stream [open $out/summary.txt w]
puts $stream [join $summary \n]
close $stream
