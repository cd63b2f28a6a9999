# clock insertion delay of a routed design by stage and sink class, one corner a session, because with several
# corners loaded the fast corner can get slow delays
INSERTION_FINAL ?= $(BUILD)/final
INSERTION_DEF ?= $(INSERTION_FINAL)/$(DESIGN).def
INSERTION_DIR = $(BUILD)/reports/insertion
INSERTION_REPORT = $(BUILD)/reports/clock_insertion.txt
INSERTION_CORNERS ?= slow fast
INSERTION_THREADS ?= 2
INSERTION_LIBS_slow = $(SLOW_LIB_FILES) $(MACRO_SLOW_LIB_FILES)
INSERTION_LIBS_fast = $(FAST_LIB_FILES) $(MACRO_FAST_LIB_FILES)
export INSERTION_GATE_CELLS ?= $(CLOCK_GATE_CELLS)
# the gates that the power-recovery level adds to those of release 1.0
export INSERTION_NEW_GATES ?= $(if $(filter vcr_lp,$(LEVEL)),*.u_slot_gate.u_icg *.u_group_gate.u_icg *.u_flag_gate.u_icg)
INSERTION = openroad -no_init -no_splash -exit -threads $(INSERTION_THREADS) scripts/clock_insertion.tcl

# $(call insertion_session,corner,def,spef,report,log) times one corner
insertion_session = INSERTION_CORNER=$(1) INSERTION_DEF=$(2) INSERTION_SPEF=$(3) INSERTION_SDC=$(SDC_FILE) \
  INSERTION_LIBS='$(INSERTION_LIBS_$(1))' INSERTION_REPORT=$(4) INSERTION_PATHS= $(INSERTION) > $(5) 2>&1

.PHONY: clock-insertion clock-insertion-fails clock-derate
clock-insertion: $(foreach corner,$(INSERTION_CORNERS),$(INSERTION_DIR)/$(corner).txt)
	cat $^ > $(INSERTION_REPORT)
	@echo "clock insertion: $(INSERTION_REPORT)"

$(INSERTION_DIR)/%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@echo "clock insertion: $(INSERTION_DEF) at the $* corner"
	@$(call insertion_session,$*,$(INSERTION_DEF),$(INSERTION_FINAL)/$(DESIGN).$*.spef,$@,$(@:.txt=.log)); status=$$?; \
	  grep -E '^(clock insertion|Error)' $(@:.txt=.log); exit $$status

# the report must fail on a clock that reaches no register and on a corner without parasitics
INSERTION_FAILS_DIR = $(BUILD)/tests/clock_insertion
clock-insertion-fails:
	@mkdir -p $(INSERTION_FAILS_DIR)
	@printf 'create_clock -name clk -period 1000 [get_ports clk]\n' > $(INSERTION_FAILS_DIR)/clock.sdc
	@touch $(INSERTION_FAILS_DIR)/empty.spef
	@failed=0; \
	for case in "tests/cases/clock_without_registers.def|$(INSERTION_FAILS_DIR)/empty.spef|$(INSERTION_FAILS_DIR)/clock.sdc|reaches no register" \
	  "$(INSERTION_DEF)|$(INSERTION_FAILS_DIR)/missing.spef|$(SDC_FILE)|no parasitics file"; do \
	  def=$${case%%|*}; rest=$${case#*|}; spef=$${rest%%|*}; rest=$${rest#*|}; sdc=$${rest%%|*}; expected=$${rest#*|}; \
	  INSERTION_CORNER=slow INSERTION_DEF=$$def INSERTION_SPEF=$$spef INSERTION_SDC=$$sdc INSERTION_LIBS='$(INSERTION_LIBS_slow)' \
	    INSERTION_REPORT=$(INSERTION_FAILS_DIR)/report.txt INSERTION_PATHS= $(INSERTION) > $(INSERTION_FAILS_DIR)/case.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF "$$expected" $(INSERTION_FAILS_DIR)/case.log; then \
	    echo "clock insertion on $$def with $$spef: fails as it must (exit $$status, $$expected)"; \
	  else \
	    echo "clock insertion on $$def with $$spef: exit $$status without '$$expected'"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# what the clock paths' derate takes from the worst path of each group, on a sign-off run's liberty and parasitics,
# setup at SS and hold at FF
DERATE_REPORT = $(BUILD)/reports/clock_derate.txt
derate_session = INSERTION_CORNER=$(1) INSERTION_DEF=$(ROUTED_DEF) INSERTION_SPEF=$(SIGNOFF_OUT)/parasitics/$(1).spef \
  INSERTION_SDC=$(SDC_FILE) INSERTION_LIBS='$(call signoff_libs,$(1))' INSERTION_PATHS=$(PATHS_DIR)/func_$(1)/paths.tsv \
  INSERTION_SECTION=$(2) INSERTION_REPORT=$(INSERTION_DIR)/derate_$(1).txt $(INSERTION) > $(INSERTION_DIR)/derate_$(1).log 2>&1
clock-derate: $(PATHS_DIR)/func_SS/done $(PATHS_DIR)/func_FF/done
	@mkdir -p $(INSERTION_DIR)
	@for corner in SS FF; do rm -f $(INSERTION_DIR)/derate_$$corner.txt; done
	@$(call derate_session,SS,setup); status=$$?; grep -E '^(clock insertion|Error)' $(INSERTION_DIR)/derate_SS.log; exit $$status
	@$(call derate_session,FF,hold); status=$$?; grep -E '^(clock insertion|Error)' $(INSERTION_DIR)/derate_FF.log; exit $$status
	cat $(INSERTION_DIR)/derate_SS.txt $(INSERTION_DIR)/derate_FF.txt > $(DERATE_REPORT)
	@echo "clock derate: $(DERATE_REPORT)"
