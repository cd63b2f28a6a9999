BACKEND_ENV = CORNERS='$(CORNERS)'

.PHONY: cts grt route final

cts: $(BUILD)/cts/$(DESIGN).odb
grt: $(BUILD)/grt/$(DESIGN).odb
route: $(BUILD)/eco/$(DESIGN).odb

CTS_VARS = CORNERS MACRO_MASTER CTS_WIRE_LAYER CTS_MACRO_LEAD CTS_MACRO_LEAD_MIN CTS_MACRO_LEAD_MAX CTS_MACRO_GATES $(LEVEL_CTS_VARS) \
  SCAN_CHAIN_LIMIT SCAN_FLOP CTS_MAX_SKEW CTS_BUF_LIST CTS_DELAY_BUFFER CTS_ACLK_TOLERANCE PORT_REGISTER_SKEW CTS_SETUP_MARGIN HOLD_SLACK_MARGIN FAST_LIB_FILES
$(BUILD)/cts/inputs.sha: $(BUILD)/detail/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/detail/$(DESIGN).odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/clock_reports.tcl \
	  $(FLOW_SCRIPTS)/scan_chains.tcl $(wildcard $(TOOL_HOOKS)/clock_tree.tcl),$(CTS_VARS))
$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(BACKEND_ENV) $(PNR) $(FLOW_SCRIPTS)/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || { tail -30 $(BUILD)/cts/cts.log; exit 1; }

GRT_VARS = CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER GRT_LOWER_LAYERS GRT_LOWER_ADJUSTMENT GRT_UPPER_LAYERS \
  GRT_UPPER_ADJUSTMENT GRT_SETUP_MARGIN HOLD_SLACK_MARGIN
$(BUILD)/grt/inputs.sha: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/cts/$(DESIGN).odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/grt.tcl,$(GRT_VARS))
$(BUILD)/grt/$(DESIGN).odb: $(BUILD)/grt/inputs.sha
	$(BACKEND_ENV) $(PNR) $(FLOW_SCRIPTS)/grt.tcl > $(BUILD)/grt/grt.log 2>&1 || { tail -30 $(BUILD)/grt/grt.log; exit 1; }

$(BUILD)/route/inputs.sha: $(BUILD)/grt/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/grt/$(DESIGN).odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/route.tcl $(FLOW_SCRIPTS)/routed.tcl,CORNERS)
$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	$(BACKEND_ENV) $(PNR) $(FLOW_SCRIPTS)/route.tcl > $(BUILD)/route/route.log 2>&1 || { tail -30 $(BUILD)/route/route.log; exit 1; }

$(BUILD)/fill/inputs.sha: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/route/$(DESIGN).odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/fill.tcl,CORNERS FILL_CELLS)
$(BUILD)/fill/$(DESIGN).odb: $(BUILD)/fill/inputs.sha
	$(BACKEND_ENV) $(PNR) $(FLOW_SCRIPTS)/fill.tcl > $(BUILD)/fill/fill.log 2>&1 || { tail -30 $(BUILD)/fill/fill.log; exit 1; }

ECO_VARS = CORNERS RCX_RULES ECO_SETUP_MARGIN ECO_LEAVE_FEEDTHROUGHS HOLD_SLACK_MARGIN FILL_CELLS CTS_MACRO_LEAD_MIN CTS_MACRO_LEAD_MAX CTS_MACRO_GATES $(LEVEL_CTS_VARS)
$(BUILD)/eco/inputs.sha: $(BUILD)/fill/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/fill/$(DESIGN).odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/routed.tcl \
	  $(FLOW_SCRIPTS)/clock_reports.tcl,$(ECO_VARS))
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	$(BACKEND_ENV) $(PNR) $(FLOW_SCRIPTS)/eco.tcl > $(BUILD)/eco/eco.log 2>&1 || { tail -30 $(BUILD)/eco/eco.log; exit 1; }

# SLVT cells back to RVT or LVT where their paths keep the margins, on the levels that set VT_RECOVERY = yes
FINAL_SOURCE = $(if $(filter yes,$(VT_RECOVERY)),vt_recovery,eco)
ifeq ($(VT_RECOVERY),yes)
export VT_RECOVERY_SETUP_MARGIN ?= 10
export VT_RECOVERY_HOLD_MARGIN ?= 5
VT_RECOVERY_VARS = CORNERS RCX_RULES VT_RECOVERY_SETUP_MARGIN VT_RECOVERY_HOLD_MARGIN
.PHONY: vt-recovery vt-recovery-fails
vt-recovery: $(BUILD)/vt_recovery/$(DESIGN).odb
$(BUILD)/vt_recovery/inputs.sha: $(BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/eco/$(DESIGN).odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/vt_recovery.tcl $(FLOW_SCRIPTS)/routed.tcl,$(VT_RECOVERY_VARS))
$(BUILD)/vt_recovery/$(DESIGN).odb: $(BUILD)/vt_recovery/inputs.sha
	$(BACKEND_ENV) $(PNR) $(FLOW_SCRIPTS)/vt_recovery.tcl > $(BUILD)/vt_recovery/vt_recovery.log 2>&1 \
	  || { tail -30 $(BUILD)/vt_recovery/vt_recovery.log; exit 1; }
	@grep '^vt_recovery:' $(BUILD)/vt_recovery/vt_recovery.log

# a setup margin below zero lets the swaps break setup that the input met, and the stage must then fail
VT_RECOVERY_TEST_DIR = $(BUILD)/tests/vt_recovery
vt-recovery-fails: $(BUILD)/eco/$(DESIGN).odb
	@mkdir -p $(VT_RECOVERY_TEST_DIR)
	@$(BACKEND_ENV) VT_RECOVERY_SETUP_MARGIN=-100 VT_RECOVERY_TARGET_DIR=$(VT_RECOVERY_TEST_DIR) $(PNR) $(FLOW_SCRIPTS)/vt_recovery.tcl \
	  > $(VT_RECOVERY_TEST_DIR)/vt_recovery.log 2>&1; status=$$?; \
	  grep '^ERROR' $(VT_RECOVERY_TEST_DIR)/vt_recovery.log; \
	  if [ $$status -eq 0 ]; then echo "the Vt recovery passed swaps that break setup"; exit 1; fi; \
	  grep -q '^ERROR: worst setup_slow slack is .* after the swaps' $(VT_RECOVERY_TEST_DIR)/vt_recovery.log \
	    || { echo "the Vt recovery failed for another reason"; exit 1; }; \
	  echo "the Vt recovery failed on swaps that break setup, as it must"
endif

FINAL_DIR = $(BUILD)/final
$(FINAL_DIR)/inputs.sha: $(BUILD)/$(FINAL_SOURCE)/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/$(FINAL_SOURCE)/$(DESIGN).odb $(FLOW_COMMON) $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/routed.tcl,CORNERS RCX_RULES FILL_CELLS TAP_CELL)
$(FINAL_DIR)/$(DESIGN).odb: $(FINAL_DIR)/inputs.sha
	$(BACKEND_ENV) FINAL_SOURCE=$(FINAL_SOURCE) $(PNR) $(FLOW_SCRIPTS)/final.tcl > $(FINAL_DIR)/final.log 2>&1 || { tail -30 $(FINAL_DIR)/final.log; exit 1; }

# the macro has no layout of its own, so its cell stays empty in the GDS
GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY ?= fakeregfile_.*
GDS_VARS = TECH_LEF SC_LEF_FILES MACRO_LEF_FILES GDS_FILES GDS_ALLOW_EMPTY
$(FINAL_DIR)/gds.sha: $(FINAL_DIR)/$(DESIGN).def FORCE
	$(call stamp,$(FINAL_DIR)/$(DESIGN).def scripts/def_to_gds.py,$(GDS_VARS))
$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/gds.sha
	$(PYTHON_EXE) scripts/def_to_gds.py $(FINAL_DIR)/$(DESIGN).def $@.new --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) \
	  --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' > $(FINAL_DIR)/gds.log 2>&1 || { tail $(FINAL_DIR)/gds.log; exit 1; }
	mv $@.new $@

# timing of the routed design in each mode, and in the functional mode with M1 to M7 capacitance raised
TIMING = $(BACKEND_ENV) TIMING_SPEF=$(1) TIMING_SDC=$(2) TIMING_DIR=$(FINAL_DIR)/reports/$(3) TIMING_LABEL=$(3) \
  TIMING_CLOCKS=$(4) $(PNR) $(FLOW_SCRIPTS)/timing.tcl > $(FINAL_DIR)/reports/$(3).log 2>&1 || { tail -20 $(FINAL_DIR)/reports/$(3).log; exit 1; }
FINAL_REPORTS = $(FINAL_DIR)/reports/summary.txt
# a level extracted with the updated kit's rules is timed at them alone
FINAL_RAISED_TIMING ?= yes
FINAL_TIMING_MODES = func $(if $(filter no,$(FINAL_RAISED_TIMING)),,func_raised_cap)
$(FINAL_REPORTS): $(FINAL_DIR)/$(DESIGN).odb $(FLOW_SCRIPTS)/timing.tcl $(FLOW_SCRIPTS)/clock_reports.tcl scripts/scale_spef_cap.py
	@mkdir -p $(FINAL_DIR)/reports
	$(call TIMING,$(FINAL_DIR)/$(DESIGN).spef,$(SDC_FILE),func,1)
	$(call TIMING,$(FINAL_DIR)/$(DESIGN).spef,$(SHIFT_SDC_FILE),shift,0)
ifneq ($(FINAL_RAISED_TIMING),no)
	python3 scripts/scale_spef_cap.py $(FINAL_DIR)/$(DESIGN).spef $(FINAL_DIR)/$(DESIGN).raised.spef --factor $(WIRE_CAP_RAISE)
	$(call TIMING,$(FINAL_DIR)/$(DESIGN).raised.spef,$(SDC_FILE),func_raised_cap,1)
endif
	cat $(FINAL_DIR)/reports/*/slack.txt > $@.new
	for mode in $(FINAL_TIMING_MODES); do \
	  sed -n "s/^\(port registers:\|macro clocks lead\)/$$mode &/p" $(FINAL_DIR)/reports/$$mode/*.rpt >> $@.new; \
	done
	echo "router_violations $$(grep -c 'violation type:' $(BUILD)/eco/drc.rpt)" >> $@.new
	mv $@.new $@
	@cat $@

final: $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).png $(FINAL_REPORTS)
