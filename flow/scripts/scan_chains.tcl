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

# the cell of one input and one output that drives a net, if any
proc buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs [lmap input [$inst getITerms] { if {![$input isInputSignal]} continue; set input }]
    if {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} { return [lindex $inputs 0] }
  }
  return ""
}

# a flop whose data comes from an input port, through port buffers at most, is the first stage of a synchronizer
proc synchronizer_input {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set input [buffer_driver $net]
    if {$input eq ""} break
    set net [$input getNet]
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

# The chains are stitched again once the tree is built, so that neighbours in a chain share a clock leaf and their
# shift hops need no hold buffers. Each chain takes a band of leaves, west along its lower half and back east
# along the upper half, and the flops of one leaf stay together.
proc restitch_chains {limit} {
  set block [ord::get_db_block]
  set leaves {}
  set domain_of_leaf {}
  foreach inst [$block getInsts] {
    if {![string match $::env(SCAN_FLOP)_* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    set clock [clock_source $leaf]
    if {$clock eq ""} { fail "scan flop [$inst getName] has no clock port" }
    dict lappend leaves [$leaf getName] [concat [list $inst] [instance_centre $inst]]
    dict set domain_of_leaf [$leaf getName] $clock
  }

  # the ends of each chain, behind the port buffers
  set heads {}
  set tails {}
  set chain_count [llength [get_ports scan_in*]]
  set counts {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} { fail "scan_in\[$index\] drives [llength $loads] pins, not one port buffer" }
    set head [[[lindex $loads 0] getInst] findITerm Y]
    if {$head eq "NULL"} { fail "scan_in\[$index\] drives no port buffer" }
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set tail [buffer_driver $net]
    if {$tail eq ""} { fail "scan_out\[$index\] has no port buffer" }
    set first [first_shift_flop [$head getNet]]
    if {$first eq ""} { fail "chain $index starts on no scan flop" }
    set clock [clock_source [[$first findITerm CLK] getNet]]
    dict lappend heads $clock $head
    dict lappend tails $clock $tail
  }

  # cells that load nothing already, so that only those left without loads here are removed
  set idle {}
  foreach inst [$block getInsts] {
    set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $outputs] == 1 && [unloaded [[lindex $outputs 0] getNet]]} { dict set idle [$inst getName] 1 }
  }

  foreach clock [dict keys $heads] {
    set members {}
    dict for {leaf flops} $leaves {
      if {[dict get $domain_of_leaf $leaf] ne $clock} continue
      set xs [lmap flop $flops { lindex $flop 1 }]
      set ys [lmap flop $flops { lindex $flop 2 }]
      lappend members [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $flops]
    }
    set members [lsort -real -index 1 $members]
    set total 0
    foreach leaf $members { incr total [llength [lindex $leaf 2]] }
    set count [llength [dict get $heads $clock]]
    if {$total > $count * $limit} { fail "$clock has $total flops for $count chains of at most $limit" }

    # bands of whole leaves near the even share, cut inside a leaf only where the limit needs it
    set bands {}
    set band {}
    set filled 0
    set done 0
    foreach leaf $members {
      set size [llength [lindex $leaf 2]]
      set goal [expr {($done + 1) * $total / double($count)}]
      if {[llength $bands] < $count - 1 && [llength $band] && $filled + 0.5 * $size > $goal} {
        lappend bands $band
        set band {}
        incr done
      }
      lappend band $leaf
      incr filled $size
    }
    lappend bands $band
    if {[llength $bands] != $count} { fail "$clock: made [llength $bands] bands for $count chains" }

    set orders {}
    foreach band $bands {
      set half [expr {[llength $band] / 2}]
      set lower [lsort -real -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
      set upper [lsort -real -index 0 [lrange $band $half end]]
      set order {}
      foreach leaf $lower { lappend order {*}[lmap flop [lsort -integer -decreasing -index 1 [lindex $leaf 2]] { lindex $flop 0 }] }
      foreach leaf $upper { lappend order {*}[lmap flop [lsort -integer -index 1 [lindex $leaf 2]] { lindex $flop 0 }] }
      lappend orders $order
    }

    # a chain over the limit hands its last flops to the next chain up
    for {set index 0} {$index < $count} {incr index} {
      set order [lindex $orders $index]
      if {[llength $order] <= $limit} continue
      if {$index == $count - 1} { fail "$clock: the last chain holds [llength $order] flops" }
      lset orders [expr {$index + 1}] [concat [lrange $order $limit end] [lindex $orders [expr {$index + 1}]]]
      lset orders $index [lrange $order 0 [expr {$limit - 1}]]
    }

    # the chains take the scan ports of their domain in order of height, as the first stitching did
    set port_heads [dict get $heads $clock]
    set port_tails [dict get $tails $clock]
    foreach order $orders head $port_heads tail $port_tails {
      if {[synchronizer_input [lindex $order end]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
      }
      set previous [$head getNet]
      foreach inst $order {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      $tail disconnect
      $tail connect $previous
      puts "scan: chain of [llength $order] flops on $clock restitched by clock leaf"
    }
  }

  # buffers of the first stitching that now drive nothing
  set removed 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      if {[dict exists $idle [$inst getName]] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
      set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
      if {[llength $outputs] == 1 && [unloaded [[lindex $outputs 0] getNet]]} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      set net [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
    }
  }
  puts "scan: $removed buffers of the first stitching removed"
}

# the scan flop whose shift input a chain's head reaches, through buffers that repair may have put on the net
proc first_shift_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
      set inst [$iterm getInst]
      set inputs [lmap input [$inst getITerms] { if {![$input isInputSignal]} continue; set input }]
      set outputs [lmap output [$inst getITerms] { if {![$output isOutputSignal]} continue; set output }]
      if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]} {
        set next [[lindex $outputs 0] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc unloaded {net} {
  if {$net eq "NULL"} { return 1 }
  if {[llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  return 1
}
