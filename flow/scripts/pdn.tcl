source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
load_design floorplan

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_MESH_WIDTH) -pitch $::env(PDN_MESH_PITCH) -offset $::env(PDN_MESH_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_MESH_WIDTH) -pitch $::env(PDN_MESH_PITCH) -offset $::env(PDN_MESH_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# cut pitches wider than the generated arrays, which break the cut spacing of V6 and the wires of V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid, with M5 straps over each macro to tie its M4 stripes
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo $::env(MACRO_HALO)
add_pdn_stripe -grid macro -layer M5 -width $::env(PDN_MACRO_M5_WIDTH) -pitch $::env(PDN_MACRO_M5_PITCH) -offset $::env(PDN_MACRO_M5_OFFSET)
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

check_supplies floorplan
save_design pdn
