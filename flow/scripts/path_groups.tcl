proc fail {message} {
  puts "path groups: FAIL $message"
  exit 1
}

# design as sign-off reads it
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
read_def $::env(PATHS_DEF)

# the port delays count from the mean clock arrival at the registers, which needs the parasitics before the constraints
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source $::env(PATHS_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# read again, because the timer keeps the reduced net models that it made while the constraints were read
read_spef $::env(PATHS_SPEF)

set out $::env(PATHS_DIR)
file mkdir $out
set worst [open $out/worst.tsv w]
puts $worst "parasitics\tsetup_ps\thold_ps"
puts $worst [format "signoff\t%.4f\t%.4f" [sta::worst_slack -max] [sta::worst_slack -min]]

# objects named by a pattern, never none
proc objects {kind pattern} {
  set found [get_$kind -quiet $pattern]
  if {![llength $found]} { fail "$kind $pattern match nothing" }
  return $found
}

# each group is its selection of paths, as the arguments of find_timing_paths and report_checks. The crossings
# start at registers, because in func the scan inputs reach the scan pins of the aclk flops too.
set macros [get_cells -quiet -filter "ref_name == $::env(MACRO_MASTER)" *]
if {![llength $macros]} { fail "no instance of $::env(MACRO_MASTER)" }
set gates [get_cells -quiet -filter "ref_name =~ $::env(CLOCK_GATE_CELLS)" *]
if {![llength $gates]} { fail "cells $::env(CLOCK_GATE_CELLS) match nothing" }
set groups [dict create \
  restore_read [list -from [objects cells $::env(RESTORE_READ_REGISTERS)] -to [objects cells $::env(RESTORE_OUTPUT_REGISTERS)]] \
  restore_output [list -to [objects ports $::env(RESTORE_PORTS)]] \
  free_list [list -to [objects cells $::env(FREE_LIST_REGISTERS)]] \
  sram_read [list -from $macros] \
  sram_write [list -to $macros] \
  rename_ready [list -from [objects ports $::env(RENAME_INPUTS)] -to [objects ports $::env(RENAME_READY)]] \
  branch_input [list -from [objects ports $::env(BRANCH_INPUTS)]] \
  rob_input [list -from [objects ports $::env(ROB_INPUTS)]] \
  core_to_bus [list -from [all_registers -clock [objects clocks $::env(CORE_CLOCK)]] -to [objects clocks $::env(BUS_CLOCK)]] \
  bus_to_core [list -from [all_registers -clock [objects clocks $::env(BUS_CLOCK)]] -to [objects clocks $::env(CORE_CLOCK)]] \
  gate_enable [list -to [get_pins -of_objects $gates -filter "name == ENA"]]]

# every path kept for the tables, with the load of each net it drives
set paths [open $out/paths.tsv w]
puts $paths "section\tgroup\trank\tside\tstart\tend\tedge\tslack_ps"
set nets [open $out/nets.tsv w]
puts $nets "section\tgroup\trank\tdriver\tnet\tpin_ff\twire_ff"
set kept {}
set scene [sta::cmd_scene]

proc keep {section group side count selection} {
  global paths nets kept scene
  set ends [lrange [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack {*}$selection] 0 [expr {$count - 1}]]
  if {![llength $ends]} { fail "$section $group matches no path" }
  set rank 0
  foreach end $ends {
    incr rank
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set edge [$end end_transition]
    puts $paths [join [list $section $group $rank $side [get_full_name $start] [get_full_name $finish] $edge \
      [format %.4f [get_property $end slack]]] \t]
    lappend kept [list $section $group $rank $side $start $finish $edge]
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set direction [sta::pin_direction $pin]
      if {[$pin is_top_level_port]} {
        if {$direction ne "input"} continue
        set net [get_nets -quiet [get_full_name $pin]]
      } else {
        if {$direction ne "output"} continue
        set net [get_nets -of_objects $pin]
      }
      if {![llength $net]} { fail "no net on [get_full_name $pin]" }
      puts $nets [join [list $section $group $rank [get_full_name $pin] [get_full_name $net] \
        [format %.4f [expr {[$net pin_capacitance $scene $side] * 1e15}]] \
        [format %.4f [expr {[$net wire_capacitance $scene $side] * 1e15}]]] \t]
    }
  }
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$selection \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 3 > $::out/${section}_$group.rpt
}

# sections of this mode and corner
set sections [split $::env(PATHS_SECTIONS) ,]
if {"setup_groups" in $sections} {
  dict for {group selection} $groups { keep setup $group max $::env(PATHS_COUNT) $selection }
}
if {"hold_groups" in $sections} {
  dict for {group selection} $groups { keep hold $group min 1 $selection }
}
if {"hold_worst" in $sections} {
  keep hold_worst all min $::env(PATHS_HOLD_COUNT) {}
}
close $paths
close $nets

# the same paths again, by start, end and edge, first with the sign-off parasitics and then with the raised ones
proc slack_between {side start finish edge} {
  set to [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}]
  set ends [find_timing_paths -path_delay $side -from $start $to $finish]
  if {![llength $ends]} { fail "no path from [get_full_name $start] to [get_full_name $finish]" }
  format %.4f [get_property [lindex $ends 0] slack]
}

if {$::env(PATHS_RAISED_SPEF) ne ""} {
  set again {}
  foreach path $kept {
    lassign $path section group rank side start finish edge
    lappend again [slack_between $side $start $finish $edge]
  }

  read_spef $::env(PATHS_RAISED_SPEF)
  puts $worst [format "raised\t%.4f\t%.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
  set stream [open $out/raised.tsv w]
  puts $stream "section\tgroup\trank\tslack_ps\traised_slack_ps"
  foreach path $kept slack $again {
    lassign $path section group rank side start finish edge
    puts $stream [join [list $section $group $rank $slack [slack_between $side $start $finish $edge]] \t]
  }
  close $stream
}
close $worst
puts "path groups: $::env(PATHS_MODE) $::env(PATHS_CORNER) done, [llength $kept] paths"
