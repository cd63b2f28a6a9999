TOOLS_DIR := tools
include flow/config.mk
include $(TOOLS_DIR)/tools.mk

export BUILD ?= build/$(LEVEL)
# a level with RTL files of its own names them in its design file; set here and not taken from the environment,
# because a make of another level exports its own list
DESIGN_FILE ?= design.json
RTL_FILES := $(shell python3 scripts/design_files.py $(DESIGN_FILE))
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files read from $(DESIGN_FILE))
endif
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
$(SYNTH_DIR)/inputs.sha: $(LEVEL_SYNTH_INPUTS) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(TOOLS_DIR)/synth.tcl $(LEVEL_SYNTH_INPUTS),$(SYNTH_VARS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_REPORT_DIR)
	rm -rf $(SYNTH_STAGES_DIR)
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@tail -3 $(SYNTH_DIR)/synth.log

FLOORPLAN_VARS = CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN CORE_HEIGHT TAP_CELL TAP_DISTANCE MACRO_CHANNEL MACRO_HALO \
  PIN_LAYER_NORTH_SOUTH PIN_LAYER_WEST_EAST MIN_ROUTING_LAYER MAX_ROUTING_LAYER $(LEVEL_FLOORPLAN_VARS)
$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) $(LEVEL_FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FILE) $(FLOW_COMMON) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/pins.tcl \
	  $(LEVEL_FLOORPLAN_INPUTS),$(FLOORPLAN_VARS))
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
	python3 scripts/raise_wire_cap.py $(KIT_SET_RC_TCL) $(REPORT_DIR)/raised_rc.tcl --factor $(WIRE_CAP_RAISE)
	REPORT_RC_TCL=$(KIT_SET_RC_TCL) REPORT_DIR=$(REPORT_DIR)/kit_rc $(PNR) $(FLOW_SCRIPTS)/report.tcl > $(REPORT_DIR)/kit_rc.log 2>&1 \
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
$(BUILD)/%/$(DESIGN).v: $(BUILD)/%/$(DESIGN).odb $(FLOW_SCRIPTS)/write_netlist.tcl
	NETLIST_SOURCE=$< NETLIST_TARGET=$@ $(PNR) $(FLOW_SCRIPTS)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail $(@D)/write_netlist.log; exit 1; }
export PICTURE_RESOLUTION ?= 0.4
$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).def $(FLOW_SCRIPTS)/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) $(FLOW_SCRIPTS)/picture.tcl > $(@D)/picture.log 2>&1 || { tail $(@D)/picture.log; exit 1; }

include $(TOOLS_DIR)/equiv.mk

# floorplan and scan targets, held on the globally placed design
FLOORPLAN_CHECK = openroad -no_init -exit -threads $(PNR_THREADS) scripts/check_floorplan.tcl
PLACED_DEF = $(BUILD)/place/$(DESIGN).def
.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(PLACED_DEF)
	FLOORPLAN_DEF=$< $(FLOORPLAN_CHECK) > $(BUILD)/place/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check|floorplan check)' $(BUILD)/place/check_floorplan.log; exit $$status

# the check must fail on a copy with one map macro turned to R180 and the core clock pin moved to the north edge
DAMAGED_DIR = $(BUILD)/tests/floorplan
check-floorplan-fails: $(PLACED_DEF)
	@mkdir -p $(DAMAGED_DIR)
	python3 tests/damage_def.py $< $(DAMAGED_DIR)/$(DESIGN).def \
	  --macro 'u_map_store.g_macro[0].u_sram.u_macro' --orientation S --pin clk --edge north
	FLOORPLAN_DEF=$(DAMAGED_DIR)/$(DESIGN).def $(FLOORPLAN_CHECK) > $(DAMAGED_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep '^FAIL' $(DAMAGED_DIR)/check_floorplan.log; \
	  if [ $$status -eq 0 ]; then echo "the floorplan check passed a damaged design"; exit 1; fi; \
	  grep -qF 'u_map_store.g_macro[0].u_sram.u_macro has orientation R180' $(DAMAGED_DIR)/check_floorplan.log \
	    || { echo "the floorplan check missed the turned macro"; exit 1; }; \
	  grep -qF 'clk is on the north edge' $(DAMAGED_DIR)/check_floorplan.log \
	    || { echo "the floorplan check missed the moved pin"; exit 1; }; \
	  echo "the floorplan check failed on the damaged design, as it must"

# every document that git tracks, or those named in DOCS_FILES, parses without a warning and finds its pictures
DOCS_DIR = build/docs
DOCS_FILES ?=
.PHONY: docs-check docs-check-fails
docs-check:
	python3 scripts/docs_check.py $(DOCS_FILES)

# the check must fail on a list-table with one misindented cell, a cell broken to column 0 and a missing picture
DOCS_CASES = tests/cases/docs
docs-check-fails:
	@mkdir -p $(DOCS_DIR)
	@for copy in list_table_cell table_cell_break missing_image; do \
	  python3 scripts/docs_check.py $(DOCS_CASES)/$$copy.rst > $(DOCS_DIR)/$$copy.log 2>&1; status=$$?; \
	  cat $(DOCS_DIR)/$$copy.log; \
	  if [ $$status -eq 0 ]; then echo "the docs check passed the $$copy copy"; exit 1; fi; \
	done; \
	grep -qF 'list_table_cell.rst:4: ERROR Error parsing content block for the "list-table" directive' \
	  $(DOCS_DIR)/list_table_cell.log || { echo "the docs check missed the misindented cell"; exit 1; }; \
	grep -qF 'table_cell_break.rst:19: WARNING Explicit markup ends without a blank line' \
	  $(DOCS_DIR)/table_cell_break.log || { echo "the docs check missed the broken cell"; exit 1; }; \
	grep -qF 'missing_image.rst:7: ERROR image runs/r06-overview.png not found' \
	  $(DOCS_DIR)/missing_image.log || { echo "the docs check missed the missing picture"; exit 1; }; \
	echo "the docs check failed on all three damaged copies, as it must"

.PHONY: signoff-docs
signoff-docs:
	$(MAKE) --no-print-directory docs-check docs-check-fails

# landing checks: the function checks and each design's steps run as five chains side by side, each chain in order and
# stopping at its first failure, with the threads of every step pinned
CI_THREADS ?= 3
CI_FUNCTION_THREADS ?= 6
CI_SIGNOFF_DIR ?= build/signoff
CI_LOG_DIR = $(CI_SIGNOFF_DIR)/ci
ci_chain_function = ci-function ci-assertions ci-docs
ci_chain_frozen = ci-global ci-equiv ci-early ci-floorplan ci-floorplan-fails
ci_chain_compact = ci-compact-global ci-compact-equiv ci-compact-early ci-compact-floorplan
ci_chain_fast = ci-fast-global ci-fast-equiv ci-fast-early ci-fast-floorplan
ci_chain_lp = ci-lp-global ci-lp-equiv ci-lp-early ci-lp-floorplan ci-lp-assertions
CI_CHAINS = function frozen compact fast lp
CI_STEPS = $(foreach chain,$(CI_CHAINS),$(ci_chain_$(chain)))
.PHONY: ci $(CI_STEPS) $(addprefix ci-chain-,$(CI_CHAINS))
ci:
	@rm -rf $(CI_LOG_DIR) && mkdir -p $(CI_LOG_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(words $(CI_CHAINS)) --output-sync=recurse $(addprefix ci-chain-,$(CI_CHAINS)); \
	passed=$$(cat $(CI_LOG_DIR)/*.steps | grep -c ' passed in '); failed=$$(cat $(CI_LOG_DIR)/*.steps | grep -c ' FAILED in '); \
	left=$$(( $(words $(CI_STEPS)) - passed - failed )); \
	echo "ci: $$passed passed, $$failed failed, $$left not run, in $$(( $$(date +%s) - start )) s"; \
	[ $$passed -eq $(words $(CI_STEPS)) ]

define ci_chain
ci-chain-$(1):
	@: > $$(CI_LOG_DIR)/$(1).steps; \
	for step in $$(ci_chain_$(1)); do \
	  echo "ci: $$$${step#ci-}"; start=$$$$(date +%s); \
	  if $$(MAKE) --no-print-directory $$$$step; then result=passed; else result=FAILED; fi; \
	  echo "ci: $$$${step#ci-} $$$$result in $$$$(( $$$$(date +%s) - start )) s" | tee -a $$(CI_LOG_DIR)/$(1).steps; \
	  [ $$$$result = passed ] || exit 1; \
	done
endef
$(foreach chain,$(CI_CHAINS),$(eval $(call ci_chain,$(chain))))

ci-function:
	signoff run signoff/$(DESIGN).toml -j $(CI_FUNCTION_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_DIR)/ci-function
ci-assertions:
	$(MAKE) --no-print-directory bench-assertions bench-assertions-fail
ci-global:
	$(MAKE) --no-print-directory global PNR_THREADS=$(CI_THREADS) SYNTH_THREADS=$(CI_THREADS)
ci-equiv:
	$(MAKE) --no-print-directory equiv PNR_THREADS=$(CI_THREADS) SYNTH_THREADS=$(CI_THREADS) EQUIV_THREADS=$(CI_THREADS)
ci-early:
	signoff run signoff/$(DESIGN).toml -j $(CI_THREADS) --early $(PLACED_DEF) --out $(CI_SIGNOFF_DIR)/ci-early
ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan PNR_THREADS=$(CI_THREADS)
ci-floorplan-fails:
	$(MAKE) --no-print-directory check-floorplan-fails PNR_THREADS=$(CI_THREADS)
ci-docs:
	$(MAKE) --no-print-directory docs-check docs-check-fails

# the derivative, the speed grade and the power-recovery level, each through global placement on the updated kit
define level_ci_steps
ci-$(1)-global:
	$$(MAKE) --no-print-directory LEVEL=$(2) BUILD=build/$(2) global PNR_THREADS=$$(CI_THREADS) SYNTH_THREADS=$$(CI_THREADS)
ci-$(1)-equiv:
	$$(MAKE) --no-print-directory LEVEL=$(2) BUILD=build/$(2) equiv PNR_THREADS=$$(CI_THREADS) SYNTH_THREADS=$$(CI_THREADS) \
	  EQUIV_THREADS=$$(CI_THREADS)
ci-$(1)-early:
	signoff run signoff/$(2).toml -j $$(CI_THREADS) --early build/$(2)/place/$$(DESIGN).def --out $$(CI_SIGNOFF_DIR)/ci-$(1)-early
ci-$(1)-floorplan:
	$$(MAKE) --no-print-directory LEVEL=$(2) BUILD=build/$(2) check-floorplan PNR_THREADS=$$(CI_THREADS)
endef
$(eval $(call level_ci_steps,compact,vcr_compact))
$(eval $(call level_ci_steps,fast,vcr_fast))
$(eval $(call level_ci_steps,lp,vcr_lp))

# the power-recovery level's own RTL with the bench's assertions and those on its new state, and the duty of its
# new clock gates on the workload run
ci-lp-assertions:
	$(MAKE) --no-print-directory LEVEL=vcr_lp BUILD=build/vcr_lp bench-assertions bench-assertions-fail activity activity-fails

clean:
	rm -rf $(BUILD)

# a script of one's own in the flow's settings, as in make run SCRIPT=file.tcl
run:
	$(PNR) $(SCRIPT)

FORCE:
include flow/backend.mk
include scripts/verify.mk
include flow/handoff.mk
include flow/update.mk
include scripts/paths.mk
include scripts/picture.mk
include scripts/clock.mk
include scripts/insertion.mk
include scripts/hold_trace.mk
include scripts/power.mk
include scripts/offset.mk
