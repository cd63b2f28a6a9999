# vcr_compact: the same RTL in a die of at most 20,000 um2, on the updated kit from synthesis on
BUILD = build/vcr_compact

# the kit update, derived from the kit into the level's own folder
KIT_UPDATE_DIR = $(BUILD)/kit
SET_RC_TCL = $(KIT_UPDATE_DIR)/setRC.tcl
RCX_RULES = $(KIT_UPDATE_DIR)/rcx_patterns.rules
include $(KIT_UPDATE_DIR)/banned_cells.mk
DONT_USE_CELLS = $(BASE_DONT_USE_CELLS) $(KIT_BANNED_CELLS)
LEVEL_SYNTH_INPUTS = $(SET_RC_TCL) $(RCX_RULES) $(KIT_UPDATE_DIR)/banned_cells.txt

# floorplan
# the tallest core of whole row steps whose 4:1 die stays within the outline, with the margin of vcr
export DIE_AREA_MAX = 20000
# the pins keep the order that the integration notes give for release 1.0
export PIN_ORDER_FILE = $(BUILD)/floorplan/release_pin_order.txt
LEVEL_FLOORPLAN_VARS = DIE_AREA_MAX PIN_ORDER_FILE
LEVEL_FLOORPLAN_INPUTS = $(PIN_ORDER_FILE)
$(PIN_ORDER_FILE): doc/integration.rst scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --write-order $< $@

# placement
# the cells fill about 63% of the core outside the macros and their halos
PLACE_DENSITY = 0.70

# reports
# the extraction carries the raised capacitance already
FINAL_RAISED_TIMING = no
# no cell of the banned classes is allowed anywhere in the derivative
TARGET_CHECK_ARGS = --banned-pct 0

# clock tree
# each macro clock gate is sized for the slew at its macro pin as well as its lead, 5 ps inside the 60 ps allowed
export CTS_MACRO_SLEW_MAX = 55
LEVEL_CTS_VARS = CTS_MACRO_SLEW_MAX
