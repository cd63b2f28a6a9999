export DESIGN ?= vcr
# the implementation level: vcr, its derivative vcr_compact, its speed grade vcr_fast or its power-recovery level vcr_lp,
# whose settings follow at the end
export LEVEL ?= $(DESIGN)
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# kit
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEF_FILES = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
# the macro has a typical view only, which serves both corners
export MACRO_SLOW_LIB_FILES = $(LIB_DIR)/fakeregfile_128x64.lib
export MACRO_FAST_LIB_FILES = $(MACRO_SLOW_LIB_FILES)
export KIT_SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export SET_RC_TCL = $(KIT_SET_RC_TCL)
export TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SIGNOFF_SDC_DIR = /opt/signoff

vt_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)

# synthesis
export VT_LIST ?= RVT LVT SLVT
export SLOW_LIB_FILES = $(call vt_libs,$(VT_LIST),SS)
export FAST_LIB_FILES = $(call vt_libs,$(VT_LIST),FF)
export SDC_FILE ?= constraints/vcr_func.sdc
export SHIFT_SDC_FILE ?= constraints/vcr_shift.sdc
export SYNTH_PARAMETERS ?=
export SYNTH_EFFORT ?= medium
# flops without a scan twin of the same polarity, latches and scan flops are left out, and so are the weak
# stacked gates (xp33 drive, three inputs or more), which are slow at the slow corner and banned by the kit update
BASE_DONT_USE_CELLS = DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL* SDF* HB* \
  NAND3xp33* NOR3xp33* AOI*xp33* OAI*xp33* A2O1A1Ixp33* O2A1O1Ixp33*
export DONT_USE_CELLS ?= $(BASE_DONT_USE_CELLS)

# floorplan
export CORE_UTILIZATION ?= 52
export ASPECT_RATIO ?= 4
export CORE_MARGIN ?= 2.16
export TAP_CELL ?= TAPCELL_ASAP7_75t_R
export TAP_DISTANCE ?= 25
export MACRO_CHANNEL ?= 12
export MACRO_HALO ?= 1.0
export PLACE_SITE ?= asap7sc7p5t
export MIN_ROUTING_LAYER ?= M2
export MAX_ROUTING_LAYER ?= M7
export MIN_CLOCK_ROUTING_LAYER ?= M4
export PIN_LAYER_NORTH_SOUTH ?= M5
export PIN_LAYER_WEST_EAST ?= M4

# power grid
export PDN_M5_WIDTH ?= 0.12
export PDN_M5_PITCH ?= 5.4
export PDN_M5_OFFSET ?= 0.3
export PDN_M6_WIDTH ?= 0.288
export PDN_M6_PITCH ?= 5.4
export PDN_M6_OFFSET ?= 0.513
export PDN_M7_WIDTH ?= 0.544
export PDN_M7_PITCH ?= 21.6
export PDN_M7_OFFSET ?= 2.0
export PDN_MESH_WIDTH ?= 1.6
export PDN_MESH_PITCH ?= 10.8
export PDN_MESH_OFFSET ?= 2.0
export PDN_MACRO_M5_WIDTH ?= 0.12
export PDN_MACRO_M5_PITCH ?= 2.4
export PDN_MACRO_M5_OFFSET ?= 0.6

# scan
export SCAN_FLOP ?= SDFHx1_ASAP7_75t
export SCAN_ENABLE_PORT ?= scan_en
export SCAN_CHAIN_LIMIT ?= 400

# placement
export PLACE_DENSITY ?= 0.62
export SETUP_SLACK_MARGIN ?= 0

# reports
export WIRE_CAP_RAISE ?= 1.12

# timing corners from the clock tree on, passed to each back-end stage
CORNERS ?= slow fast
export MACRO_MASTER ?= fakeregfile_128x64

# clock tree
export CTS_WIRE_LAYER ?= M5
# the macro clocks are built to lead their flops by CTS_MACRO_LEAD at the slow corner, and each macro's clock
# gate is then sized to bring the lead into the planned band at both corners
export CTS_MACRO_LEAD ?= 45
# the band aimed at lies 1 ps inside the planned 20 to 30 ps, for the drift of the last routing
export CTS_MACRO_LEAD_MIN ?= 21
export CTS_MACRO_LEAD_MAX ?= 29
export CTS_MACRO_GATES ?= $(foreach size,x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC,$(foreach vt,R L SL,ICG$(size)_ASAP7_75t_$(vt)))
export CTS_MAX_SKEW ?= 20
# LVT clock buffers keep the insertion delay, and with it the derated share of every port budget, near 300 ps
export CTS_BUF_LIST ?= BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_DELAY_BUFFER ?= BUFx2_ASAP7_75t_L
export CTS_ACLK_TOLERANCE ?= 8
export PORT_REGISTER_SKEW ?= 20
export CTS_SETUP_MARGIN ?= 20
export HOLD_SLACK_MARGIN ?= 5

# global route
# horizontal wires over the macros have M6 alone, so the upper layers keep more of their tracks
export GRT_LOWER_LAYERS ?= M2-M4
export GRT_LOWER_ADJUSTMENT ?= 0.25
export GRT_UPPER_LAYERS ?= M5-M7
export GRT_UPPER_ADJUSTMENT ?= 0.10
export GRT_SETUP_MARGIN ?= 10

# fill, supply rails only, in each threshold voltage to continue its implant
export FILL_CELLS ?= $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# extraction and the routed repair
export KIT_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export RCX_RULES ?= $(KIT_RCX_RULES)
export ECO_SETUP_MARGIN ?= 0
# with 1, the routed repair leaves the paths from input to output ports to sign-off (flow/scripts/eco.tcl)
export ECO_LEAVE_FEEDTHROUGHS ?= 0

ifeq ($(LEVEL),vcr_compact)
include flow/vcr_compact.mk
endif
ifeq ($(LEVEL),vcr_fast)
include flow/vcr_fast.mk
endif
ifeq ($(LEVEL),vcr_lp)
include flow/vcr_lp.mk
endif
