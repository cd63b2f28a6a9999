source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/routed.tcl

# the frozen routed database, with the updated wire RC that SET_RC_TCL names and the updated extraction rules
set eco_build $::env(BUILD)
set ::env(BUILD) $::env(FROZEN_BUILD)
load_clocked_design final
set ::env(BUILD) $eco_build
source $::env(BANNED_CELLS_TCL)
source $::env(REPLACEMENTS_TCL)
set_dont_use $kit_update_banned_cells
set out $::env(BUILD)/update
file mkdir $out
set block [ord::get_db_block]
set db [ord::get_db]

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "update: %s %s setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
}

read_routed_parasitics $out/frozen.spef
report_slack "frozen at the updated capacitance,"

# the cells and the pins of every net as routed
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

remove_fillers
global_route -start_incremental

# banned cells
set banned $kit_update_banned_cells
set swapped 0
set split 0
set splits {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} continue
  if {![dict exists $kit_update_replacements $master]} { fail "the kit has no replacement for [$inst getName] ($master)" }
  set plan [dict get $kit_update_replacements $master]
  set name [$inst getName]
  if {[dict get $plan kind] eq "swap"} {
    if {![$inst swapMaster [$db findMaster [dict get $plan master]]]} { fail "$name can't take [dict get $plan master]" }
    incr swapped
    continue
  }

  # two cells in place of one: the outer one keeps the name and the output net, the inner one feeds it
  set nets {}
  set slacks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} { fail "pin $pin of $name is unconnected" }
    dict set nets $pin [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      set output $pin
    } else {
      dict set slacks $pin [get_property [sta::db_to_sta_pin $iterm] slack_max]
    }
  }

  # the smallest split, unless its inner cell would delay an input with little slack; then the split whose inner
  # cell takes the inputs with the most
  set best ""
  foreach option [dict get $plan options] {
    set least [tcl::mathfunc::min {*}[lmap {pin old} [dict get $option inner_pins] { dict get $slacks $old }]]
    if {$best eq "" || $least > $best_slack} {
      set best $option
      set best_slack $least
    }
    if {$best_slack >= $::env(UPDATE_SPLIT_SLACK)} break
  }
  set plan $best
  dict incr splits "[dict get $plan inner] feeding [dict get $plan outer]"
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set outer [odb::dbInst_create $block [$db findMaster [dict get $plan outer]] $name]
  set inner [odb::dbInst_create $block [$db findMaster [dict get $plan inner]] ${name}_inner]
  set link [odb::dbNet_create $block ${name}_link]
  foreach {pin old} [dict get $plan inner_pins] { [$inner findITerm $pin] connect [dict get $nets $old] }
  foreach {pin old} [dict get $plan outer_pins] { [$outer findITerm $pin] connect [dict get $nets $old] }
  [$inner findITerm [dict get $plan inner_output]] connect $link
  [$outer findITerm [dict get $plan link]] connect $link
  if {[$outer findITerm $output] eq "NULL"} { fail "[dict get $plan outer] has no output $output" }
  [$outer findITerm $output] connect [dict get $nets $output]
  foreach part [list $outer $inner] {
    $part setOrient $orient
    $part setLocation {*}$location
    $part setPlacementStatus PLACED
  }
  incr split
}
puts "update: $swapped banned cells given an allowed master, $split split into two allowed cells"
dict for {kind count} $splits { puts "update: $count split as $kind" }
global_connect

# repair at the updated capacitance, setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $::env(UPDATE_SETUP_MARGIN)

# hold is repaired only where it falls short, because the repair also pads every narrow endpoint, which would add
# about a thousand buffers to a design that already meets hold
if {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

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
    set changed [expr {[dict get $cells [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "update: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 1
set violations [count_drc $out/drc.rpt]
puts "update: $violations violations left by the router"
if {$violations} { fail "the router left $violations violations" }

filler_placement $::env(FILL_CELLS)
global_connect
read_routed_parasitics $out/updated.spef
report_slack "after the update,"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} { fail "[$inst getName] is still a banned [[$inst getMaster] getName]" }
}
check_legal
check_supplies
hold_scan_enable
check_constraints
report_design_area
save_design update
