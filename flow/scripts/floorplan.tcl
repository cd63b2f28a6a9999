source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
load_design synth
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# cell and macro area, flops counted as their scan twins
set scan_master [$db findMaster $::env(SCAN_FLOP)_R]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match DFF* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die and core
# the core height is a multiple of eight rows, so that a macro flush with its top edge
# keeps its M4 pins on the 48 nm tracks
set margin $::env(CORE_MARGIN)
set row_height 0.27
set row_step [expr {8 * $row_height}]
set ratio $::env(ASPECT_RATIO)
if {[info exists ::env(DIE_AREA_MAX)] && $::env(DIE_AREA_MAX) ne ""} {
  # an outline given as the largest die: the tallest core of whole steps that fits it
  set die_height_max [expr {sqrt($::env(DIE_AREA_MAX) / double($ratio))}]
  set core_height [expr {floor(($die_height_max - 2 * $margin) / $row_step + 1e-9) * $row_step}]
} elseif {[info exists ::env(CORE_HEIGHT)] && $::env(CORE_HEIGHT) ne ""} {
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
  set linear [expr {2.0 * $margin * ($ratio - 1.0)}]
  set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $ratio * $core_area)) / (2.0 * $ratio)}]
}
set core_height [expr {round($core_height / $row_step) * $row_step}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$ratio * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)
set_layers
puts [format "floorplan: cells %.1f um2 (flops as scan flops), macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# map macros are the ones that feed the restore bus, ordered by its bits
proc port_bit {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
  return 0
}

proc driving_macro {bterm limit} {
  set frontier [list [$bterm getNet]]
  set seen {}
  for {set level 0} {$level < $limit} {incr level} {
    set next {}
    set found {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          lappend found [$inst getName]
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] ne "CLK"} { lappend next [$input getNet] }
        }
      }
    }
    if {[llength $found]} { return [lindex [lsort -dictionary $found] 0] }
    set frontier $next
  }
  return ""
}

set restore_bits {}
foreach bterm [$block getBTerms] {
  if {[string match "rs_map*" [$bterm getName]]} {
    set macro [driving_macro $bterm 12]
    if {$macro eq ""} { error "floorplan: [$bterm getName] is fed by no macro" }
    dict lappend restore_bits $macro $bterm
  }
}
set map_macros [lsort -command {apply {{a b} {
  upvar restore_bits bits
  expr {[port_bit [[lindex [dict get $bits $a] 0] getName]] - [port_bit [[lindex [dict get $bits $b] 0] getName]]}
}}} [dict keys $restore_bits]]
dict for {macro bterms} $restore_bits {
  dict set restore_bits $macro [lsort -command {apply {{a b} {
    expr {[port_bit [$a getName]] - [port_bit [$b getName]]}
  }}} $bterms]
}
set epoch_macros [lsort -dictionary [lmap inst $macros {
  if {[dict exists $restore_bits [$inst getName]]} continue
  $inst getName
}]]
if {[llength $map_macros] != 6 || [llength $epoch_macros] != 6} {
  error "floorplan: expected six map and six epoch macros, found [llength $map_macros] and [llength $epoch_macros]"
}
puts "floorplan: map macros west to east: $map_macros"
puts "floorplan: epoch macros west to east: $epoch_macros"

# macro pairs
# back to back with their pins facing out, and the pair centres spread evenly with north and
# south taking turns, so that no two macros share a column
set macro_master [[$block findInst [lindex $map_macros 0]] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
# a common multiple of the site width and the M4 and M5 track pitches
set macro_grid 0.432
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set end_clearance [expr {1.5 * $::env(MACRO_CHANNEL) + $macro_width}]
set first_centre [expr {$core_left + $end_clearance}]
set centre_step [expr {($core_width - 2 * $end_clearance) / 5.0}]
set pair_spans {}
foreach {edge names slots} [list north $map_macros {0 2 4} south $epoch_macros {1 3 5}] {
  set y [expr {$edge eq "north" ? $core_top - $macro_height : $core_bottom}]
  foreach {west east} $names slot $slots {
    set centre [expr {round(($first_centre + $slot * $centre_step) / $macro_grid) * $macro_grid}]
    place_macro -macro_name $west -location [list [expr {$centre - $macro_width}] $y] -orientation R0 -exact
    place_macro -macro_name $east -location [list $centre $y] -orientation MY -exact
    dict lappend pair_spans $edge [list [expr {$centre - $macro_width}] [expr {$centre + $macro_width}] $west $east]
  }
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
check_macros $::env(MACRO_CHANNEL)

# taps and end caps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# pins
source $::env(FLOW_SCRIPTS)/pins.tcl

check_unplaced_pins
save_design floorplan
