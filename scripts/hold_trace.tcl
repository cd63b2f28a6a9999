proc fail {message} {
  puts "hold trace: FAIL $message"
  exit 1
}

foreach name {HOLD_TRACE_DEF HOLD_TRACE_SPEF HOLD_TRACE_SDC HOLD_TRACE_LIBS HOLD_TRACE_LEFS HOLD_TRACE_PATTERN
              HOLD_TRACE_GROUPS HOLD_TRACE_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [concat $::env(HOLD_TRACE_DEF) $::env(HOLD_TRACE_SPEF) $::env(HOLD_TRACE_SDC) $::env(HOLD_TRACE_LIBS) \
                $::env(HOLD_TRACE_LEFS)] {
  if {![file readable $path]} { fail "cannot read $path" }
}
set pattern $::env(HOLD_TRACE_PATTERN)
set wanted $::env(HOLD_TRACE_GROUPS)

# layout
foreach lef $::env(HOLD_TRACE_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_TRACE_DEF)
set block [ord::get_db_block]

proc is_hold {inst} {
  string match $::pattern [$inst getName]
}

# a chain's group is that of the first pin that it ends at, named as the hold buffer count names it
proc group_of {name pin} {
  set group [regsub -all {\\?\[[0-9]+\\?\]} $name {[]}]
  return "[regsub {\$.*$} $group {}]/$pin"
}

# chains of hold buffers, each from a head that no other hold buffer drives
set total 0
set heads {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set head 1
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      foreach driver [[$term getNet] getITerms] {
        if {[$driver isOutputSignal] && [is_hold [$driver getInst]]} { set head 0 }
      }
    }
  }
  if {$head} { lappend heads $inst }
}
if {$total == 0} { fail "no cell matches $pattern in $::env(HOLD_TRACE_DEF)" }

# each chain's buffers and the pins that it ends at
set endpoints {}
set chains [dict create]
set port_chains 0
foreach head $heads {
  set members {}
  set sinks {}
  set ports {}
  set stack [list $head]
  while {[llength $stack]} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend members [$inst getName]
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      foreach load [[$term getNet] getITerms] {
        if {![$load isInputSignal]} continue
        if {[is_hold [$load getInst]]} {
          lappend stack [$load getInst]
        } else {
          lappend sinks [list [[$load getInst] getName] [[$load getMTerm] getName]]
        }
      }
      foreach bterm [[$term getNet] getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
      }
    }
  }
  # a chain that meets an output port's minimum delay alone belongs to no group of registers
  if {![llength $sinks] && [llength $ports]} {
    incr port_chains
    continue
  }
  if {![llength $sinks]} { fail "the chain from [$head getName] ends at no pin" }
  set group [group_of {*}[lindex $sinks 0]]
  if {$group ni $wanted} continue
  dict incr chains $group
  dict set buffers_of [$head getName] [llength $members]
  foreach sink $sinks {
    if {[group_of {*}$sink] ne $group} continue
    lappend endpoints [list $group [join $sink /] [$head getName]]
  }
  dict incr buffer_count $group [llength $members]
}
foreach group $wanted {
  if {![dict exists $chains $group]} { fail "no chain of $pattern ends at a pin of group $group" }
}
puts "hold trace: $total hold buffers, [llength $endpoints] endpoints in [llength $wanted] groups, $port_chains chains end at output ports alone"

# with HOLD_TRACE_ALL, the other pins of each group too, for the population that the buffered ones came from
if {[info exists ::env(HOLD_TRACE_ALL)] && $::env(HOLD_TRACE_ALL)} {
  set buffered [dict create]
  foreach endpoint $endpoints {
    dict set buffered [lindex $endpoint 1] 1
  }
  set globs [lmap group $wanted { string map {{[]} *} [lindex [split $group /] 0] }]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach glob $globs {
      if {[string match $glob [string map {\\ {}} $name]]} { set match 1 }
    }
    if {!$match} continue
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      set pin [[$term getMTerm] getName]
      set group [group_of $name $pin]
      if {$group ni $wanted || [dict exists $buffered $name/$pin]} continue
      lappend endpoints [list $group $name/$pin none]
      incr added
    }
  }
  dict set buffers_of none 0
  puts "hold trace: $added endpoints without hold buffers added"
}

# timing at the one corner given, with the parasitics read again after the constraints, because the timer keeps
# the reduced net models that it made while the constraints were read
foreach lib $::env(HOLD_TRACE_LIBS) {
  read_liberty $lib
}
if {[llength [sta::scenes]] != 1} { fail "expected one corner, found [llength [sta::scenes]]" }
read_spef $::env(HOLD_TRACE_SPEF)
set ::clock_tree_built 1
source $::env(HOLD_TRACE_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(HOLD_TRACE_SPEF)

# outputs that drive nothing have no wire in the parasitics, and every other driver must have one
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "no parasitic annotation report" }
set loaded 0
foreach line [lrange [split $annotation \n] 1 end] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} continue
  set pin [get_pins -quiet $driver]
  if {[llength $pin] != 1} { fail "no pin $driver" }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr loaded }
}
if {$loaded > 0} { fail "$loaded of $unannotated drivers without parasitics in $::env(HOLD_TRACE_SPEF) have loads" }

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc instance_of {pin} {
  get_full_name [$pin instance]
}

proc cell_of {pin} {
  get_property [$pin instance] ref_name
}

# along a clock path from the register back to the root: the cell that drives the register's clock pin and the
# nearest clock gate above it
proc clock_drivers {pins} {
  set driver ""
  set gate none
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port]} {
      if {$driver eq ""} { set driver "port [get_full_name $pin]" }
      break
    }
    if {$driver eq ""} { set driver "[instance_of $pin] [cell_of $pin]" }
    if {[string match ICG* [cell_of $pin]]} {
      set gate [instance_of $pin]
      break
    }
  }
  return [list $driver $gate]
}

# every arrival at once, so that the clock pins' early and late arrivals can be read after the paths
set worst_hold [sta::worst_slack -min]
puts [format "hold trace: worst hold slack %.1f ps" $worst_hold]

# the worst hold path of each endpoint, read out in full before the next search, which frees the path
set traced {}
set untimed 0
foreach endpoint $endpoints {
  lassign $endpoint group name head
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { fail "$name matches [llength $pin] pins" }
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends] && $head eq "none"} {
    incr untimed
    continue
  }
  if {![llength $ends]} { fail "no hold path ends at $name" }
  set end [lindex $ends 0]
  if {[$end check_role] ne "hold"} { fail "the worst path to $name is a [$end check_role] check" }

  set points {}
  foreach point [get_property $end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  set launch_pins [lrange [[[$end path] start_path] pins] 1 end]
  set capture_pins [[$end target_clk_path] pins]
  lappend traced [list $group $name $head $points $launch_pins $capture_pins [ps [$end target_clk_delay]] \
    [ps [$end margin]] [ps [$end data_required_time]] [ps [$end data_arrival_time]] [ps [$end clk_skew]] \
    [get_property $end slack]]
}

proc clock_pin_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} { fail "no rising clock arrival at [get_full_name $pin]" }
  ps [$path arrival]
}

proc location {pin} {
  lassign [[sta::sta_to_db_inst [$pin instance]] getOrigin] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc number {value} {
  format %.3f $value
}

set table [open $::env(HOLD_TRACE_TABLE) w]
puts $table [join {group endpoint launch launch_register launch_clock_ps launch_driver launch_driver_cell launch_gate
  capture_register capture_clock_ps capture_driver capture_driver_cell capture_gate lead_ps derate_ps crpr_ps data_ps
  buffer_delay_ps data_without_buffers_ps library_hold_ps uncertainty_ps hold_requirement_ps slack_ps
  slack_without_buffers_ps buffers chain_head chain_buffers distance_um} \t]
foreach row $traced {
  lassign $row group name head points launch_pins capture_pins capture_late library_hold required arrival skew slack
  set launch_pin [lindex $points 0 0]
  set capture_clock_pin [lindex $capture_pins 0]

  # the launch at the register's clock pin, or at the input port itself
  if {[$launch_pin is_top_level_port]} {
    set launch_register [get_full_name $launch_pin]
    set launch_early [lindex $points 0 1]
    set launch_late $launch_early
    lassign {port port none} launch_driver launch_cell launch_gate
  } else {
    set launch_register [instance_of $launch_pin]
    set launch_clock_pin [lindex $launch_pins 0]
    if {$launch_clock_pin eq ""} { fail "no launch clock path on the hold path to $name" }
    set launch_early [clock_pin_arrival $launch_clock_pin min]
    set launch_late [clock_pin_arrival $launch_clock_pin max]
    lassign [clock_drivers $launch_pins] launch_driver launch_gate
    lassign [split $launch_driver " "] launch_driver launch_cell
  }
  lassign [clock_drivers $capture_pins] capture_driver capture_gate
  lassign [split $capture_driver " "] capture_driver capture_cell
  set capture_early [clock_pin_arrival $capture_clock_pin min]
  if {abs([clock_pin_arrival $capture_clock_pin max] - $capture_late) > 0.01} {
    fail "the capture clock of the hold path to $name is not the late arrival at its pin"
  }

  # Clock arrivals are midway between early and late, as the flow's clock reports take them. The path itself
  # launches early and captures late, and the derate is what that costs beyond the lead after the reconvergence
  # credit. The uncertainty and the credit come from the two sums that the path end gives.
  set both [expr {$launch_early - $capture_late - $skew}]
  set difference [expr {$required - $capture_late - $library_hold}]
  set uncertainty [expr {($both + $difference) / 2.0}]
  set crpr [expr {($both - $difference) / 2.0}]
  set launch_clock [expr {($launch_early + $launch_late) / 2.0}]
  set capture_clock [expr {($capture_early + $capture_late) / 2.0}]
  set lead [expr {$capture_clock - $launch_clock}]
  set derate [expr {$capture_late - $launch_early - $crpr - $lead}]
  set data [expr {$arrival - $launch_early}]
  if {abs($arrival - $required - $slack) > 0.01} { fail "the hold path to $name does not add up to its slack" }
  if {![info exists first_uncertainty]} { set first_uncertainty $uncertainty }
  if {$crpr < -0.01 || abs($uncertainty - $first_uncertainty) > 0.01} {
    fail [format "the hold path to %s gives %.3f ps of uncertainty and %.3f ps of reconvergence credit" $name $uncertainty $crpr]
  }

  # the hold buffers' cells and the nets that they drive, taken out of the data path
  set buffer_delay 0.0
  set buffers 0
  set run_start ""
  foreach point $points {
    lassign $point point_pin point_arrival
    set on_buffer [expr {![$point_pin is_top_level_port] && [string match $::pattern [instance_of $point_pin]]}]
    if {$on_buffer && $run_start eq ""} { set run_start $point_arrival }
    if {!$on_buffer && $run_start ne ""} {
      set buffer_delay [expr {$buffer_delay + $point_arrival - $run_start}]
      set run_start ""
    }
    if {$on_buffer && [sta::pin_direction $point_pin] eq "output"} { incr buffers }
  }
  if {$run_start ne ""} { fail "the hold path to $name ends inside a hold buffer" }

  set distance ""
  if {![$launch_pin is_top_level_port]} {
    lassign [location $launch_pin] launch_x launch_y
    lassign [location $capture_clock_pin] capture_x capture_y
    set distance [format %.2f [expr {abs($launch_x - $capture_x) + abs($launch_y - $capture_y)}]]
  }
  puts $table [join [list $group $name [get_full_name $launch_pin] $launch_register [number $launch_clock] \
    $launch_driver $launch_cell $launch_gate [instance_of $capture_clock_pin] [number $capture_clock] $capture_driver \
    $capture_cell $capture_gate [number $lead] [number $derate] [number $crpr] [number $data] [number $buffer_delay] \
    [number [expr {$data - $buffer_delay}]] [number $library_hold] [number $uncertainty] \
    [number [expr {$library_hold + $uncertainty}]] [number $slack] [number [expr {$slack - $buffer_delay}]] $buffers \
    $head [dict get $buffers_of $head] $distance] \t]
}
close $table
dict for {group count} $chains {
  puts "hold trace: $group $count chains, [dict get $buffer_count $group] buffers"
}
if {$untimed} { puts "hold trace: $untimed pins without buffers have no hold path, constant or unclocked" }
puts "hold trace: [llength $traced] hold paths in $::env(HOLD_TRACE_TABLE)"
