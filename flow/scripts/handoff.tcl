read_db $::env(BUILD)/final/$::env(DESIGN).odb

# each layer that the block uses is blocked over its whole area, so the top routes no signal across the block
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN).lef

# taps and fillers have no logic and no timing view
set physical [concat $::env(TAP_CELL) $::env(FILL_CELLS)]
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/$::env(DESIGN).v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_DIR)/$::env(DESIGN)_pg.v
