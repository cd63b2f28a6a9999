source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/routed.tcl
source $::env(FLOW_SCRIPTS)/clock_reports.tcl
load_clocked_design fill
set out $::env(BUILD)/eco
file mkdir $out
set block [ord::get_db_block]

# the cells and the pins of every net as routed
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

read_routed_parasitics $out/before.spef

# the placed estimate of the short macro clock nets is coarse, so the macro clock gates are sized again on
# the extracted wires
set swapped [size_macro_clock_gates 0]
puts "eco: $swapped macro clock gates resized"

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "eco: extracted setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

if {!$swapped && $setup_slack >= $::env(ECO_SETUP_MARGIN) && $hold_slack >= $::env(HOLD_SLACK_MARGIN)} {
  puts "eco: nothing to repair"
  file copy -force $::env(BUILD)/route/drc.rpt $out/drc.rpt
} else {
  remove_fillers
  global_route -start_incremental
  repair_design
  # A level may leave its paths from input to output ports to sign-off. Both ends of such a path count from the one
  # reference pin of the port budgets, whose late and early clock arrivals sign-off takes back as common path, and
  # this session does not, so it reads the path some 50 ps worse for setup and for hold and the repair, going by
  # the worst end, mends nothing else. The exception stays in this session: the constraints keep every such path.
  if {$::env(ECO_LEAVE_FEEDTHROUGHS)} {
    set_false_path -from [all_inputs] -to [all_outputs]
    puts "eco: paths from input to output ports left to sign-off in this repair"
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  # the hold buffers load their nets, which can leave a weak driver past its slew limit
  repair_design

  # only new and resized cells move, so that the routing of the rest stays
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }

  # nets whose pins changed, or whose cells changed or moved, lose their wires and are routed again
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set now [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne $now}]
    foreach iterm [$net getITerms] {
      if {$changed} break
      set inst [$iterm getInst]
      set before [dict get $cells [$inst getName]]
      set changed [expr {$before ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco: $touched nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $out/drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  read_routed_parasitics $out/after.spef
  puts [format "eco: extracted setup %.1f ps, hold %.1f ps after the repair" [sta::worst_slack -max] [sta::worst_slack -min]]
}

set violations [count_drc $out/drc.rpt]
puts "eco: $violations violations left by the router"
check_legal
check_supplies
hold_scan_enable
check_constraints
report_design_area
save_design eco
