read_liberty $::env(LIBERTY_FILE)
set library [get_name [lindex [get_libs *] end]]
set cell [get_lib_cells $library/$::env(CELL_NAME)]

set stream [open $::env(PORT_LIST)]
set ports [split [string trim [read $stream]] \n]
close $stream

set missing {}
foreach port $ports {
  if {![llength [get_lib_pins -quiet $library/$::env(CELL_NAME)/$port]]} { lappend missing $port }
}
foreach port [lrange $missing 0 19] {
  puts "FAIL: $::env(LIBERTY_FILE) has no port $port"
}
if {[llength $missing]} {
  puts "liberty: FAIL, $::env(LIBERTY_FILE) lacks [llength $missing] of [llength $ports] ports"
  exit 1
}
puts "liberty: PASS, $::env(LIBERTY_FILE) read back as library $library with all [llength $ports] ports"
