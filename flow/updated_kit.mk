# the kit update, derived from the kit into the level's own folder, for the levels built on it from synthesis on
KIT_UPDATE_DIR = $(BUILD)/kit
SET_RC_TCL = $(KIT_UPDATE_DIR)/setRC.tcl
RCX_RULES = $(KIT_UPDATE_DIR)/rcx_patterns.rules
include $(KIT_UPDATE_DIR)/banned_cells.mk
DONT_USE_CELLS = $(BASE_DONT_USE_CELLS) $(KIT_BANNED_CELLS)
LEVEL_SYNTH_INPUTS = $(SET_RC_TCL) $(RCX_RULES) $(KIT_UPDATE_DIR)/banned_cells.txt

# the extraction carries the raised capacitance already
FINAL_RAISED_TIMING = no
# no cell of the banned classes is allowed anywhere
TARGET_CHECK_ARGS = --banned-pct 0
