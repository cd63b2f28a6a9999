# vcr_lp: the power-recovery level at 900 MHz, with its own RTL files, in the outline of release 1.0, on the updated
# kit from synthesis on
BUILD = build/vcr_lp
include flow/updated_kit.mk
DESIGN_FILE = designs/vcr_lp.json

# floorplan
# the core of release 1.0, 34 steps of eight rows, in a die of 311.04 by 77.76 um
export CORE_HEIGHT = 73.44
export PIN_ORDER_FILE = $(BUILD)/floorplan/release_pin_order.txt
LEVEL_FLOORPLAN_VARS = CORE_HEIGHT PIN_ORDER_FILE
LEVEL_FLOORPLAN_INPUTS = $(PIN_ORDER_FILE)
$(PIN_ORDER_FILE): doc/integration.rst scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --write-order $< $@

# clock tree
# each macro clock gate is sized for the slew at its macro pin as well as its lead, 5 ps inside the 60 ps allowed
export CTS_MACRO_SLEW_MAX = 55
LEVEL_CTS_VARS = CTS_MACRO_SLEW_MAX
