# the clk to aclk offset that a routed design tolerates and the settling of scan_en, on a sign-off run's parasitics,
# one mode and corner a session
OFFSET_SIGNOFF ?= build/signoff/$(LEVEL)
OFFSET_DEF ?= $(BUILD)/final/$(DESIGN).def
OFFSET_DIR ?= $(BUILD)/reports/offset
OFFSET_REPORT = $(OFFSET_DIR)/summary.txt
OFFSET_SESSIONS = func_SS func_FF shift_SS shift_FF
OFFSET_TIMER = openroad -no_splash -no_init -threads 1 -exit scripts/clock_offset.tcl
offset_libs = $(foreach lib,$(call vt_libs,$(VT_LIST),$(1)) $(MACRO_SLOW_LIB_FILES),$(firstword $(wildcard $(OFFSET_SIGNOFF)/liberty$(lib)) $(lib)))

# $(call offset_session,mode,corner,spef,sdc,table,log)
offset_session = OFFSET_MODE=$(1) OFFSET_CORNER=$(2) OFFSET_LIBS='$(call offset_libs,$(2))' OFFSET_DEF=$(OFFSET_DEF) \
  OFFSET_SPEF=$(3) OFFSET_SDC=$(4) OFFSET_REPORT=$(5) $(OFFSET_TIMER) > $(6) 2>&1

.PHONY: clock-offset clock-offset-fails
clock-offset: $(foreach session,$(OFFSET_SESSIONS),$(OFFSET_DIR)/$(session).tsv) scripts/clock_offset.py
	python3 scripts/clock_offset.py $(filter %.tsv,$^) --scan-budget-ps 4000 --shift-period-ps 10000 --out $(OFFSET_REPORT)

$(OFFSET_DIR)/func_%.tsv: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@echo "clock offset: func at $* on $(OFFSET_DEF)"
	@$(call offset_session,func,$*,$(OFFSET_SIGNOFF)/parasitics/$*.spef,$(SDC_FILE),$@,$(@:.tsv=.log)); \
	  status=$$?; grep -E '^(clock offset|Error)' $(@:.tsv=.log); exit $$status

$(OFFSET_DIR)/shift_%.tsv: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@echo "clock offset: shift at $* on $(OFFSET_DEF)"
	@$(call offset_session,shift,$*,$(OFFSET_SIGNOFF)/parasitics/$*.spef,$(SHIFT_SDC_FILE),$@,$(@:.tsv=.log)); \
	  status=$$?; grep -E '^(clock offset|Error)' $(@:.tsv=.log); exit $$status

# the sessions must fail on constraints without the offset and on a corner without parasitics, and the summary on a
# table that lacks a crossing
OFFSET_FAILS_DIR = $(BUILD)/tests/clock_offset
clock-offset-fails: clock-offset
	@mkdir -p $(OFFSET_FAILS_DIR)
	@grep -v 'clock_offset' $(SDC_FILE) > $(OFFSET_FAILS_DIR)/no_offset.sdc
	@failed=0; \
	for case in "$(OFFSET_SIGNOFF)/parasitics/SS.spef|$(OFFSET_FAILS_DIR)/no_offset.sdc|sets no clock_offset" \
	  "$(OFFSET_FAILS_DIR)/missing.spef|$(SDC_FILE)|no parasitics file"; do \
	  spef=$${case%%|*}; rest=$${case#*|}; sdc=$${rest%%|*}; expected=$${rest#*|}; \
	  $(call offset_session,func,SS,$$spef,$$sdc,$(OFFSET_FAILS_DIR)/case.tsv,$(OFFSET_FAILS_DIR)/case.log); status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF "$$expected" $(OFFSET_FAILS_DIR)/case.log; then \
	    echo "clock offset with $$spef and $$sdc: fails as it must ($$expected)"; \
	  else echo "clock offset with $$spef and $$sdc: exit $$status without '$$expected'"; failed=1; fi; \
	done; \
	grep -v 'aclk_to_clk' $(OFFSET_DIR)/func_FF.tsv > $(OFFSET_FAILS_DIR)/func_FF.tsv; \
	python3 scripts/clock_offset.py $(OFFSET_DIR)/func_SS.tsv $(OFFSET_FAILS_DIR)/func_FF.tsv $(OFFSET_DIR)/shift_SS.tsv \
	  $(OFFSET_DIR)/shift_FF.tsv --scan-budget-ps 4000 --shift-period-ps 10000 --out $(OFFSET_FAILS_DIR)/summary.txt \
	  > $(OFFSET_FAILS_DIR)/summary.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -qF 'no max path for aclk_to_clk in func at FF' $(OFFSET_FAILS_DIR)/summary.log; then \
	  echo "clock offset summary without the FF crossing from aclk: fails as it must"; \
	else echo "clock offset summary without the FF crossing from aclk: exit $$status"; failed=1; fi; \
	exit $$failed
