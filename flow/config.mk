export DESIGN ?= vcr
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# kit
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEF_FILES = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_SLOW_LIB_FILES = $(LIB_DIR)/fakeregfile_128x64.lib
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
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
export SDC_FILE ?= constraints/vcr_func.sdc
export SYNTH_PARAMETERS ?=
export SYNTH_EFFORT ?= medium
# flops without a scan twin of the same polarity, latches and scan flops are left out, and so are the weak
# stacked gates (xp33 drive, three inputs or more), which are slow at the slow corner and banned by the kit update
export DONT_USE_CELLS ?= DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL* SDF* HB* \
  NAND3xp33* NOR3xp33* AOI*xp33* OAI*xp33* A2O1A1Ixp33* O2A1O1Ixp33*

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
