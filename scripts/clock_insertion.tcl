source $::env(FLOW_SCRIPTS)/clock_reports.tcl

proc fail {message} {
  puts "clock insertion: FAIL [plain $message]"
  exit 1
}

# names are printed without the escapes that DEF puts before brackets
proc plain {name} {
  string map {\\ {}} $name
}

proc setting {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# patterns take * and ? alone, so that bus brackets in names match as written
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match [string map {\\ \\\\ [ \\[ ] \\]} $pattern] $name]} { return 1 }
  }
  return 0
}

# inputs
set paths_file [setting INSERTION_PATHS]
set libraries [setting INSERTION_LIBS]
if {![llength $libraries]} { fail "no Liberty file given for the corner" }
set inputs [list design [setting INSERTION_DEF] parasitics [setting INSERTION_SPEF] constraints [setting INSERTION_SDC]]
foreach library $libraries {
  lappend inputs Liberty $library
}
if {$paths_file ne ""} { lappend inputs "worst-path" $paths_file }
foreach {role file} $inputs {
  if {$file eq "" || ![file isfile $file]} { fail "no $role file $file" }
}

foreach library $libraries {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(INSERTION_DEF)
set block [ord::get_db_block]
set gate_patterns $::env(INSERTION_GATE_CELLS)
set new_patterns [setting INSERTION_NEW_GATES]

# clock network from every input port on a clock net: each buffer and gate with the cell that clocks it, and the
# sinks, register clock pins by their LEF use and every macro pin on a clock net, since the macro LEF marks none
set ports {}
set sinks {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "CLOCK"} continue
  set port [$bterm getName]
  lappend ports $port
  set queue [list [list $net ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net from
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set name [$inst getName]
      set master [$inst getMaster]
      set pin [[$term getMTerm] getName]
      set clock_pin [expr {[[$term getMTerm] getSigType] eq "CLOCK"}]
      if {[$master isBlock]} {
        lappend sinks [list $name/$pin $port $from macro]
        continue
      }
      if {[matches [$master getName] $gate_patterns]} {
        if {!$clock_pin} { fail "the clock of $port reaches $name/$pin, which is not the clock pin of its gate" }
        set kind($name) gate
      } elseif {[$master isSequential]} {
        if {!$clock_pin} { fail "the clock of $port reaches $name/$pin, which is not a clock pin" }
        lappend sinks [list $name/$pin $port $from register]
        continue
      } else {
        set input_terms [lmap mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
          set mterm
        }]
        set output_terms [lmap mterm [$master getMTerms] { if {[$mterm getIoType] ne "OUTPUT"} continue; set mterm }]
        if {[llength $input_terms] != 1 || [llength $output_terms] != 1} {
          fail "the clock of $port reaches $name ([$master getName]), which is no buffer, inverter, clock gate or register"
        }
        set kind($name) buffer
      }
      set driver($name) $from
      set cell_port($name) $port
      set output_term [lindex [lmap other [$inst getITerms] { if {![$other isOutputSignal]} continue; set other }] 0]
      set output($name) $name/[[$output_term getMTerm] getName]
      if {[$output_term getNet] ne "NULL"} { lappend queue [list [$output_term getNet] $name] }
    }
  }
}
if {![llength $ports]} { fail "no input port of $::env(INSERTION_DEF) is on a clock net" }
foreach port $ports {
  if {![llength [lsearch -all -inline -index 1 [lsearch -all -inline -index 3 $sinks register] $port]]} {
    fail "the clock port $port of $::env(INSERTION_DEF) reaches no register"
  }
}
set gates [lmap name [array names kind] { if {$kind($name) ne "gate"} continue; set name }]
foreach pattern $new_patterns {
  if {![llength [lmap name $gates { if {![matches [plain $name] [list $pattern]]} continue; set name }]]} {
    fail "INSERTION_NEW_GATES pattern $pattern matches no clock gate"
  }
}

# the port budgets count from the mean clock arrival at the registers, which needs the parasitics before the
# constraints, and the timer is read again because it keeps the net models that it made while they were read
read_spef $::env(INSERTION_SPEF)
set ::clock_tree_built 1
source $::env(INSERTION_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_spef $::env(INSERTION_SPEF)

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} { dict set unannotated [plain $pin] 1 }
}
foreach name [array names output] {
  if {[dict exists $unannotated [plain $output($name)]]} { fail "$::env(INSERTION_SPEF) has no parasitics for the clock net of $output($name)" }
}

# each port's clock and the time of its rising edge
foreach port $ports {
  set found {}
  foreach clock [all_clocks] {
    if {$port in [lmap source [get_property $clock sources] { get_full_name $source }]} { lappend found $clock }
  }
  if {![llength $found]} { fail "the constraints define no clock on the port $port" }
  set clock_of($port) [get_name [lindex $found 0]]
  set edge_of($port) [lindex [[lindex $found 0] waveform] 0]
}

# derate cost of the worst paths named in a worst-path table: slack, launch and capture clock latency and CRPR from
# the expanded report, with the constraints' derates and again with the clock paths' derates at 1.0
if {$paths_file ne ""} {
  set section $::env(INSERTION_SECTION)
  set side [expr {$section eq "setup" ? "max" : "min"}]
  set stream [open $paths_file]
  set header [split [gets $stream] \t]
  set rows {}
  while {[gets $stream line] >= 0} {
    set row [dict create {*}[concat {*}[lmap key $header value [split $line \t] { list $key $value }]]]
    if {[dict get $row section] eq $section && [dict get $row rank] == 1} { lappend rows $row }
  }
  close $stream
  if {![llength $rows]} { fail "$paths_file has no $section path of rank 1" }

  proc object_of {name} {
    set found [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {![llength $found]} { fail "no pin or port $name" }
    return $found
  }

  proc path_figures {side start finish edge} {
    set to [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}]
    set command [list report_checks -path_delay $side -from [object_of $start] $to [object_of $finish] -format full_clock_expanded \
      -digits 3]
    with_output_to_variable text $command
    set part launch
    set launch ""
    set capture ""
    set crpr ""
    set slack ""
    set last ""
    foreach line [split $text \n] {
      if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
        set edge_time $time
        set last $time
        continue
      }
      if {[regexp {^\s*([-\d.]+)\s+data arrival time} $line]} {
        set part capture
        continue
      }
      if {[regexp {input external delay$} $line]} {
        if {$part eq "launch" && $launch eq ""} { set launch [expr {$last - $edge_time}] }
        continue
      }
      if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+[\^v] (\S+)} $line -> delay time pin]} {
        if {$part eq "launch" && $launch eq "" && $pin eq $start} { set launch [expr {$last - $edge_time}] }
        set last $time
        continue
      }
      if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+clock uncertainty} $line] && $part eq "capture" && $capture eq ""} {
        set capture [expr {$last - $edge_time}]
      }
      if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+clock reconvergence pessimism} $line -> delay]} { set crpr $delay }
      if {[regexp {^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} { set slack $value }
    }
    foreach {figure value} [list "launch clock latency" $launch "capture clock latency" $capture CRPR $crpr slack $slack] {
      if {$value eq ""} { fail "no $figure in the report of the path from $start to $finish" }
    }
    list $launch $capture $crpr $slack
  }

  set worst_before [sta::worst_slack -$side]
  set before [lmap row $rows { path_figures $side [dict get $row start] [dict get $row end] [dict get $row edge] }]
  foreach early_late {-early -late} {
    foreach delay {-cell_delay -net_delay} {
      set_timing_derate -clock $early_late $delay 1.0
    }
  }
  set worst_after [sta::worst_slack -$side]
  set after [lmap row $rows { path_figures $side [dict get $row start] [dict get $row end] [dict get $row edge] }]

  set report [open $::env(INSERTION_REPORT) w]
  puts $report "clock derate cost of the worst $section path of each group, [setting INSERTION_CORNER]"
  puts $report "design $::env(INSERTION_DEF), parasitics $::env(INSERTION_SPEF), paths $paths_file"
  puts $report "each path timed with the constraints' derates and again with set_timing_derate -clock at 1.0 on cell and"
  puts $report "net delay, data paths still derated; cost is the slack that the clock paths' derate takes after CRPR, and the"
  puts $report "latencies are the derated clock arrivals at the launch and capture register, or at the reference register of"
  puts $report "a port's budget"
  puts $report ""
  puts $report [format "%-16s %10s %10s %8s %10s %10s %8s  %s" group launch_ps capture_ps crpr_ps slack_ps underated cost_ps path]
  foreach row $rows figures $before again $after {
    lassign $figures launch capture crpr slack
    set underated [lindex $again 3]
    puts $report [format "%-16s %10.1f %10.1f %8.1f %10.1f %10.1f %8.1f  %s to %s" [dict get $row group] $launch $capture $crpr \
      $slack $underated [expr {$underated - $slack}] [dict get $row start] [dict get $row end]]
  }
  puts $report ""
  set summary [format "clock insertion: worst %s slack %.1f ps with the clock derates, %.1f ps without, cost %.1f ps" \
    $section $worst_before $worst_after [expr {$worst_after - $worst_before}]]
  puts $report $summary
  close $report
  puts $summary
  exit 0
}

# arrival of the rising edge of a port's clock at a pin, midway between early and late, less the edge at the port
proc arrival {name port} {
  global at
  if {[info exists at($name)]} { return $at($name) }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { fail "no pin $name in the timer" }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} continue
    if {$clock ne $::clock_of($port)} continue
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        set at($name) [expr {($early + $late) / 2.0 - $::edge_of($port)}]
        return $at($name)
      }
    }
  }
  fail "no arrival of the rising edge of $::clock_of($port) at $name"
}

proc centre_of {name} {
  set block [ord::get_db_block]
  set box [[$block findInst $name] getBBox]
  set scale [expr {2.0 * [$block getDbUnitsPerMicron]}]
  list [expr {([$box xMin] + [$box xMax]) / $scale}] [expr {([$box yMin] + [$box yMax]) / $scale}]
}

# the register ports, as the port register report takes them
set port_nets(in) {}
set port_nets(out) {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
  if {[[$bterm getNet] getSigType] eq "CLOCK" || [$bterm getName] eq $::env(SCAN_ENABLE_PORT)} continue
  lappend port_nets([expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]) [$bterm getNet]
}
set port_registers {}
foreach name [concat [flops_through_logic $port_nets(in) forward] [flops_through_logic $port_nets(out) back]] {
  dict set port_registers $name 1
}

# gates by kind: a gate with a macro pin below it clocks a macro, and the new gates are named by pattern
foreach sink $sinks {
  lassign $sink pin port from type
  if {$type ne "macro"} continue
  for {set cell $from} {$cell ne ""} {set cell $driver($cell)} {
    if {$kind($cell) eq "gate"} {
      set gate_kind($cell) macro
      break
    }
  }
}
foreach name $gates {
  if {[info exists gate_kind($name)]} continue
  set gate_kind($name) [expr {[matches [plain $name] $new_patterns] ? "new" : "register"}]
}
set load_count {}
foreach name [array names driver] {
  if {$driver($name) ne ""} { dict incr load_count $driver($name) }
}
foreach sink $sinks {
  if {[lindex $sink 2] ne ""} { dict incr load_count [lindex $sink 2] }
}

# each sink's arrival split into stages: buffers before the first gate, the gates, buffers below a gate and the
# last net; each stage holds the wire into it
set rows {}
foreach sink $sinks {
  lassign $sink pin port from type
  set chain {}
  for {set cell $from} {$cell ne ""} {set cell $driver($cell)} {
    set chain [linsert $chain 0 $cell]
  }
  set trunk 0
  set trunk_ps 0.0
  set gate_count 0
  set gate_ps 0.0
  set leaf 0
  set leaf_ps 0.0
  set single 0
  set previous 0.0
  set class ungated
  set first_gate ""
  foreach cell $chain {
    set time [arrival $output($cell) $port]
    set stage [expr {$time - $previous}]
    set previous $time
    if {$kind($cell) eq "gate"} {
      incr gate_count
      set gate_ps [expr {$gate_ps + $stage}]
      if {$first_gate eq ""} {
        set first_gate $cell
        set class $gate_kind($cell)
      }
    } elseif {$first_gate eq ""} {
      incr trunk
      set trunk_ps [expr {$trunk_ps + $stage}]
    } else {
      incr leaf
      set leaf_ps [expr {$leaf_ps + $stage}]
    }
    if {$kind($cell) eq "buffer" && [dict exists $load_count $cell] && [dict get $load_count $cell] == 1} { incr single }
  }
  set time [arrival $pin $port]
  if {$type eq "macro"} { set class macro }
  set register [lindex [split $pin /] 0]
  lappend rows [list $port $class [dict exists $port_registers $register] $time $trunk $trunk_ps $gate_count $gate_ps \
    $leaf $leaf_ps [expr {$time - $previous}] $single $first_gate $register $type]
}

proc mean_of {values} {
  if {![llength $values]} { return 0.0 }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc column {rows index} {
  lmap row $rows { lindex $row $index }
}

set report [open $::env(INSERTION_REPORT) w]
puts $report "clock insertion of $::env(INSERTION_DEF) at the [setting INSERTION_CORNER] corner"
puts $report "parasitics $::env(INSERTION_SPEF), constraints $::env(INSERTION_SDC), [llength $libraries] Liberty files"
puts $report "a time is the arrival of the clock's rising edge at a pin, midway between early and late, from the edge at the"
puts $report "port; a stage holds the wire into it, trunk buffers lie before the first gate, leaf buffers below it, and net"
puts $report "is the last wire; depths are mean buffer counts, single the mean count of buffers that drive one load, and"
puts $report "centroid_um the distance from a gate to the centroid of the sinks below it"
puts $report "new gates match [expr {[llength $new_patterns] ? [join $new_patterns {, }] : {no pattern}}]"

set class_names {ungated "ungated registers" register "registers, register gates" new "registers, new gates" \
  macro "macro clock pins" port "port registers, of the above"}
set summary {}
foreach port $ports {
  set mine [lsearch -all -inline -index 0 $rows $port]
  set registers [lsearch -all -inline -index 14 $mine register]
  set mean [mean_of [column $registers 3]]
  puts $report ""
  puts $report [format "%s from port %s: %d registers, mean %.1f ps" $clock_of($port) $port [llength $registers] $mean]
  if {[info commands mean_clock_arrival] ne ""} {
    puts $report [format "the constraints' mean_clock_arrival gives %.1f ps" [mean_clock_arrival $clock_of($port)]]
  } else {
    puts $report "the constraints define no mean_clock_arrival to compare with"
  }
  puts $report [format "%-30s %6s %7s %7s %7s %6s %8s %6s %8s %6s %8s %7s %6s" class sinks mean_ps min_ps max_ps trunk \
    trunk_ps gates gate_ps leaf leaf_ps net_ps single]
  foreach {class title} $class_names {
    set members [expr {$class eq "port" ? [lsearch -all -inline -index 2 $registers 1] : [lsearch -all -inline -index 1 $mine $class]}]
    if {![llength $members]} continue
    set times [column $members 3]
    puts $report [format "%-30s %6d %7.1f %7.1f %7.1f %6.2f %8.1f %6.2f %8.1f %6.2f %8.1f %7.1f %6.2f" $title [llength $members] \
      [mean_of $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_of [column $members 4]] \
      [mean_of [column $members 5]] [mean_of [column $members 6]] [mean_of [column $members 7]] [mean_of [column $members 8]] \
      [mean_of [column $members 9]] [mean_of [column $members 10]] [mean_of [column $members 11]]]
    lappend summary [format "%s %s %d mean %.1f ps" $clock_of($port) [string map {" " _ , ""} $title] [llength $members] [mean_of $times]]
  }

  # the tree by depth from the port: its cells, where the clock leaves them and what each drives
  set levels {}
  foreach name [array names cell_port] {
    if {$cell_port($name) ne $port} continue
    set depth 0
    for {set cell $name} {$cell ne ""} {set cell $driver($cell)} {
      incr depth
    }
    set time [arrival $output($name) $port]
    set before [expr {$driver($name) eq "" ? 0.0 : [arrival $output($driver($name)) $port]}]
    dict lappend levels $depth [list $kind($name) $time [expr {$time - $before}] \
      [expr {[dict exists $load_count $name] ? [dict get $load_count $name] : 0}]]
  }
  puts $report ""
  puts $report [format "%-6s %8s %6s %8s %8s %8s" depth buffers gates out_ps stage_ps fanout]
  foreach depth [lsort -integer [dict keys $levels]] {
    set cells [dict get $levels $depth]
    puts $report [format "%-6d %8d %6d %8.1f %8.1f %8.1f" $depth [llength [lsearch -all -index 0 $cells buffer]] \
      [llength [lsearch -all -index 0 $cells gate]] [mean_of [column $cells 1]] [mean_of [column $cells 2]] [mean_of [column $cells 3]]]
  }

  # buffers from the port to each sink, by class
  puts $report ""
  puts $report "buffers from the port to the sink: count of sinks"
  foreach {class title} $class_names {
    set members [expr {$class eq "port" ? [lsearch -all -inline -index 2 $registers 1] : [lsearch -all -inline -index 1 $mine $class]}]
    if {![llength $members]} continue
    set depths {}
    foreach member $members {
      dict incr depths [expr {[lindex $member 4] + [lindex $member 8]}]
    }
    puts $report [format "%-30s %s" $title [join [lmap depth [lsort -integer [dict keys $depths]] { format %d:%d $depth [dict get $depths $depth] }]]]
  }

  # each gate: where it takes the clock, its own stage, what lies below it and how far its sinks lie
  set below {}
  foreach row $mine {
    set gate [lindex $row 12]
    if {$gate eq ""} continue
    dict lappend below $gate $row
  }
  if {![dict size $below]} continue
  puts $report ""
  puts $report [format "%-16s %6s %8s %8s %8s %6s %9s %10s %10s  %s" gates count sinks input_ps gate_ps leaf below_ps centroid_um \
    farthest_um "gate farthest from its sinks"]
  foreach gate_class {register new macro} {
    set input_times {}
    set stages {}
    set counts {}
    set leaves {}
    set belows {}
    set spreads {}
    set farthest 0.0
    set farthest_gate ""
    dict for {gate members} $below {
      if {$gate_kind($gate) ne $gate_class} continue
      set gate_time [arrival $output($gate) $port]
      set input_time [expr {$driver($gate) eq "" ? 0.0 : [arrival $output($driver($gate)) $port]}]
      lappend input_times $input_time
      lappend stages [expr {$gate_time - $input_time}]
      lappend counts [llength $members]
      lappend leaves [mean_of [column $members 8]]
      lappend belows [expr {[mean_of [column $members 3]] - $gate_time}]
      lassign [centre_of $gate] gate_x gate_y
      set xs {}
      set ys {}
      foreach member $members {
        lassign [centre_of [lindex $member 13]] x y
        lappend xs $x
        lappend ys $y
      }
      set spread [expr {hypot([mean_of $xs] - $gate_x, [mean_of $ys] - $gate_y)}]
      lappend spreads $spread
      if {$spread > $farthest} {
        set farthest $spread
        set farthest_gate [plain $gate]
      }
    }
    if {![llength $counts]} continue
    puts $report [format "%-16s %6d %8.1f %8.1f %8.1f %6.2f %9.1f %10.1f %10.1f  %s" "$gate_class gates" [llength $counts] \
      [mean_of $counts] [mean_of $input_times] [mean_of $stages] [mean_of $leaves] [mean_of $belows] [mean_of $spreads] $farthest \
      $farthest_gate]
  }
}
puts $report ""
puts $report "sinks by clock and class"
foreach line $summary {
  puts $report "  $line"
}
close $report
foreach line $summary {
  puts "clock insertion: $line"
}
