# the clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  global clock_of_net
  set name [$net getName]
  if {[info exists clock_of_net($name)]} { return $clock_of_net($name) }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set inputs [lmap input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set input
      }]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set inputs [list [$inst findITerm CLK]]
      }
      if {[llength $inputs] == 1} { set source [clock_source [[lindex $inputs 0] getNet]] }
    }
  }
  set clock_of_net($name) $source
  return $source
}

# a flop whose data comes straight from an input port is the first stage of a synchronizer
proc synchronizer_input {inst} {
  set net [[$inst findITerm D] getNet]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# each chain takes a horizontal band of one clock's flops, west along its lower half and back east along
# the upper half, so that both ends lie near the scan ports on the east edge
proc stitch_chains {chain_count limit} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match $::env(SCAN_FLOP)_* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} { fail "scan flop [$inst getName] has no clock port" }
    dict lappend flops $clock [concat [list $inst] [instance_centre $inst]]
  }

  set total 0
  dict for {clock members} $flops { incr total [llength $members] }
  set counts {}
  set given 0
  dict for {clock members} $flops {
    set count [expr {max(int(ceil([llength $members] / double($limit))), int(round($chain_count * [llength $members] / double($total))))}]
    dict set counts $clock [expr {max(1, $count)}]
    incr given [dict get $counts $clock]
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  dict set counts $largest [expr {[dict get $counts $largest] + $chain_count - $given}]

  set chains {}
  dict for {clock members} $flops {
    set count [dict get $counts $clock]
    set members [lsort -integer -index 2 $members]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    if {$size > $limit} { fail "$clock needs chains of $size flops, over $limit" }
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set band [lrange $members $first [expr {$first + $size - 1}]]
      set half [expr {[llength $band] / 2}]
      set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
      set upper [lsort -integer -index 1 [lrange $band $half end]]
      set order [lmap member [concat $lower $upper] { lindex $member 0 }]
      if {[synchronizer_input [lindex $order end]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
      }
      set height [expr {[lindex $band 0 2] + [lindex $band end 2]}]
      lappend chains [list $height $clock $order]
    }
  }
  if {[llength $chains] != $chain_count} { fail "made [llength $chains] chains for $chain_count scan ports" }

  set index 0
  foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain height clock order
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $order {
      set shift_in [$inst findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set constant [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$constant ne "NULL" && ![llength [$constant getBTerms]]} {
      set loads [lmap iterm [$constant getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
      if {![llength $loads]} {
        foreach iterm [$constant getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $constant
      }
    }
    puts "scan: chain $index on $clock, [llength $order] flops"
    incr index
  }
}
