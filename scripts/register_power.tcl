proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc power_of {inst} {
  sta::instance_power $inst [sta::cmd_scene]
}

foreach name {REGISTER_POWER_LIBS REGISTER_POWER_NETLIST REGISTER_POWER_SPEF REGISTER_POWER_SDC REGISTER_POWER_ACTIVITY
              REGISTER_POWER_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [concat $::env(REGISTER_POWER_LIBS) $::env(REGISTER_POWER_NETLIST) $::env(REGISTER_POWER_SPEF) \
                $::env(REGISTER_POWER_SDC) $::env(REGISTER_POWER_ACTIVITY)] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# the same libraries, layout, parasitics, port loads and activity as the sign-off power run
foreach lib $::env(REGISTER_POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(REGISTER_POWER_NETLIST)
link_design vcr
read_spef $::env(REGISTER_POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(REGISTER_POWER_SDC)

# the activity file keeps its figures in this namespace and annotates every pin and port from them
namespace eval ::so {}
source $::env(REGISTER_POWER_ACTIVITY)

# whole design as annotated, to compare with the sign-off table
set total 0.0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set total [expr {$total + [lindex [power_of $inst] 3]}]
}
puts [format "register power: design total %.6f mW as annotated" [expr {$total * 1e3}]]

set registers [all_registers -edge_triggered -cells]
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
if {[llength $registers] == 0 || [dict size $clock_pins] == 0} { fail "no edge-triggered register found" }

set table [open $::env(REGISTER_POWER_TABLE) w]
puts $table "instance\tcell\tannotated_w\tclock_internal_w\tclock_leakage_w"
set annotated [dict create]
foreach inst $registers {
  dict set annotated [get_full_name $inst] [lindex [power_of $inst] 3]
}

# every pin but the clock keeps its state probability and stops toggling, so what remains is the clock pin's
# internal power, weighted by the states that its when conditions name, and the leakage. The duties are read
# first, because reading one after a change propagates the activity of the whole design again.
set resting {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[dict exists $clock_pins [get_full_name $pin]]} continue
    lappend resting $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $resting {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set clocked 0.0
foreach inst $registers {
  set name [get_full_name $inst]
  lassign [power_of $inst] internal switching leakage all
  if {$switching != 0.0} { fail "$name still switches with its data pins at rest" }
  set clocked [expr {$clocked + $internal}]
  puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] [dict get $annotated $name] \
                       $internal $leakage] \t]
}
close $table
puts [format "register power: %d registers, %d data and output pins at rest, clock pins %.6f mW" \
        [llength $registers] [expr {[llength $resting] / 2}] [expr {$clocked * 1e3}]]
puts "register power: PASS"
