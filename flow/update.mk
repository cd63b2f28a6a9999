# the late kit update as an ECO on the frozen routed database, in its own build folder
ECO_BUILD = build/$(DESIGN)_eco
FROZEN_BUILD = build/$(DESIGN)
FROZEN_FINAL = $(FROZEN_BUILD)/final
ECO_FINAL = $(ECO_BUILD)/final
KIT_UPDATE_DIR ?= $(ECO_BUILD)/kit

.PHONY: kit-update kit-update-fails eco eco-reports eco-check eco-check-fails eco-handoff eco-verify

# banned cells and their replacements, from the kit's Liberty of every threshold voltage
KIT_UPDATE_VTS = RVT LVT SLVT
KIT_UPDATE_LIBS = $(foreach vt,$(KIT_UPDATE_VTS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_*.lib*)))
KIT_UPDATE_FAST_LIBS = $(subst _SS_,_FF_,$(KIT_UPDATE_LIBS))
BANNED_CELLS = $(KIT_UPDATE_DIR)/banned_cells
KIT_UPDATE_VARS = KIT_UPDATE_LIBS KIT_UPDATE_FAST_LIBS WIRE_CAP_RAISE KIT_SET_RC_TCL KIT_RCX_RULES
$(KIT_UPDATE_DIR)/inputs.sha: FORCE
	$(call stamp,scripts/banned_cells.py scripts/raise_wire_cap.py scripts/scale_rcx_cap.py $(KIT_SET_RC_TCL) $(KIT_RCX_RULES),$(KIT_UPDATE_VARS))

$(BANNED_CELLS).tcl $(BANNED_CELLS).txt $(KIT_UPDATE_DIR)/replacements.tcl &: $(KIT_UPDATE_DIR)/inputs.sha
	python3 scripts/banned_cells.py $(KIT_UPDATE_LIBS) --compare $(KIT_UPDATE_FAST_LIBS) --tcl $(BANNED_CELLS).tcl \
	  --list $(BANNED_CELLS).txt --replacements $(KIT_UPDATE_DIR)/replacements.tcl > $(BANNED_CELLS).log 2>&1 \
	  || { cat $(BANNED_CELLS).log; exit 1; }
	@cat $(BANNED_CELLS).log

# wire capacitance of M1 to M7 raised, for placement and repair and for extraction
ECO_SET_RC_TCL = $(KIT_UPDATE_DIR)/setRC.tcl
ECO_RCX_RULES = $(KIT_UPDATE_DIR)/rcx_patterns.rules
$(ECO_SET_RC_TCL): $(KIT_UPDATE_DIR)/inputs.sha
	python3 scripts/raise_wire_cap.py $(KIT_SET_RC_TCL) $@ --factor $(WIRE_CAP_RAISE) --layers M1,M2,M3,M4,M5,M6,M7
$(ECO_RCX_RULES): $(KIT_UPDATE_DIR)/inputs.sha
	python3 scripts/scale_rcx_cap.py scale $(KIT_RCX_RULES) $@ --factor $(WIRE_CAP_RAISE) --layers 1-7

# the banned cells as a make variable, for the levels that never use them
$(KIT_UPDATE_DIR)/banned_cells.mk: $(BANNED_CELLS).txt
	{ printf 'KIT_BANNED_CELLS ='; tr '\n' ' ' < $<; echo; } > $@

KIT_UPDATE_FILES = $(BANNED_CELLS).tcl $(BANNED_CELLS).txt $(KIT_UPDATE_DIR)/replacements.tcl $(ECO_SET_RC_TCL) $(ECO_RCX_RULES)
kit-update: $(KIT_UPDATE_FILES)

# a cell whose pins have no direction must stop the list
BAD_LIBERTY = tests/cases/pin_without_direction.lib
kit-update-fails:
	@mkdir -p $(ECO_BUILD)/tests
	@python3 scripts/banned_cells.py $(BAD_LIBERTY) --vt-suffixes R > $(ECO_BUILD)/tests/banned_cells.log 2>&1; status=$$?; \
	  cat $(ECO_BUILD)/tests/banned_cells.log; \
	  if [ $$status -eq 0 ]; then echo "the banned cell list accepted $(BAD_LIBERTY)"; exit 1; fi; \
	  grep -q "the direction of .* can't be read" $(ECO_BUILD)/tests/banned_cells.log \
	    || { echo "the banned cell list failed on $(BAD_LIBERTY) for another reason"; exit 1; }; \
	  echo "the banned cell list failed on $(BAD_LIBERTY), as it must"

# the ECO: banned cells replaced, repair at the raised capacitance, incremental placement and routing, fill
# setup is repaired with a margin, because the split cells' new wires are only estimated until they are routed
export UPDATE_SETUP_MARGIN ?= 10
# a split cell whose inputs through its inner cell keep this much setup slack takes the smallest split
export UPDATE_SPLIT_SLACK ?= 60
ECO_ENV = $(BACKEND_ENV) BUILD=$(ECO_BUILD) FROZEN_BUILD=$(FROZEN_BUILD) SET_RC_TCL=$(ECO_SET_RC_TCL) RCX_RULES=$(ECO_RCX_RULES) \
  BANNED_CELLS_TCL=$(BANNED_CELLS).tcl REPLACEMENTS_TCL=$(KIT_UPDATE_DIR)/replacements.tcl KIT_RCX_RULES=$(KIT_RCX_RULES)
UPDATE_VARS = CORNERS DONT_USE_CELLS UPDATE_SETUP_MARGIN UPDATE_SPLIT_SLACK HOLD_SLACK_MARGIN FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
$(ECO_BUILD)/update/inputs.sha: $(FROZEN_FINAL)/$(DESIGN).odb $(KIT_UPDATE_FILES) FORCE
	$(call stamp,$(FROZEN_FINAL)/$(DESIGN).odb $(KIT_UPDATE_FILES) $(FLOW_COMMON) $(FLOW_SCRIPTS)/routed.tcl \
	  $(FLOW_SCRIPTS)/update_cells.tcl,$(UPDATE_VARS))
$(ECO_BUILD)/update/$(DESIGN).odb: $(ECO_BUILD)/update/inputs.sha
	$(ECO_ENV) $(PNR) $(FLOW_SCRIPTS)/update_cells.tcl > $(ECO_BUILD)/update/update.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/update/update.log; exit 1; }
	@grep '^update:' $(ECO_BUILD)/update/update.log

# final views with the names of the frozen flow's, so that the hand-off rules serve both
$(ECO_FINAL)/inputs.sha: $(ECO_BUILD)/update/$(DESIGN).odb FORCE
	$(call stamp,$(ECO_BUILD)/update/$(DESIGN).odb $(ECO_RCX_RULES) $(FLOW_COMMON) $(FLOW_SCRIPTS)/routed.tcl \
	  $(FLOW_SCRIPTS)/update_final.tcl,CORNERS RCX_RULES FILL_CELLS TAP_CELL)
$(ECO_FINAL)/$(DESIGN).odb: $(ECO_FINAL)/inputs.sha
	$(ECO_ENV) $(PNR) $(FLOW_SCRIPTS)/update_final.tcl > $(ECO_FINAL)/final.log 2>&1 || { tail -30 $(ECO_FINAL)/final.log; exit 1; }
$(addprefix $(ECO_FINAL)/$(DESIGN),.v .spef .slow.spef .fast.spef .kit_rc.spef): $(ECO_FINAL)/$(DESIGN).odb
$(ECO_FINAL)/$(DESIGN).def: $(ECO_FINAL)/$(DESIGN).odb
	DEF_SOURCE=$< DEF_TARGET=$@ $(PNR) $(FLOW_SCRIPTS)/write_def.tcl > $(@D)/write_def.log 2>&1 || { tail $(@D)/write_def.log; exit 1; }
$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/$(DESIGN).def scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py $< $@.new --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEF_FILES) \
	  $(MACRO_LEF_FILES) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' > $(ECO_FINAL)/gds.log 2>&1 || { tail $(ECO_FINAL)/gds.log; exit 1; }
	mv $@.new $@

# timing in each mode at the raised capacitance, and in the functional mode with the kit's own rules
ECO_TIMING = $(ECO_ENV) TIMING_SPEF=$(1) TIMING_SDC=$(2) TIMING_DIR=$(ECO_FINAL)/reports/$(3) TIMING_LABEL=$(3) \
  TIMING_CLOCKS=$(4) $(PNR) $(FLOW_SCRIPTS)/timing.tcl > $(ECO_FINAL)/reports/$(3).log 2>&1 || { tail -20 $(ECO_FINAL)/reports/$(3).log; exit 1; }
ECO_REPORTS = $(ECO_FINAL)/reports/summary.txt
$(ECO_REPORTS): $(ECO_FINAL)/$(DESIGN).odb $(FLOW_SCRIPTS)/timing.tcl $(FLOW_SCRIPTS)/clock_reports.tcl scripts/scale_rcx_cap.py
	@mkdir -p $(ECO_FINAL)/reports
	$(call ECO_TIMING,$(ECO_FINAL)/$(DESIGN).spef,constraints/vcr_func.sdc,func,1)
	$(call ECO_TIMING,$(ECO_FINAL)/$(DESIGN).spef,constraints/vcr_shift.sdc,shift,0)
	$(call ECO_TIMING,$(ECO_FINAL)/$(DESIGN).kit_rc.spef,constraints/vcr_func.sdc,func_kit_rc,1)
	cat $(ECO_FINAL)/reports/*/slack.txt > $@.new
	for mode in func func_kit_rc; do \
	  sed -n "s/^\(port registers:\|macro clocks lead\)/$$mode &/p" $(ECO_FINAL)/reports/$$mode/*.rpt >> $@.new; \
	done
	python3 scripts/scale_rcx_cap.py compare $(FROZEN_FINAL)/$(DESIGN).spef $(ECO_BUILD)/update/frozen.spef >> $@.new
	echo "router_violations $$(grep -c 'violation type:' $(ECO_BUILD)/update/drc.rpt)" >> $@.new
	mv $@.new $@
	@cat $@

eco: $(ECO_FINAL)/$(DESIGN).gds $(ECO_REPORTS) eco-check
eco-reports: $(ECO_REPORTS)

# banned cells left, and the share of frozen cells on their master and place
ECO_CHECK_ARGS = --banned $(BANNED_CELLS).txt --min-kept-pct 85 --max-slvt-pct 32 --fill $(FILL_CELLS) \
  --other $(TAP_CELL) $(MACRO_MASTER)
eco-check: $(ECO_FINAL)/$(DESIGN).def $(BANNED_CELLS).txt scripts/check_eco.py
	python3 scripts/check_eco.py $(FROZEN_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).def $(ECO_CHECK_ARGS) \
	  --changed $(ECO_FINAL)/changed_cells.txt

# the check must fail on the frozen design taken as the ECO, and on a copy of the ECO with banned cells put back
# and a fifth of the cells moved
ECO_DAMAGED = $(ECO_BUILD)/tests/damaged.def
eco-check-fails: $(ECO_FINAL)/$(DESIGN).def $(BANNED_CELLS).txt scripts/check_eco.py tests/damage_eco_def.py
	@mkdir -p $(ECO_BUILD)/tests
	@python3 scripts/check_eco.py $(FROZEN_FINAL)/$(DESIGN).def $(FROZEN_FINAL)/$(DESIGN).def $(ECO_CHECK_ARGS) > $(ECO_BUILD)/tests/frozen.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|eco check)' $(ECO_BUILD)/tests/frozen.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL: .* banned' $(ECO_BUILD)/tests/frozen.log; then \
	    echo "the ECO check passed the frozen design"; exit 1; fi
	python3 tests/damage_eco_def.py $(ECO_FINAL)/$(DESIGN).def $(ECO_DAMAGED) --banned $(BANNED_CELLS).txt --put-back 3 --move-pct 20
	@python3 scripts/check_eco.py $(FROZEN_FINAL)/$(DESIGN).def $(ECO_DAMAGED) $(ECO_CHECK_ARGS) > $(ECO_BUILD)/tests/damaged.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|eco check)' $(ECO_BUILD)/tests/damaged.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL: 3 banned' $(ECO_BUILD)/tests/damaged.log \
	    || ! grep -q '^FAIL: .* kept' $(ECO_BUILD)/tests/damaged.log; then \
	    echo "the ECO check missed the damage"; exit 1; fi; \
	  echo "the ECO check failed on the frozen design and on the damaged copy, as it must"

# the frozen flow's stages are never run in the ECO's folder, where its rules for the final views would lead
ifeq ($(BUILD),$(ECO_BUILD))
$(SYNTH_DIR)/inputs.sha: FORCE
	@echo "$(ECO_BUILD) holds the ECO alone: make eco builds it, and make eco-handoff takes the hand-off views from it"; exit 1
endif

# the hand-off rules on the ECO's final views, which count as made
ECO_MADE = $(addprefix $(ECO_FINAL)/$(DESIGN),.odb .def .gds .v .spef .slow.spef .fast.spef) $(ECO_REPORTS)
eco-handoff: $(ECO_FINAL)/$(DESIGN).gds $(ECO_REPORTS)
	rm -rf $(ECO_BUILD)/handoff
	$(MAKE) --no-print-directory handoff-views BUILD=$(ECO_BUILD) PLACED_DEF=$(ECO_FINAL)/$(DESIGN).def \
	  $(addprefix -o ,$(ECO_MADE))

# the scan shift through every chain and the four-state run, on the ECO's netlist
eco-verify: $(ECO_FINAL)/$(DESIGN).v
	$(MAKE) --no-print-directory scan-shift four-state-netlist BUILD=$(ECO_BUILD) SCAN_NETLIST=$(ECO_FINAL)/$(DESIGN).v \
	  FOUR_STATE_NETLIST=$(ECO_FINAL)/$(DESIGN).v $(addprefix -o ,$(ECO_MADE))
