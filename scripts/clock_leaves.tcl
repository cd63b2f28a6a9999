read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(CLOCK_LEAVES_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# names are printed without the escapes that DEF puts before brackets
proc plain {name} {
  string map {\\ {}} $name
}

proc fail {message} {
  puts "FAIL: [plain $message]"
  incr ::failures
}

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# patterns take * and ? alone, so that bus brackets in names match as written
proc glob_of {pattern} {
  string map {\\ \\\\ [ \\[ ] \\]} $pattern
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match [glob_of $pattern] $name]} { return 1 }
  }
  return 0
}

set gap [setting CLOCK_LEAVES_GAP 20.0]
set rows [setting CLOCK_LEAVES_ROWS 20]
set driver_patterns [setting CLOCK_LEAVES_DRIVERS {BUF* INV* ICG*}]
set gate_patterns [setting CLOCK_LEAVES_GATES {ICG*}]
set sink_patterns [setting CLOCK_LEAVES_SINKS {}]

# every pattern must name something in the design
set masters {}
set instances {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
  lappend instances [plain [$inst getName]]
}
foreach {variable patterns} [list CLOCK_LEAVES_DRIVERS $driver_patterns CLOCK_LEAVES_GATES $gate_patterns] {
  foreach pattern $patterns {
    if {[lsearch -glob [dict keys $masters] [glob_of $pattern]] < 0} {
      fail "$variable pattern $pattern matches no cell of the design"
    }
  }
}
foreach pattern $sink_patterns {
  if {[lsearch -glob $instances [glob_of $pattern]] < 0} {
    fail "CLOCK_LEAVES_SINKS pattern $pattern matches no instance of the design"
  }
}

# sinks: register clock pins by their LEF use, and every macro pin on a clock net, since the macro LEF marks none
proc sinks_of {net} {
  set sinks {}
  set others 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {[$master isBlock]} {
      set sink [expr {[$net getSigType] eq "CLOCK"}]
    } else {
      set sink [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![matches [$master getName] $::gate_patterns]}]
    }
    if {!$sink} {
      incr others
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend sinks [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [plain [$inst getName]]]
  }
  list $driver $sinks $others
}

# single linkage: the sinks are joined in the order of a minimum spanning tree, and a link longer than the gap
# starts a new group
proc groups_of {sinks gap} {
  set count [llength $sinks]
  set joined [lrepeat $count 0]
  set distance [lrepeat $count 1e30]
  set parent [lrepeat $count -1]
  set group [lrepeat $count 0]
  set sizes {}
  set widest 0.0
  for {set step 0} {$step < $count} {incr step} {
    set next -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $joined $i] && ($next < 0 || [lindex $distance $i] < [lindex $distance $next])} { set next $i }
    }
    lset joined $next 1
    if {$step == 0} {
      set label 0
      lappend sizes 0
    } else {
      set link [lindex $distance $next]
      set widest [expr {max($widest, $link)}]
      if {$link > $gap} {
        set label [llength $sizes]
        lappend sizes 0
      } else {
        set label [lindex $group [lindex $parent $next]]
      }
    }
    lset group $next $label
    lset sizes $label [expr {[lindex $sizes $label] + 1}]
    lassign [lindex $sinks $next] x0 y0
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $joined $i]} continue
      lassign [lindex $sinks $i] x1 y1
      set d [expr {hypot($x1 - $x0, $y1 - $y0)}]
      if {$d < [lindex $distance $i]} {
        lset distance $i $d
        lset parent $i $next
      }
    }
  }
  list $group $sizes $widest
}

# leaves
set leaves {}
set other_drivers {}
set named {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  lassign [sinks_of $net] driver sinks others
  if {![llength $sinks]} continue
  if {$driver eq "" || ![matches [[$driver getMaster] getName] $driver_patterns]} {
    lappend other_drivers [plain [$net getName]]
    continue
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set count [llength $sinks]
  set x_centre [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set y_centre [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set spread 0.0
  foreach x $xs y $ys {
    set spread [expr {max($spread, hypot($x - $x_centre, $y - $y_centre))}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lassign [groups_of $sinks $gap] group sizes widest

  # distance between the centroids of the two largest groups
  set apart 0.0
  if {[llength $sizes] > 1} {
    set centres {}
    foreach label [lrange [lsort -integer -decreasing -indices $sizes] 0 1] {
      set x_sum 0.0
      set y_sum 0.0
      foreach x $xs y $ys member $group {
        if {$member != $label} continue
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
      }
      lappend centres [list [expr {$x_sum / [lindex $sizes $label]}] [expr {$y_sum / [lindex $sizes $label]}]]
    }
    lassign $centres first second
    set apart [expr {hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1])}]
  }
  set leaf [list [plain [$net getName]] [plain [$driver getName]] [[$driver getMaster] getName] $count $others \
    $width $height [expr {$width + $height}] $spread [llength $sizes] [join [lsort -integer -decreasing $sizes] +] \
    $widest $apart]
  lappend leaves $leaf
  foreach sink $sinks {
    if {[matches [lindex $sink 2] $sink_patterns]} {
      lappend named $leaf
      break
    }
  }
}
if {![llength $leaves]} {
  fail "no clock leaf in $::env(CLOCK_LEAVES_DEF): no net from a clock buffer, inverter or gate reaches a register or macro clock pin"
}
if {[llength $other_drivers]} {
  puts "clock leaves: [llength $other_drivers] nets reach register clock pins from a driver outside CLOCK_LEAVES_DRIVERS\
    ([join [lrange $other_drivers 0 4] {, }])"
}
if {$failures} { exit 1 }

# report
proc row {stream leaf} {
  lassign $leaf net driver master count others width height hpwl spread groups sizes widest apart
  puts $stream [format "%9.1f %6d %-12s %7.1f %8.1f %5d %6d %8.1f %8.1f %8.1f  %-28s %-24s %s" $spread $groups $sizes \
    $widest $apart $count $others $width $height $hpwl $driver $master $net]
}
set header [format "%9s %6s %-12s %7s %8s %5s %6s %8s %8s %8s  %-28s %-24s %s" spread_um groups group_sinks gap_um apart_um \
  sinks others width_um height_um hpwl_um driver cell net]

set leaves [lsort -real -decreasing -index 8 $leaves]
set split [lsearch -all -inline -exact -integer -not -index 9 $leaves 1]
set report [open $::env(CLOCK_LEAVES_REPORT) w]
puts $report "clock leaves of $::env(CLOCK_LEAVES_DEF), with groups split where the nearest sinks lie over $gap um apart"
puts $report "spread is the largest distance of a sink from the centroid of its leaf, and gap the longest link that joins"
puts $report "its sinks into one group; apart is the distance between the centroids of its two largest groups, and others"
puts $report "are loads that are no register or macro clock pin"
puts $report ""
puts $report "worst [expr {min($rows, [llength $leaves])}] of [llength $leaves] leaves by spread"
puts $report $header
foreach leaf [lrange $leaves 0 [expr {$rows - 1}]] {
  row $report $leaf
}
puts $report ""
puts $report "[llength $split] leaves of more than one group"
if {[llength $split]} {
  puts $report $header
  foreach leaf $split {
    row $report $leaf
  }
}
if {[llength $sink_patterns]} {
  puts $report ""
  puts $report "leaves of the sinks [join $sink_patterns {, }]"
  puts $report $header
  foreach leaf $named {
    row $report $leaf
  }
}

lassign [lindex $leaves 0] net driver master count others width height hpwl spread groups
set summary [format "clock leaves: %d leaves, largest spread %.1f um at %s (driver %s, %d sinks, %d groups)" \
  [llength $leaves] $spread $net $driver $count $groups]
puts $report ""
puts $report $summary
close $report
puts $summary
set message "clock leaves: [llength $split] leaves of more than one group at a gap of $gap um"
if {[llength $split]} {
  lassign [lindex [lsort -real -decreasing -index 11 $split] 0] net driver master count others width height hpwl spread groups sizes widest
  append message [format ", the widest %.1f um at %s (%d sinks)" $widest $net $count]
}
puts $message
foreach leaf $named {
  lassign $leaf net driver master count others width height hpwl spread groups sizes widest apart
  puts [format "clock leaves: %s (driver %s, %d sinks) spreads %.1f um in %d groups (%s) %.1f um apart, gap %.1f um" \
    $net $driver $count $spread $groups $sizes $apart $widest]
}
