# the pins are put on tracks at the die edge, which the placer reports for each pin
suppress_message PPL 70

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  lsort -dictionary $names
}

# spreads the pins evenly over the free stretches of one edge, on the layer's tracks
proc spread_pins {names edge layer_name stretches} {
  if {![llength $names]} return
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set pitch [expr {[$layer getPitch] / double($dbu)}]
  set total 0.0
  foreach stretch $stretches {
    set total [expr {$total + [lindex $stretch 1] - [lindex $stretch 0]}]
  }
  set step [expr {$total / [llength $names]}]
  if {$step < 2 * $pitch} {
    error "pins: [llength $names] pins do not fit $total um of the $edge edge"
  }
  set die [$block getDieArea]
  set first [lindex $tracks 0]
  set track_step [expr {[lindex $tracks 1] - $first}]
  set index 0
  set passed 0.0
  foreach stretch $stretches {
    lassign $stretch low high
    while {$index < [llength $names]} {
      set along [expr {$low + ($index + 0.5) * $step - $passed}]
      if {$along > $high} break
      set slot [expr {round(($along * $dbu - $first) / double($track_step))}]
      set slot [expr {max(0, min([llength $tracks] - 1, $slot))}]
      set along [expr {($first + $slot * $track_step) / double($dbu)}]
      switch $edge {
        north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
        south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
        west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
        east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      }
      place_pin -pin_name [lindex $names $index] -layer $layer_name -location $location -force_to_die_boundary
      incr index
    }
    set passed [expr {$passed + $high - $low}]
  }
  if {$index < [llength $names]} {
    error "pins: [expr {[llength $names] - $index}] pins left over on the $edge edge"
  }
}

# cuts the spans out of a stretch
proc free_stretches {low high spans} {
  set stretches [list [list $low $high]]
  foreach span $spans {
    lassign $span cut_low cut_high
    set kept {}
    foreach stretch $stretches {
      lassign $stretch a b
      if {$cut_high <= $a || $cut_low >= $b} {
        lappend kept $stretch
        continue
      }
      if {$cut_low > $a} { lappend kept [list $a $cut_low] }
      if {$cut_high < $b} { lappend kept [list $cut_high $b] }
    }
    set stretches $kept
  }
  return $stretches
}

set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set ns_layer $::env(PIN_LAYER_NORTH_SOUTH)
set we_layer $::env(PIN_LAYER_WEST_EAST)
set channel $::env(MACRO_CHANNEL)
set keep_clear 0.5

# restore bus, each slice in the channel that its macro's pins face
set taken {}
foreach pair [dict get $pair_spans north] {
  lassign $pair pair_west pair_east west_macro east_macro
  set west_channel [list [expr {$pair_west - $channel + $keep_clear}] [expr {$pair_west - $keep_clear}]]
  set east_channel [list [expr {$pair_east + $keep_clear}] [expr {$pair_east + $channel - $keep_clear}]]
  spread_pins [lmap bterm [dict get $restore_bits $west_macro] { $bterm getName }] north $ns_layer [list $west_channel]
  spread_pins [lmap bterm [dict get $restore_bits $east_macro] { $bterm getName }] north $ns_layer [list $east_channel]
  lappend taken [list [expr {$pair_west - $channel}] [expr {$pair_east + $channel}]]
}

# inputs that reach the given ports through logic alone
proc combinational_inputs {names} {
  set block [ord::get_db_block]
  set frontier [lmap name $names { [$block findBTerm $name] getNet }]
  set seen {}
  set found {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found [$bterm getName] }
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isOutputSignal] || [$master isSequential] || [$master isBlock]} continue
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  lsort -dictionary -unique $found
}

# rename link in the middle third of the north edge, clear of the macros and their channels
# rn_ready answers the request of the same cycle, so it sits amid the inputs that decide it
set ready_ports [ports_like {rn_ready*}]
set deciding_ports [lmap name [combinational_inputs $ready_ports] {
  if {![string match rn_* $name]} continue
  set name
}]
set other_ports [lmap name [concat [ports_like {rs_valid rs_thread}] [ports_like {rn_*}]] {
  if {$name in $ready_ports || $name in $deciding_ports} continue
  set name
}]
set other_half [expr {[llength $other_ports] / 2}]
set deciding_half [expr {[llength $deciding_ports] / 2}]
set rename_ports [concat [lrange $other_ports 0 [expr {$other_half - 1}]] [lrange $deciding_ports 0 [expr {$deciding_half - 1}]] \
  $ready_ports [lrange $deciding_ports $deciding_half end] [lrange $other_ports $other_half end]]
puts "pins: rn_ready is decided by [llength $deciding_ports] rename inputs"
set rename_stretches [free_stretches [expr {$die_width / 3.0}] [expr {2.0 * $die_width / 3.0}] $taken]
if {[info exists ::env(PIN_ORDER_FILE)] && $::env(PIN_ORDER_FILE) ne "" && [llength $rename_stretches] > 1} {
  # Where a map pair and its restore pins cut the rename span, the rename pins on each side are those that the
  # given order puts there, so that the neighbour sees the same order in any outline.
  set reference {}
  set stream [open $::env(PIN_ORDER_FILE)]
  foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "north"} { dict set reference [lindex $line 1] [dict size $reference] }
  }
  close $stream
  set first 0
  foreach low [lrange $rename_stretches 0 end-1] high [lrange $rename_stretches 1 end] {
    set cut_low [expr {round([lindex $low 1] * $dbu)}]
    set cut_high [expr {round([lindex $high 0] * $dbu)}]
    set bound ""
    foreach bterm [$block getBTerms] {
      if {![string match rs_map* [$bterm getName]]} continue
      set x [[$bterm getBBox] xCenter]
      if {$x > $cut_low && $x < $cut_high && ($bound eq "" || $x < [lindex $bound 1])} { set bound [list [$bterm getName] $x] }
    }
    if {$bound eq "" || ![dict exists $reference [lindex $bound 0]]} { error "pins: no restore pin of the given order in the rename span" }
    set limit [dict get $reference [lindex $bound 0]]
    set count 0
    foreach name $rename_ports {
      if {![dict exists $reference $name]} { error "pins: $name is not in the given order" }
      if {[dict get $reference $name] < $limit} { incr count }
    }
    spread_pins [lrange $rename_ports $first [expr {$count - 1}]] north $ns_layer [list $low]
    set first $count
  }
  spread_pins [lrange $rename_ports $first end] north $ns_layer [list [lindex $rename_stretches end]]
  puts "pins: rename pins split across [llength $rename_stretches] stretches by the given order"
} else {
  spread_pins $rename_ports north $ns_layer $rename_stretches
}

# branch unit and reorder buffer either side of the clock and reset in the middle of the south edge
set centre [expr {$die_width / 2.0}]
set south_spans [lmap pair [dict get $pair_spans south] { lrange $pair 0 1 }]
set branch_ports [ports_like {br_*}]
set rob_ports [ports_like {rob_*}]
set south_pitch 0.192
set branch_width [expr {[llength $branch_ports] * $south_pitch}]
set rob_width [expr {[llength $rob_ports] * $south_pitch}]
spread_pins {clk rst_n} south $ns_layer [list [list [expr {$centre - $south_pitch}] [expr {$centre + $south_pitch}]]]
spread_pins $branch_ports south $ns_layer \
  [free_stretches [expr {$centre - $south_pitch - $branch_width}] [expr {$centre - $south_pitch}] $south_spans]
spread_pins $rob_ports south $ns_layer \
  [free_stretches [expr {$centre + $south_pitch}] [expr {$centre + $south_pitch + $rob_width}] $south_spans]

# control bus on the west edge, its clock and reset in the middle
set middle [expr {$die_height / 2.0}]
set west_pitch 0.288
set axi_ports [ports_like {s_axi_*}]
set half [expr {[llength $axi_ports] / 2}]
spread_pins {aclk aresetn} west $we_layer [list [list [expr {$middle - $west_pitch}] [expr {$middle + $west_pitch}]]]
spread_pins [lrange $axi_ports 0 [expr {$half - 1}]] west $we_layer \
  [list [list [expr {$middle - $west_pitch * ($half + 1)}] [expr {$middle - $west_pitch}]]]
spread_pins [lrange $axi_ports $half end] west $we_layer \
  [list [list [expr {$middle + $west_pitch}] [expr {$middle + $west_pitch * ([llength $axi_ports] - $half + 1)}]]]

# scan on the east edge, each chain's input beside its output
set scan_ports {}
foreach bterm [ports_like {scan_in*}] {
  lappend scan_ports $bterm [string map {scan_in scan_out} $bterm]
}
set scan_ports [linsert $scan_ports [expr {[llength $scan_ports] / 2}] $::env(SCAN_ENABLE_PORT)]
spread_pins $scan_ports east $we_layer [list [list [expr {$die_height * 0.1}] [expr {$die_height * 0.9}]]]
