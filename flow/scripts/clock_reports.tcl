proc is_macro {inst} {
  [$inst getMaster] isBlock
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $inst]}
}

# flops reached through logic alone, backwards from the given nets (to their drivers) or forwards (to their loads)
proc flops_through_logic {nets direction} {
  set seen {}
  set found {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {[$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "back" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        if {[is_flop $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        if {[is_macro $inst] || [is_clock_gate $inst] || [[$inst getMaster] isSequential]} continue
        foreach other [$inst getITerms] {
          if {$direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal]} { lappend next [$other getNet] }
        }
      }
    }
    set nets $next
  }
  dict keys $found
}

# clock arrival at a pin, midway between early and late and less the edge, as sign-off takes it
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  set edge [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  expr {($early + $late) / 2.0 - $edge}
}

proc clock_pin_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      return [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
    }
  }
  error "$name has no clock pin"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# registers that ports reach through logic, each against the mean arrival of its clock
proc report_port_registers {scenes limit {stream stdout}} {
  set block [ord::get_db_block]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {[$net getSigType] eq "CLOCK" || [$bterm getName] in [list clk aclk $::env(SCAN_ENABLE_PORT)]} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend inputs $net } else { lappend outputs $net }
  }
  set names [lsort -unique [concat [flops_through_logic $inputs forward] [flops_through_logic $outputs back]]]
  set worst 0.0
  puts $stream [format "%-8s %-6s %10s %10s %8s  %s" scene clock mean_ps arrival_ps off_ps register]
  foreach scene $scenes {
    set by_clock {}
    foreach name $names {
      set pin [clock_pin_of $name]
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      dict lappend by_clock $clock [list $name [clock_arrival $pin $scene]]
    }
    dict for {clock rows} $by_clock {
      set centre [mean_clock_arrival $clock $scene]
      set sorted [lsort -real -index 1 $rows]
      foreach row [list [lindex $sorted 0] [lindex $sorted end]] {
        lassign $row name arrival
        set off [expr {$arrival - $centre}]
        set worst [expr {max($worst, abs($off))}]
        puts $stream [format "%-8s %-6s %10.1f %10.1f %8.1f  %s" $scene $clock $centre $arrival $off $name]
      }
      puts $stream [format "%-8s %-6s port registers %d, spread %.1f ps" $scene $clock [llength $rows] \
        [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}]]
    }
  }
  puts $stream [format "port registers: %d, worst %.1f ps from the mean, limit %.1f ps" [llength $names] $worst $limit]
  return $worst
}

# each macro clock pin with the flops that feed that port of the macro
proc macro_clock_feeds {} {
  set block [ord::get_db_block]
  set feeds {}
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} continue
    foreach {clock_pin prefix} {rclk r wclk w} {
      set nets {}
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $name ne $clock_pin && [string index $name 0] eq $prefix} { lappend nets [$iterm getNet] }
      }
      set feeding [flops_through_logic $nets back]
      if {![llength $feeding]} continue
      lappend feeds [list [$inst getName] $clock_pin $feeding]
    }
  }
  return $feeds
}

# how far each macro clock arrives ahead of the mean of its feeding flops
proc macro_clock_lead {feed scene} {
  lassign $feed name clock_pin feeding
  set pin [get_pins -of_objects [get_cells $name] -filter "name == $clock_pin"]
  set macro_arrival [clock_arrival $pin $scene]
  set flop_arrival [mean [lmap flop $feeding { clock_arrival [clock_pin_of $flop] $scene }]]
  list $macro_arrival $flop_arrival [expr {$flop_arrival - $macro_arrival}]
}

proc report_macro_clocks {scenes {stream stdout}} {
  set worst_early 1e9
  set worst_late -1e9
  set feeds [macro_clock_feeds]
  puts $stream [format "%-8s %10s %10s %8s %6s  %s" scene clock_ps flops_ps lead_ps flops pin]
  foreach scene $scenes {
    foreach feed $feeds {
      lassign [macro_clock_lead $feed $scene] macro_arrival flop_arrival lead
      set worst_early [expr {min($worst_early, $lead)}]
      set worst_late [expr {max($worst_late, $lead)}]
      puts $stream [format "%-8s %10.1f %10.1f %8.1f %6d  %s/%s" $scene $macro_arrival $flop_arrival $lead \
        [llength [lindex $feed 2]] [lindex $feed 0] [lindex $feed 1]]
    }
  }
  puts $stream [format "macro clocks lead their feeding flops by %.1f to %.1f ps" $worst_early $worst_late]
  list $worst_early $worst_late
}

# The macro clock pins load their clock gates heavily, so the gate's size and threshold voltage set most of the
# macro clock's delay, and a smaller or slower gate adds more of it at the slow corner than at the fast one. Each gate gets the size that
# brings its macro clock's lead over the macro's own feeding flops into the planned band at both corners, or
# nearest to it, and then nearest the band's centre.
# Where CTS_MACRO_SLEW_MAX is set, the slew at the macro clock pin counts first: the loaded corners' worst, the
# slow one's, is held to the limit, which bounds the typical corner's slew from above with room to spare.
# Placed wires are estimated again after each swap, and routed ones keep their extracted values.
proc size_macro_clock_gates {estimate} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set band_centre [expr {($::env(CTS_MACRO_LEAD_MIN) + $::env(CTS_MACRO_LEAD_MAX)) / 2.0}]
  set slew_limit [expr {[info exists ::env(CTS_MACRO_SLEW_MAX)] ? $::env(CTS_MACRO_SLEW_MAX) : ""}]
  set swapped 0
  foreach feed [macro_clock_feeds] {
    lassign $feed name clock_pin
    set macro_pin [[$block findInst $name] findITerm $clock_pin]
    set net [$macro_pin getNet]
    set gate [net_driver $net]

    # a tree buffer between the gate and the macro is taken out, so that the gate alone drives the pin
    if {$gate ne "" && ![is_clock_gate $gate] && [llength [$net getITerms]] == 2} {
      if {!$estimate} { fail "$name/$clock_pin is driven by [$gate getName] on a routed net" }
      set gate_net [[lindex [lmap iterm [$gate getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
      $macro_pin disconnect
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $net
      $macro_pin connect $gate_net
      set net $gate_net
      set gate [net_driver $net]
    }
    if {$gate eq "" || ![is_clock_gate $gate]} { fail "$name/$clock_pin is not driven by a clock gate" }

    unset_dont_touch [get_cells [$gate getName]]
    set before [$gate getMaster]
    set best ""
    foreach candidate $::env(CTS_MACRO_GATES) {
      set master [$db findMaster $candidate]
      if {$master eq "NULL" || ![$gate swapMaster $master]} { fail "no clock gate $candidate to swap in" }
      if {$estimate} { estimate_parasitics -placement }
      set fast [lindex [macro_clock_lead $feed fast] 2]
      set slow [lindex [macro_clock_lead $feed slow] 2]
      set outside 0.0
      foreach lead [list $fast $slow] {
        set outside [expr {max($outside, $::env(CTS_MACRO_LEAD_MIN) - $lead, $lead - $::env(CTS_MACRO_LEAD_MAX))}]
      }
      set slew [get_property [get_pins -of_objects [get_cells $name] -filter "name == $clock_pin"] slew_max]
      set over 0.0
      if {$slew_limit ne ""} { set over [expr {max(0.0, $slew - $slew_limit)}] }
      set distance [list $over $outside [expr {max(abs($fast - $band_centre), abs($slow - $band_centre))}]]
      if {$best eq "" || [nearer $distance [lindex $best 1]]} {
        set best [list $master $distance $fast $slow $slew]
      }
    }
    lassign $best master distance fast slow slew
    $gate swapMaster $master
    if {$master ne $before} { incr swapped }
    set_dont_touch [get_cells [$gate getName]]
    puts [format "clock gates: %s/%s leads by %.1f ps at the fast corner and %.1f ps at the slow one with %s, slew %.1f ps" \
      $name $clock_pin $fast $slow [$master getName] $slew]
  }
  return $swapped
}

# the first distance that differs decides: slew over its limit, then lead outside the band, then off its centre
proc nearer {distance best} {
  foreach mine $distance theirs $best {
    if {$mine < $theirs} { return 1 }
    if {$mine > $theirs} { return 0 }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
