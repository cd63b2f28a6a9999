# vcr_compact: the same RTL in a die of at most 20,000 um2, on the updated kit from synthesis on
BUILD = build/vcr_compact
include flow/updated_kit.mk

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

# clock tree
# each macro clock gate is sized for the slew at its macro pin as well as its lead, 5 ps inside the 60 ps allowed
export CTS_MACRO_SLEW_MAX = 55
LEVEL_CTS_VARS = CTS_MACRO_SLEW_MAX
