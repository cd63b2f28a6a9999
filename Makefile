TOOLS_DIR := tools
include flow/config.mk
include $(TOOLS_DIR)/tools.mk

export BUILD ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 scripts/design_files.py design.json 2>/dev/null || ls rtl/*.sv)
export RTL_FILES
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

SYNTH_DIR = $(BUILD)/synth
export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
export SYNTH_STAGES_DIR = $(SYNTH_DIR)/stages
export SYNTH_REPORT_DIR = $(SYNTH_DIR)/reports

export FLOW_SCRIPTS = flow/scripts
FLOW_COMMON = $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/checks.tcl

# each stage reruns only when the hash of its inputs and settings changes, taken once the stage before is made
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) ; printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))') ; } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

.PHONY: synth floorplan global place reports run clean FORCE
.SECONDARY:
synth: $(SYNTH_NETLIST)
floorplan: $(BUILD)/pdn/$(DESIGN).odb
global: $(BUILD)/place/$(DESIGN).def
place: $(BUILD)/detail/$(DESIGN).def
reports: $(BUILD)/reports/summary.txt

SYNTH_VARS = SYNTH DESIGN VT_LIST DONT_USE_CELLS SYNTH_PARAMETERS SYNTH_EFFORT SLOW_LIB_FILES
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(TOOLS_DIR)/synth.tcl,$(SYNTH_VARS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_REPORT_DIR)
	rm -rf $(SYNTH_STAGES_DIR)
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@tail -3 $(SYNTH_DIR)/synth.log

FLOORPLAN_VARS = CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN CORE_HEIGHT TAP_CELL TAP_DISTANCE MACRO_CHANNEL MACRO_HALO \
  PIN_LAYER_NORTH_SOUTH PIN_LAYER_WEST_EAST MIN_ROUTING_LAYER MAX_ROUTING_LAYER
$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FILE) $(FLOW_COMMON) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/pins.tcl,$(FLOORPLAN_VARS))
$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(PNR) $(FLOW_SCRIPTS)/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || { tail -30 $(BUILD)/floorplan/floorplan.log; exit 1; }

PDN_VARS = $(filter PDN_%,$(.VARIABLES)) MACRO_HALO
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/floorplan/$(DESIGN).odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/pdn.tcl,$(PDN_VARS))
$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha
	$(PNR) $(FLOW_SCRIPTS)/pdn.tcl > $(BUILD)/pdn/pdn.log 2>&1 || { tail -30 $(BUILD)/pdn/pdn.log; exit 1; }

SCAN_VARS = SCAN_FLOP SCAN_ENABLE_PORT
$(BUILD)/scan/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/pdn/$(DESIGN).odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/scan.tcl,$(SCAN_VARS))
$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha
	$(PNR) $(FLOW_SCRIPTS)/scan.tcl > $(BUILD)/scan/scan.log 2>&1 || { tail -30 $(BUILD)/scan/scan.log; exit 1; }

PLACE_VARS = PLACE_DENSITY SCAN_CHAIN_LIMIT SCAN_FLOP
$(BUILD)/place/inputs.sha: $(BUILD)/scan/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/scan/$(DESIGN).odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_chains.tcl $(wildcard $(TOOL_HOOKS)/*.tcl),$(PLACE_VARS))
$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	$(PNR) $(FLOW_SCRIPTS)/place.tcl > $(BUILD)/place/place.log 2>&1 || { tail -30 $(BUILD)/place/place.log; exit 1; }

DETAIL_VARS = SETUP_SLACK_MARGIN
$(BUILD)/detail/inputs.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/place/$(DESIGN).odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/detail.tcl,$(DETAIL_VARS))
$(BUILD)/detail/$(DESIGN).odb: $(BUILD)/detail/inputs.sha
	$(PNR) $(FLOW_SCRIPTS)/detail.tcl > $(BUILD)/detail/detail.log 2>&1 || { tail -30 $(BUILD)/detail/detail.log; exit 1; }

REPORT_DIR = $(BUILD)/reports
REPORT_INPUTS = $(BUILD)/detail/$(DESIGN).odb $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/report.tcl $(SDC_FILE) \
  scripts/raise_wire_cap.py scripts/cell_report.py scripts/timing_summary.py
$(REPORT_DIR)/inputs.sha: $(BUILD)/detail/$(DESIGN).odb FORCE
	$(call stamp,$(REPORT_INPUTS),WIRE_CAP_RAISE SLOW_LIB_FILES)
$(REPORT_DIR)/summary.txt: $(REPORT_DIR)/inputs.sha $(BUILD)/detail/$(DESIGN).png
	python3 scripts/raise_wire_cap.py $(SET_RC_TCL) $(REPORT_DIR)/raised_rc.tcl --factor $(WIRE_CAP_RAISE)
	REPORT_RC_TCL=$(SET_RC_TCL) REPORT_DIR=$(REPORT_DIR)/kit_rc $(PNR) $(FLOW_SCRIPTS)/report.tcl > $(REPORT_DIR)/kit_rc.log 2>&1 \
	  || { tail -20 $(REPORT_DIR)/kit_rc.log; exit 1; }
	REPORT_RC_TCL=$(REPORT_DIR)/raised_rc.tcl REPORT_DIR=$(REPORT_DIR)/raised_rc $(PNR) $(FLOW_SCRIPTS)/report.tcl > $(REPORT_DIR)/raised_rc.log 2>&1 \
	  || { tail -20 $(REPORT_DIR)/raised_rc.log; exit 1; }
	python3 scripts/cell_report.py $(REPORT_DIR)/kit_rc/instances.tsv $(REPORT_DIR)/kit_rc/core.txt $(SLOW_LIB_FILES) > $@.new
	python3 scripts/timing_summary.py kit_rc $(REPORT_DIR)/kit_rc >> $@.new
	python3 scripts/timing_summary.py raised_rc $(REPORT_DIR)/raised_rc >> $@.new
	cp $(BUILD)/detail/$(DESIGN).png $(REPORT_DIR)/$(DESIGN).png
	mv $@.new $@
	@cat $@

# views of a saved stage, for pictures and the early sign-off run
$(BUILD)/%/$(DESIGN).def: $(BUILD)/%/$(DESIGN).odb
	DEF_SOURCE=$< DEF_TARGET=$@ $(PNR) $(FLOW_SCRIPTS)/write_def.tcl > $(@D)/write_def.log 2>&1 || { tail $(@D)/write_def.log; exit 1; }
export PICTURE_RESOLUTION ?= 0.4
$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).def $(FLOW_SCRIPTS)/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) $(FLOW_SCRIPTS)/picture.tcl > $(@D)/picture.log 2>&1 || { tail $(@D)/picture.log; exit 1; }

clean:
	rm -rf $(BUILD)

# a script of one's own in the flow's settings, as in make run SCRIPT=file.tcl
run:
	$(PNR) $(SCRIPT)

FORCE:
