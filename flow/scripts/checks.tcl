proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# every pattern of the constraints matches, and every endpoint is timed
proc check_constraints {} {
  set unmatched [regexp -all -inline -line {^.*not found.*$} $::sdc_messages]
  if {[llength $unmatched]} {
    fail "constraints name objects that do not exist:\n[join $unmatched \n]"
  }
  with_output_to_variable report { check_setup -verbose }
  puts -nonewline $report
  if {[regexp {Warning} $report]} {
    fail "check_setup found unconstrained or unclocked objects"
  }
}

# macros inside the core, on the grid, apart, with a free channel where their pins face
proc check_macros {channel} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set reach [expr {round($channel * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { fail "macro $name is not placed" }
    if {[$inst getOrient] ni {R0 MY}} { fail "macro $name has orientation [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro $name is off the manufacturing grid" }
    if {[$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} { fail "macro $name is not flush with a core edge" }
    if {[$inst getOrient] eq "R0"} {
      set pin_side [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set pin_side [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
    if {[lindex $pin_side 0] < [$core xMin] || [lindex $pin_side 2] > [$core xMax]} {
      fail "macro $name has less than $channel um before its pins"
    }
    lappend macros [list $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $pin_side]
  }
  if {![llength $macros]} { fail "no macros found" }
  foreach first $macros {
    foreach second $macros {
      lassign $first name box channel_box
      lassign $second other other_box
      if {$name eq $other} continue
      if {[boxes_overlap $box $other_box]} { fail "macros $name and $other overlap" }
      if {[boxes_overlap $channel_box $other_box]} { fail "macro $other stands in the pin channel of $name" }
    }
  }
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc check_unplaced_pins {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { fail "port [$bterm getName] is not placed" }
  }
}

# before legal placement the grid is checked without the cells
proc check_supplies {{stage placed}} {
  set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} result]} {
      fail "the $net grid is not connected: $result"
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

proc check_legal {} {
  if {[catch {check_placement -verbose} result]} {
    fail "placement is not legal: $result"
  }
}
