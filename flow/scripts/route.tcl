source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/routed.tcl
load_clocked_design grt
set out $::env(BUILD)/route
file mkdir $out

detailed_route -output_drc $out/drc.rpt -verbose 1
set violations [count_drc $out/drc.rpt]
puts "route: $violations violations left by the router"

# the kit's technology LEF has no antenna rules, so this check cannot find anything on ASAP7; it stays for other kits
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "route: $antennas antenna violations"
if {$antennas} { fail "$antennas nets break the antenna rules" }

save_design route
