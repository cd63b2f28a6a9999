# vcr_fast: the same RTL with clk at 1.0 GHz, in the outline of release 1.0, on the updated kit from synthesis on
BUILD = build/vcr_fast
include flow/updated_kit.mk
SDC_FILE = constraints/vcr_fast_func.sdc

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
# a leaf takes no sinks more than 40 um apart, so that a gate whose flops lie in a long line gets no leaf that
# bridges the gaps, which took skew and hold buffers
export CTS_CLUSTER_DIAMETER = 40
LEVEL_CTS_VARS = CTS_MACRO_SLEW_MAX CTS_CLUSTER_DIAMETER

# the rn_ready feedthrough is read 52 ps worse for setup by the flow than by sign-off (-25.3 against +27.1 ps on
# the layout of commit 22e4a60), and the routed repair, going by that end, left the port input paths to the
# free-list banks missed by up to 4.3 ps at sign-off; the routed repair leaves the feedthrough to sign-off
export ECO_LEAVE_FEEDTHROUGHS = 1

# SLVT cells go back to RVT or LVT after closure wherever their paths keep the margins
VT_RECOVERY = yes
