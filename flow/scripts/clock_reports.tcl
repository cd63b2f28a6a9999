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

# each macro clock against the flops that feed that port of the macro
proc report_macro_clocks {scenes {stream stdout}} {
  set block [ord::get_db_block]
  set worst_early 1e9
  set worst_late -1e9
  puts $stream [format "%-8s %10s %10s %8s %6s  %s" scene clock_ps flops_ps lead_ps flops pin]
  foreach scene $scenes {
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
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $clock_pin"]
        set macro_arrival [clock_arrival $pin $scene]
        set flop_arrival [mean [lmap name $feeding { clock_arrival [clock_pin_of $name] $scene }]]
        set lead [expr {$flop_arrival - $macro_arrival}]
        set worst_early [expr {min($worst_early, $lead)}]
        set worst_late [expr {max($worst_late, $lead)}]
        puts $stream [format "%-8s %10.1f %10.1f %8.1f %6d  %s/%s" $scene $macro_arrival $flop_arrival $lead [llength $feeding] \
          [$inst getName] $clock_pin]
      }
    }
  }
  puts $stream [format "macro clocks lead their feeding flops by %.1f to %.1f ps" $worst_early $worst_late]
  list $worst_early $worst_late
}
