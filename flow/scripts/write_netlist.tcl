read_db $::env(NETLIST_SOURCE)

# taps and end caps have no logic and no timing view
write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(NETLIST_TARGET)
