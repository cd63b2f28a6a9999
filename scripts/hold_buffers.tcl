read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(HOLD_BUFFERS_DEF)
set block [ord::get_db_block]
set pattern $::env(HOLD_BUFFERS_PATTERN)

proc is_hold {inst} {
  return [string match $::pattern [$inst getName]]
}

# the sinks at the end of a chain of hold buffers
proc chain_sinks {inst} {
  set sinks {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      foreach load [[$term getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[is_hold $next]} {
          lappend sinks {*}[chain_sinks $next]
        } else {
          lappend sinks [list [$next getName] [[$load getMTerm] getName] [[$next getMaster] getName]]
        }
      }
      # a chain may also end at an output port, whose minimum output delay it meets
      foreach bterm [[$term getNet] getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [list [$bterm getName] "" port] }
      }
    }
  }
  return $sinks
}

# heads of chains: hold buffers not driven by another hold buffer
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
if {$total == 0} {
  puts "FAIL: no cell matches $pattern in $::env(HOLD_BUFFERS_DEF)"
  exit 1
}

# buffers counted against the register or macro pin that their chain ends at
array set by_group {}
array set by_kind {}
set ends 0
foreach head $heads {
  set count 0
  set stack [list $head]
  while {[llength $stack]} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    incr count
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        foreach load [[$term getNet] getITerms] {
          if {[$load isInputSignal] && [is_hold [$load getInst]]} { lappend stack [$load getInst] }
        }
      }
    }
  }
  set sinks [chain_sinks $head]
  if {[llength $sinks] == 0} {
    puts "FAIL: the chain from [$head getName] ends at no pin"
    exit 1
  }
  lassign [lindex $sinks 0] name pin master
  set group [regsub -all {\\?\[[0-9]+\\?\]} $name {[]}]
  set group [regsub {\$.*$} $group {}]
  if {$master eq "port"} {
    set kind "output port"
  } elseif {[string match fakeregfile* $master]} {
    set kind "macro input"
  } elseif {[string match SDF* $master] && $pin eq "SI"} {
    set kind "scan input"
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    set kind "register data or enable"
  } elseif {[string match ICG* $master]} {
    set kind "clock gate enable"
  } else {
    set kind "other cell"
  }
  if {$master eq "port"} { set group "port [regsub -all {\\?\[[0-9]+\\?\]} $name {[]}]" }
  incr by_group([list $group $pin]) $count
  incr by_kind($kind) $count
  incr ends
}

set report [open $::env(HOLD_BUFFERS_REPORT) w]
puts $report "hold buffers: $total in $ends chains, $::env(HOLD_BUFFERS_DEF)"
puts $report ""
puts $report "by the pin that a chain ends at"
foreach kind [lsort [array names by_kind]] {
  puts $report [format "  %-26s %6d" $kind $by_kind($kind)]
}
puts $report ""
puts $report "largest groups, by register or instance name with the indices left out"
set rows {}
foreach key [array names by_group] { lappend rows [list $by_group($key) {*}$key] }
foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 29] {
  lassign $row count group pin
  puts $report [format "  %6d  %s/%s" $count $group $pin]
}
close $report
puts "hold buffers: $total in $ends chains"
