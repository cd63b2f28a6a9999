read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

# names are printed without the escapes that DEF puts before brackets
proc fail {message} {
  set message [string map {\\ {}} $message]
  lappend ::failures $message
  puts "FAIL: $message"
}

proc note {message} {
  puts "check: $message"
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} { return -1 }
  $layer getRoutingLevel
}

# lists only the first few of a long run of failures
proc fail_each {items message} {
  set shown 0
  foreach item $items {
    if {$shown == 8} {
      fail "$message: [expr {[llength $items] - $shown}] more"
      break
    }
    fail "$message: $item"
    incr shown
  }
}

# targets of the specification
set target_ratio 4.0
# the derivative is sized by its outline, and its utilization follows from it
if {$::env(LEVEL) eq "vcr_compact"} {
  set target_die_area 20000.0
  set utilization_low 62.0
  set utilization_high 76.0
} elseif {$::env(LEVEL) in {vcr_fast vcr_lp}} {
  # the speed grade and the power-recovery level keep the core of release 1.0, and their utilization follows
  # from their cells
  set target_core_height 73.44
  set target_die_area 24190.0
  set utilization_low 48.0
  set utilization_high 64.0
} else {
  set target_utilization 52
  set utilization_low 48.0
  set utilization_high 60.0
}
set target_channel 12.0
set target_chain_limit 400
set target_chain_count 40
set target_chains_by_clock {clk 39 aclk 1}
set reset_ports {rst_n aresetn}
set top_signal_layer M7
set supply_pin_layer M9
set north_south_layer M5
set west_east_layer M4
set macro_orientations {R0 MY}
# six pair positions spread evenly between end clearances of one and a half channels and a macro,
# the map pairs on the even ones and the epoch pairs on the odd ones
set map_pair_slots {0 2 4}
set epoch_pair_slots {1 3 5}
set pair_centre_tolerance 0.02

# settings of the flow
if {$::env(ASPECT_RATIO) != $target_ratio} { fail "ASPECT_RATIO is $::env(ASPECT_RATIO), not $target_ratio" }
if {[info exists target_utilization] && $::env(CORE_UTILIZATION) != $target_utilization} {
  fail "CORE_UTILIZATION is $::env(CORE_UTILIZATION), not the $target_utilization% start"
}
if {[info exists target_core_height] && (![info exists ::env(CORE_HEIGHT)] || $::env(CORE_HEIGHT) != $target_core_height)} {
  fail "CORE_HEIGHT is [expr {[info exists ::env(CORE_HEIGHT)] ? $::env(CORE_HEIGHT) : {unset}}], not the $target_core_height um of release 1.0"
} elseif {![info exists target_core_height] && [info exists target_die_area] && (![info exists ::env(DIE_AREA_MAX)] || $::env(DIE_AREA_MAX) > $target_die_area)} {
  fail "DIE_AREA_MAX is [expr {[info exists ::env(DIE_AREA_MAX)] ? $::env(DIE_AREA_MAX) : {unset}}], not within $target_die_area um2"
}
if {$::env(MACRO_CHANNEL) < $target_channel} { fail "MACRO_CHANNEL is $::env(MACRO_CHANNEL) um, under $target_channel um" }
if {$::env(MACRO_HALO) <= 0} { fail "MACRO_HALO is $::env(MACRO_HALO) um" }
if {$::env(SCAN_CHAIN_LIMIT) > $target_chain_limit} {
  fail "SCAN_CHAIN_LIMIT is $::env(SCAN_CHAIN_LIMIT), over $target_chain_limit"
}
foreach setting {MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MIN_ROUTING_LAYER} {
  if {[layer_level $::env($setting)] < 1 || [layer_level $::env($setting)] > [layer_level $top_signal_layer]} {
    fail "$setting is $::env($setting), outside M1 to $top_signal_layer"
  }
}
if {$::env(PIN_LAYER_NORTH_SOUTH) ne $north_south_layer} {
  fail "PIN_LAYER_NORTH_SOUTH is $::env(PIN_LAYER_NORTH_SOUTH), not $north_south_layer"
}
if {$::env(PIN_LAYER_WEST_EAST) ne $west_east_layer} {
  fail "PIN_LAYER_WEST_EAST is $::env(PIN_LAYER_WEST_EAST), not $west_east_layer"
}

# die and core
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
note [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
if {[info exists target_core_height] && abs($core_height - $target_core_height) > 0.001} {
  fail [format "core is %.3f um tall, not %.2f um" $core_height $target_core_height]
}
if {[info exists target_die_area] && $die_width * $die_height > $target_die_area} {
  fail [format "die is %.1f um2, over %.1f um2" [expr {$die_width * $die_height}] $target_die_area]
}
if {abs($die_width / $die_height - $target_ratio) > 0.01 * $target_ratio} {
  fail [format "die is %.3f by %.3f um, a ratio of %.3f, not %.1f with the long edges north and south" \
    $die_width $die_height [expr {$die_width / $die_height}] $target_ratio]
}
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
if {[llength [lsort -unique $margins]] != 1} {
  fail "core margins west, south, east and north differ: [lmap margin $margins { um $margin }] um"
} elseif {[lindex $margins 0] != round($::env(CORE_MARGIN) * $dbu)} {
  fail "core margin is [um [lindex $margins 0]] um, not CORE_MARGIN $::env(CORE_MARGIN) um"
}

# utilization, macros counted
set cell_area 0.0
set macros {}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst }
  if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
}
fail_each $unplaced "instance is not placed"
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
note [format "utilization %.1f%% (%.0f um2 of cells and macros)" $utilization $cell_area]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  fail [format "utilization is %.1f%%, outside %.0f to %.0f%%" $utilization $utilization_low $utilization_high]
}

# macros
# the map macros stand on the north core edge and the epoch macros on the south one, in back-to-back
# pairs whose pins face a free channel on the outer side
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macro_boxes {}
set map_macros {}
set epoch_macros {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni $macro_orientations} { fail "macro $name has orientation $orientation, not R0 or MY" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[string match u_map_store.* $name]} {
    lappend map_macros $inst
    if {[$box yMax] != [$core yMax]} { fail "map macro $name is not flush with the north core edge" }
  } elseif {[string match u_epoch_store.* $name]} {
    lappend epoch_macros $inst
    if {[$box yMin] != [$core yMin]} { fail "epoch macro $name is not flush with the south core edge" }
  } else {
    fail "macro $name belongs to neither the map store nor the epoch store"
  }
  if {$orientation eq "MY"} {
    set pin_channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  } else {
    set pin_channel [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {[lindex $pin_channel 0] < [$core xMin] || [lindex $pin_channel 2] > [$core xMax]} {
    fail "macro $name has less than $::env(MACRO_CHANNEL) um of core before its pins"
  }
  dict set macro_boxes $name [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $pin_channel]
}
if {[llength $map_macros] != 6 || [llength $epoch_macros] != 6} {
  fail "found [llength $map_macros] map and [llength $epoch_macros] epoch macros, not six of each"
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grown {box by} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

dict for {name boxes} $macro_boxes {
  lassign $boxes box pin_channel
  dict for {other other_boxes} $macro_boxes {
    if {$name eq $other} continue
    set other_box [lindex $other_boxes 0]
    if {[overlap $pin_channel $other_box]} { fail "macro $other stands in the pin channel of $name" }
    # the back-to-back partner abuts on the side without pins
    if {[overlap [grown $box $halo] $other_box] && [lindex $box 1] == [lindex $other_box 1]
        && ([lindex $box 0] == [lindex $other_box 2] || [lindex $box 2] == [lindex $other_box 0])} continue
    if {[overlap [grown $box $halo] $other_box]} { fail "macro $other lies within the halo of $name" }
    if {[lindex $box 1] != [lindex $other_box 1] && [lindex $box 0] < [lindex $other_box 2] && [lindex $other_box 0] < [lindex $box 2]} {
      fail "macros $name and $other share a column"
    }
  }
}

# pairs are read west to east, each a west macro in R0 and an east one in MY
proc pair_centres {insts edge} {
  set centres {}
  set ordered [lsort -integer -index 1 [lmap inst $insts { list $inst [[$inst getBBox] xMin] }]]
  foreach {west east} $ordered {
    lassign $west west_inst
    lassign $east east_inst
    if {$east_inst eq "" || [$west_inst getOrient] ne "R0" || [$east_inst getOrient] ne "MY"
        || [[$west_inst getBBox] xMax] != [[$east_inst getBBox] xMin]} {
      fail "the $edge macros do not stand in back-to-back pairs with R0 to the west and MY to the east"
      return {}
    }
    lappend centres [[$west_inst getBBox] xMax]
  }
  return $centres
}

set macro_width_dbu [expr {[llength $map_macros] ? [[[lindex $map_macros 0] getMaster] getWidth] : 0}]
set end_clearance [expr {1.5 * $target_channel * $dbu + $macro_width_dbu}]
set pair_step [expr {([$core dx] - 2 * $end_clearance) / 5.0}]
foreach {edge insts slots} [list north $map_macros $map_pair_slots south $epoch_macros $epoch_pair_slots] {
  set centres [pair_centres $insts $edge]
  if {![llength $centres]} continue
  note "$edge pair centres at [lmap centre $centres { format %.2f [um [expr {$centre - [$core xMin]}]] }] um from the west core edge"
  foreach centre $centres slot $slots {
    if {$centre eq "" || $slot eq ""} continue
    set planned [expr {[$core xMin] + $end_clearance + $slot * $pair_step}]
    if {abs($centre - $planned) > $pair_centre_tolerance * [$core dx]} {
      fail [format "$edge pair centred at %.2f um, planned at %.2f um (position %d of six)" \
        [um [expr {$centre - [$core xMin]}]] [um [expr {$planned - [$core xMin]}]] $slot]
    }
  }
}

# taps and end caps, the only cells fixed before legal placement, outside the halos
set inside {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict for {name boxes} $macro_boxes {
    if {[overlap $cell [grown [lindex $boxes 0] $halo]]} { lappend inside "[$inst getName] by $name" }
  }
}
fail_each $inside "fixed cell inside a macro halo"

# pins
proc pin_side {bterm} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$::die yMax]} { lappend sides [list north $layer [$box xMin] [$box xMax]] }
      if {[$box yMin] == [$::die yMin]} { lappend sides [list south $layer [$box xMin] [$box xMax]] }
      if {[$box xMin] == [$::die xMin]} { lappend sides [list west $layer [$box yMin] [$box yMax]] }
      if {[$box xMax] == [$::die xMax]} { lappend sides [list east $layer [$box yMin] [$box yMax]] }
    }
  }
  return $sides
}

set pin_rules [list \
  {rn_* rs_*} north $north_south_layer \
  {br_* rob_* clk rst_n} south $north_south_layer \
  {s_axi_* aclk aresetn} west $west_east_layer \
  {scan_*} east $west_east_layer]
set pin_faults {}
set supply_faults {}
set pin_places {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend supply_faults "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr pin_count
  set expected ""
  foreach {patterns edge layer} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected [list $edge $layer]
        break
      }
    }
    if {$expected ne ""} break
  }
  set sides [pin_side $bterm]
  if {$expected eq ""} {
    lappend pin_faults "$name has no edge in the plan"
    continue
  }
  if {[llength $sides] != 1} {
    lappend pin_faults "$name is not on one die edge ([llength $sides] shapes on an edge)"
    continue
  }
  lassign [lindex $sides 0] edge layer low high
  if {$edge ne [lindex $expected 0] || $layer ne [lindex $expected 1]} {
    lappend pin_faults "$name is on the $edge edge on $layer, not the [lindex $expected 0] edge on [lindex $expected 1]"
    continue
  }
  dict set pin_places $name [expr {($low + $high) / 2}]
}
fail_each $pin_faults "pin"
fail_each $supply_faults "supply pin not on $supply_pin_layer"
note "$pin_count signal pins"

# rename pins in the middle third of the north edge
set outside {}
dict for {name along} $pin_places {
  if {[string match rn_* $name] && ($along < [$die xMin] + [$die dx] / 3 || $along > [$die xMin] + 2 * [$die dx] / 3)} {
    lappend outside $name
  }
}
fail_each $outside "rename pin outside the middle third of the north edge"

# restore bits in the channels of the map macros
set outside {}
dict for {name along} $pin_places {
  if {![string match rs_map* $name]} continue
  set found 0
  foreach inst $map_macros {
    lassign [lindex [dict get $macro_boxes [$inst getName]] 1] x0 y0 x1 y1
    if {$along >= $x0 && $along <= $x1} { set found 1 }
  }
  if {!$found} { lappend outside $name }
}
fail_each $outside "restore pin outside the channels of the map macros"

# branch, ROB, clock and reset pins in the middle of the south edge, between the epoch pairs on either side of it
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set west_limit [$die xMin]
set east_limit [$die xMax]
foreach inst $epoch_macros {
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} { set west_limit [expr {max($west_limit, [$box xMax])}] }
  if {[$box xMin] >= $middle} { set east_limit [expr {min($east_limit, [$box xMin])}] }
  if {[$box xMin] < $middle && [$box xMax] > $middle} { fail "epoch macro [$inst getName] stands in the middle of the south edge" }
}
set outside {}
dict for {name along} $pin_places {
  if {[string match br_* $name] || [string match rob_* $name] || $name in {clk rst_n}} {
    if {$along < $west_limit || $along > $east_limit} { lappend outside $name }
  }
}
fail_each $outside "south pin outside the middle of the south edge between the epoch pairs"

# signal layers
set high_wires {}
set top_level [layer_level $top_signal_layer]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_wires "[$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_wires "[$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
fail_each $high_wires "signal wire above $top_signal_layer"

# scan chains
# a chain is followed from its scan input through each flop's shift input to its output, across buffers and
# inverters that repair may have put on the way
set scan_enable [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} { fail "no port $::env(SCAN_ENABLE_PORT)" }

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { return 0 }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# shift inputs and scan outputs that a net reaches through repeaters
proc chain_loads {net} {
  set loads {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend loads [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match $::env(SCAN_FLOP)* [[$inst getMaster] getName]]} {
          lappend loads [list flop $inst]
        } elseif {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend next [$output getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  return $loads
}

# the input port that drives a net through repeaters and clock gates
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match ICG* [$master getName]]} {
    lappend clock_gates $inst
  } elseif {[string match $::env(SCAN_FLOP)* [$master getName]]} {
    dict set flops [$inst getName] 0
  } else {
    fail "flop [$inst getName] is [$master getName], not a scan flop"
  }
}

set chain_count 0
set chains_by_clock {}
set chain_faults {}
set on_chain 0
set chain_sizes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> index]} continue
  incr chain_count
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set last ""
  set end ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $index breaks after [expr {$last eq "" ? $name : [$last getName]}] with [llength $loads] shift loads"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      set end $load
      break
    }
    set flop_name [$load getName]
    if {![dict exists $flops $flop_name]} {
      lappend chain_faults "chain $index reaches $flop_name, which is not a scan flop"
      break
    }
    if {[dict get $flops $flop_name]} {
      lappend chain_faults "chain $index meets $flop_name a second time"
      break
    }
    dict set flops $flop_name 1
    incr length
    dict set clocks [driving_port [[$load findITerm CLK] getNet]] 1
    set last $load
    set net [[$load findITerm QN] getNet]
  }
  incr on_chain $length
  lappend chain_sizes $length
  if {$end ne "" && $end ne "scan_out\[$index\]"} { lappend chain_faults "chain $index ends at $end" }
  if {$length > $target_chain_limit || $length > $::env(SCAN_CHAIN_LIMIT)} {
    lappend chain_faults "chain $index holds $length flops, over [expr {min($target_chain_limit, $::env(SCAN_CHAIN_LIMIT))}]"
  }
  if {[dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] eq ""} {
    lappend chain_faults "chain $index mixes or loses clocks: [lmap clock [dict keys $clocks] { expr {$clock eq {} ? {none} : $clock} }]"
  }
  if {[dict size $clocks] == 1} { dict incr chains_by_clock [lindex [dict keys $clocks] 0] }
  # the last flop of a chain must not be the first stage of a reset synchronizer
  if {$last ne ""} {
    set source [driving_port [[$last findITerm D] getNet]]
    if {$source in $reset_ports} { lappend chain_faults "chain $index ends on [$last getName], which samples $source" }
  }
}
fail_each $chain_faults "scan"
if {$chain_count != $target_chain_count} { fail "$chain_count scan inputs, not $target_chain_count" }
dict for {clock count} $target_chains_by_clock {
  set found [expr {[dict exists $chains_by_clock $clock] ? [dict get $chains_by_clock $clock] : 0}]
  if {$found != $count} { fail "$found chains on $clock, not $count" }
}
set off_chain [lmap {name seen} $flops { if {$seen} continue; set name }]
fail_each $off_chain "flop on no chain"
if {[llength $chain_sizes]} {
  note "$chain_count chains hold $on_chain of [dict size $flops] flops, [tcl::mathfunc::min {*}$chain_sizes] to [tcl::mathfunc::max {*}$chain_sizes] a chain"
}

# scan enable on every shift enable, and in the test enable of every clock gate
proc reaches_port {net port limit} {
  set frontier [list $net]
  set seen {}
  for {set depth 0} {$depth < $limit && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  return 0
}

set enable_faults {}
dict for {name seen} $flops {
  set net [[[$block findInst $name] findITerm SE] getNet]
  if {[driving_port $net] ne $::env(SCAN_ENABLE_PORT)} { lappend enable_faults "$name shift enable" }
}
foreach inst $clock_gates {
  if {![reaches_port [[$inst findITerm SE] getNet] $::env(SCAN_ENABLE_PORT) 64]} {
    lappend enable_faults "[$inst getName] test enable"
  }
}
fail_each $enable_faults "not driven by $::env(SCAN_ENABLE_PORT)"

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  flush stdout
  exit 1
}
puts "floorplan check: passed"
