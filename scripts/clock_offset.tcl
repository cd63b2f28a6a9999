proc fail {message} {
  puts "clock offset: FAIL $message"
  exit 1
}

proc setting {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# inputs
set mode [setting OFFSET_MODE]
set corner [setting OFFSET_CORNER]
if {$mode ni {func shift}} { fail "mode '$mode' is neither func nor shift" }
set libraries [setting OFFSET_LIBS]
if {![llength $libraries]} { fail "no Liberty file given for $corner" }
set inputs [list design [setting OFFSET_DEF] parasitics [setting OFFSET_SPEF] constraints [setting OFFSET_SDC]]
foreach library $libraries {
  lappend inputs Liberty $library
}
foreach {role file} $inputs {
  if {$file eq "" || ![file isfile $file]} { fail "no $role file '$file'" }
}

foreach library $libraries {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(OFFSET_DEF)
read_spef $::env(OFFSET_SPEF)
read_sdc $::env(OFFSET_SDC)
if {![info exists ::clock_offset]} { fail "$::env(OFFSET_SDC) sets no clock_offset" }

set report [open $::env(OFFSET_REPORT) w]
puts $report "mode\tcorner\tpaths\tcheck\toffset_ps\tslack_ps\tdelay_ps\tstart\tend"

# worst path of a selection, with its delay from the start point on
proc worst {label check selection} {
  set paths [find_timing_paths {*}$selection -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { fail "$label matches no path" }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  puts $::report [join [list $::mode $::corner $label $check $::clock_offset [format %.1f [get_property $path slack]] \
    [format %.1f $delay] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
}

# crossings between the clocks, both ways
foreach {label launch capture} {clk_to_aclk clk aclk aclk_to_clk aclk clk} {
  set selection [list -from [all_registers -clock [get_clocks $launch]] -to [get_clocks $capture]]
  worst $label max $selection
  worst $label min $selection
}

# scan_en to the scan enables of the flops and the test enables of the clock gates, whose longest delay is taken
# over the worst setup paths, since the capture clocks spread far less than the enable's tree
if {$mode eq "shift"} {
  set enable [get_ports $::env(SCAN_ENABLE_PORT)]
  worst scan_en min [list -from $enable]
  set paths [find_timing_paths -from $enable -path_delay max -group_path_count 500 -endpoint_path_count 1]
  if {![llength $paths]} { fail "scan_en reaches no timed pin" }
  set longest ""
  set slack ""
  foreach path $paths {
    set points [get_property $path points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    if {$longest eq "" || $delay > [lindex $longest 0]} {
      set longest [list $delay [get_full_name [get_property $path endpoint]]]
    }
    if {$slack eq "" || [get_property $path slack] < $slack} { set slack [get_property $path slack] }
  }
  lassign $longest delay finish
  puts $report [join [list $mode $corner scan_en max $clock_offset [format %.1f $slack] [format %.1f $delay] \
    $::env(SCAN_ENABLE_PORT) $finish] \t]
}
close $report
puts "clock offset: $mode at $corner done"
